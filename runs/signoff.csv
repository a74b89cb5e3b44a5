name,figure,value
ttp_lane,bench_dropped_samples,0
ttp_lane,bench_fit_cycles,75
ttp_lane,bench_lane_latency_cycles,9
ttp_lane,bench_steer_latency_cycles,94
ttp_lane,cell_area_um2,317095
ttp_lane,core_area_um2,736792
ttp_lane,die_area_um2,1.08728e+06
ttp_lane,excepted_endpoints,96
ttp_lane,exceptions,13
ttp_lane,hold_slack_ns,0.076001
ttp_lane,max_delays_ns,6
ttp_lane,period_ns,7.518
ttp_lane,power_mw,18.8761
ttp_lane,setup_slack_ns,1.4266
ttp_lane,synth_cells,18864
ttp_lane,timed_endpoints,9611
ttp_lane,wire_length_um,1.07131e+06
ttp_lane_160,bench_dropped_samples,0
ttp_lane_160,bench_fit_cycles,75
ttp_lane_160,bench_lane_latency_cycles,9
ttp_lane_160,bench_steer_latency_cycles,94
ttp_lane_160,cell_area_um2,317095
ttp_lane_160,core_area_um2,736792
ttp_lane_160,die_area_um2,1.08728e+06
ttp_lane_160,excepted_endpoints,96
ttp_lane_160,exceptions,13
ttp_lane_160,hold_slack_ns,0.076001
ttp_lane_160,max_delays_ns,6
ttp_lane_160,period_ns,6.25
ttp_lane_160,power_mw,20.5845
ttp_lane_160,setup_slack_ns,0.247919
ttp_lane_160,synth_cells,18864
ttp_lane_160,timed_endpoints,9611
ttp_lane_160,wire_length_um,1.07131e+06
ttp_lane_lags6,bench_dropped_samples,0
ttp_lane_lags6,bench_fit_cycles,75
ttp_lane_lags6,bench_lane_latency_cycles,9
ttp_lane_lags6,bench_steer_latency_cycles,94
ttp_lane_lags6,cell_area_um2,404000
ttp_lane_lags6,core_area_um2,913315
ttp_lane_lags6,die_area_um2,1.26464e+06
ttp_lane_lags6,excepted_endpoints,96
ttp_lane_lags6,exceptions,13
ttp_lane_lags6,hold_slack_ns,0.079637
ttp_lane_lags6,max_delays_ns,6
ttp_lane_lags6,period_ns,7.518
ttp_lane_lags6,power_mw,21.5846
ttp_lane_lags6,setup_slack_ns,0.756929
ttp_lane_lags6,synth_cells,25330
ttp_lane_lags6,timed_endpoints,11311
ttp_lane_lags6,wire_length_um,1.34608e+06
ttp_top,bench_dropped_samples,0
ttp_top,bench_fit_cycles,75
ttp_top,bench_lane_latency_cycles,9
ttp_top,bench_steer_latency_cycles,94
ttp_top,cell_area_um2,408342
ttp_top,core_area_um2,5.5892e+06
ttp_top,die_area_um2,5.62963e+06
ttp_top,excepted_endpoints,0
ttp_top,exceptions,5
ttp_top,hold_slack_ns,0.086321
ttp_top,period_ns,7.518
ttp_top,power_mw,92.6331
ttp_top,setup_slack_ns,1.80814
ttp_top,synth_cells,20626
ttp_top,timed_endpoints,15824
ttp_top,wire_length_um,1.80858e+06
ttp_top_160,bench_dropped_samples,0
ttp_top_160,bench_fit_cycles,75
ttp_top_160,bench_lane_latency_cycles,9
ttp_top_160,bench_steer_latency_cycles,94
ttp_top_160,cell_area_um2,408342
ttp_top_160,core_area_um2,5.5892e+06
ttp_top_160,die_area_um2,5.62963e+06
ttp_top_160,excepted_endpoints,0
ttp_top_160,exceptions,5
ttp_top_160,hold_slack_ns,0.086321
ttp_top_160,period_ns,6.25
ttp_top_160,power_mw,103.314
ttp_top_160,setup_slack_ns,0.584114
ttp_top_160,synth_cells,20626
ttp_top_160,timed_endpoints,15824
ttp_top_160,wire_length_um,1.80858e+06
ttp_top_lags6,bench_dropped_samples,0
ttp_top_lags6,bench_fit_cycles,75
ttp_top_lags6,bench_lane_latency_cycles,9
ttp_top_lags6,bench_steer_latency_cycles,94
ttp_top_lags6,cell_area_um2,390729
ttp_top_lags6,core_area_um2,6.46222e+06
ttp_top_lags6,die_area_um2,6.50598e+06
ttp_top_lags6,excepted_endpoints,0
ttp_top_lags6,exceptions,5
ttp_top_lags6,hold_slack_ns,0.064268
ttp_top_lags6,period_ns,7.518
ttp_top_lags6,power_mw,103.322
ttp_top_lags6,setup_slack_ns,0.899956
ttp_top_lags6,synth_cells,20549
ttp_top_lags6,timed_endpoints,15824
ttp_top_lags6,wire_length_um,1.59586e+06
