name,figure,value
ttp_lane,bench_dropped_samples,0
ttp_lane,bench_fit_cycles,75
ttp_lane,bench_lane_latency_cycles,9
ttp_lane,bench_steer_latency_cycles,94
ttp_lane,cell_area_um2,316431
ttp_lane,core_area_um2,736792
ttp_lane,die_area_um2,1.08728e+06
ttp_lane,excepted_endpoints,96
ttp_lane,exceptions,13
ttp_lane,hold_slack_ns,0.087424
ttp_lane,max_delays_ns,6
ttp_lane,period_ns,7.518
ttp_lane,power_mw,18.906
ttp_lane,setup_slack_ns,1.23065
ttp_lane,synth_cells,18781
ttp_lane,timed_endpoints,9611
ttp_lane,wire_length_um,1.06883e+06
ttp_lane_160,bench_dropped_samples,0
ttp_lane_160,bench_fit_cycles,75
ttp_lane_160,bench_lane_latency_cycles,9
ttp_lane_160,bench_steer_latency_cycles,94
ttp_lane_160,cell_area_um2,316431
ttp_lane_160,core_area_um2,736792
ttp_lane_160,die_area_um2,1.08728e+06
ttp_lane_160,excepted_endpoints,96
ttp_lane_160,exceptions,13
ttp_lane_160,hold_slack_ns,0.087424
ttp_lane_160,max_delays_ns,6
ttp_lane_160,period_ns,6.25
ttp_lane_160,power_mw,20.6214
ttp_lane_160,setup_slack_ns,0.122677
ttp_lane_160,synth_cells,18781
ttp_lane_160,timed_endpoints,9611
ttp_lane_160,wire_length_um,1.06883e+06
ttp_lane_lags6,bench_dropped_samples,0
ttp_lane_lags6,bench_fit_cycles,75
ttp_lane_lags6,bench_lane_latency_cycles,9
ttp_lane_lags6,bench_steer_latency_cycles,94
ttp_lane_lags6,cell_area_um2,401425
ttp_lane_lags6,core_area_um2,913315
ttp_lane_lags6,die_area_um2,1.26464e+06
ttp_lane_lags6,excepted_endpoints,96
ttp_lane_lags6,exceptions,13
ttp_lane_lags6,hold_slack_ns,0.05627
ttp_lane_lags6,max_delays_ns,6
ttp_lane_lags6,period_ns,7.518
ttp_lane_lags6,power_mw,21.6443
ttp_lane_lags6,setup_slack_ns,0.64083
ttp_lane_lags6,synth_cells,25250
ttp_lane_lags6,timed_endpoints,11311
ttp_lane_lags6,wire_length_um,1.36942e+06
ttp_top,bench_dropped_samples,0
ttp_top,bench_fit_cycles,75
ttp_top,bench_lane_latency_cycles,9
ttp_top,bench_steer_latency_cycles,94
ttp_top,cell_area_um2,419052
ttp_top,core_area_um2,5.5892e+06
ttp_top,die_area_um2,5.62963e+06
ttp_top,excepted_endpoints,0
ttp_top,exceptions,5
ttp_top,hold_slack_ns,0.093372
ttp_top,period_ns,7.518
ttp_top,power_mw,93.6604
ttp_top,setup_slack_ns,1.66427
ttp_top,synth_cells,21044
ttp_top,timed_endpoints,16099
ttp_top,wire_length_um,1.63959e+06
ttp_top_160,bench_dropped_samples,0
ttp_top_160,bench_fit_cycles,75
ttp_top_160,bench_lane_latency_cycles,9
ttp_top_160,bench_steer_latency_cycles,94
ttp_top_160,cell_area_um2,419052
ttp_top_160,core_area_um2,5.5892e+06
ttp_top_160,die_area_um2,5.62963e+06
ttp_top_160,excepted_endpoints,0
ttp_top_160,exceptions,5
ttp_top_160,hold_slack_ns,0.093372
ttp_top_160,period_ns,6.25
ttp_top_160,power_mw,104.744
ttp_top_160,setup_slack_ns,0.396265
ttp_top_160,synth_cells,21044
ttp_top_160,timed_endpoints,16099
ttp_top_160,wire_length_um,1.63959e+06
ttp_top_lags6,bench_dropped_samples,0
ttp_top_lags6,bench_fit_cycles,75
ttp_top_lags6,bench_lane_latency_cycles,9
ttp_top_lags6,bench_steer_latency_cycles,94
ttp_top_lags6,cell_area_um2,397174
ttp_top_lags6,core_area_um2,6.46222e+06
ttp_top_lags6,die_area_um2,6.50598e+06
ttp_top_lags6,excepted_endpoints,0
ttp_top_lags6,exceptions,5
ttp_top_lags6,hold_slack_ns,0.096545
ttp_top_lags6,period_ns,7.518
ttp_top_lags6,power_mw,104.242
ttp_top_lags6,setup_slack_ns,0.832549
ttp_top_lags6,synth_cells,21046
ttp_top_lags6,timed_endpoints,16099
ttp_top_lags6,wire_length_um,1.59707e+06
