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
ttp_lane_lags6,cell_area_um2,403120
ttp_lane_lags6,core_area_um2,905640
ttp_lane_lags6,die_area_um2,1.25693e+06
ttp_lane_lags6,excepted_endpoints,96
ttp_lane_lags6,exceptions,13
ttp_lane_lags6,hold_slack_ns,0.086272
ttp_lane_lags6,max_delays_ns,6
ttp_lane_lags6,period_ns,7.518
ttp_lane_lags6,power_mw,21.557
ttp_lane_lags6,setup_slack_ns,0.695559
ttp_lane_lags6,synth_cells,25250
ttp_lane_lags6,timed_endpoints,11311
ttp_lane_lags6,wire_length_um,1.37307e+06
ttp_top,bench_dropped_samples,0
ttp_top,bench_fit_cycles,75
ttp_top,bench_lane_latency_cycles,9
ttp_top,bench_steer_latency_cycles,94
ttp_top,cell_area_um2,435920
ttp_top,core_area_um2,5.5892e+06
ttp_top,die_area_um2,5.62963e+06
ttp_top,excepted_endpoints,0
ttp_top,exceptions,5
ttp_top,hold_slack_ns,0.094473
ttp_top,period_ns,7.518
ttp_top,power_mw,93.6886
ttp_top,setup_slack_ns,1.38205
ttp_top,synth_cells,22907
ttp_top,timed_endpoints,16709
ttp_top,wire_length_um,1.73177e+06
ttp_top_160,bench_dropped_samples,0
ttp_top_160,bench_fit_cycles,75
ttp_top_160,bench_lane_latency_cycles,9
ttp_top_160,bench_steer_latency_cycles,94
ttp_top_160,cell_area_um2,435920
ttp_top_160,core_area_um2,5.5892e+06
ttp_top_160,die_area_um2,5.62963e+06
ttp_top_160,excepted_endpoints,0
ttp_top_160,exceptions,5
ttp_top_160,hold_slack_ns,0.094473
ttp_top_160,period_ns,6.25
ttp_top_160,power_mw,105.477
ttp_top_160,setup_slack_ns,0.114047
ttp_top_160,synth_cells,22907
ttp_top_160,timed_endpoints,16709
ttp_top_160,wire_length_um,1.73177e+06
ttp_top_lags6,bench_dropped_samples,0
ttp_top_lags6,bench_fit_cycles,75
ttp_top_lags6,bench_lane_latency_cycles,9
ttp_top_lags6,bench_steer_latency_cycles,94
ttp_top_lags6,cell_area_um2,427500
ttp_top_lags6,core_area_um2,6.42426e+06
ttp_top_lags6,die_area_um2,6.46788e+06
ttp_top_lags6,excepted_endpoints,0
ttp_top_lags6,exceptions,5
ttp_top_lags6,hold_slack_ns,0.091838
ttp_top_lags6,period_ns,7.518
ttp_top_lags6,power_mw,104.458
ttp_top_lags6,setup_slack_ns,0.652766
ttp_top_lags6,synth_cells,22903
ttp_top_lags6,timed_endpoints,16709
ttp_top_lags6,wire_length_um,1.81201e+06
