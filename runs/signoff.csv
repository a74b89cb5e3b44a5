name,figure,value
ttp_lane,bench_dropped_samples,0
ttp_lane,bench_fit_cycles,75
ttp_lane,bench_lane_latency_cycles,9
ttp_lane,bench_steer_latency_cycles,94
ttp_lane,cell_area_um2,319431
ttp_lane,core_area_um2,736792
ttp_lane,die_area_um2,1.08728e+06
ttp_lane,excepted_endpoints,96
ttp_lane,exceptions,13
ttp_lane,hold_slack_ns,0.072456
ttp_lane,max_delays_ns,6
ttp_lane,period_ns,7.518
ttp_lane,power_mw,19.5873
ttp_lane,setup_slack_ns,0.761025
ttp_lane,synth_cells,18928
ttp_lane,timed_endpoints,9575
ttp_lane,wire_length_um,1.05637e+06
ttp_top,bench_dropped_samples,0
ttp_top,bench_fit_cycles,75
ttp_top,bench_lane_latency_cycles,9
ttp_top,bench_steer_latency_cycles,94
ttp_top,cell_area_um2,398894
ttp_top,core_area_um2,5.5892e+06
ttp_top,die_area_um2,5.62963e+06
ttp_top,excepted_endpoints,0
ttp_top,exceptions,5
ttp_top,hold_slack_ns,0.089816
ttp_top,period_ns,7.518
ttp_top,power_mw,95.2247
ttp_top,setup_slack_ns,0.835608
ttp_top,synth_cells,20606
ttp_top,timed_endpoints,15824
ttp_top,wire_length_um,1.55198e+06
