name,figure,value
ttp_lane,bench_dropped_samples,0
ttp_lane,bench_fit_cycles,75
ttp_lane,bench_lane_latency_cycles,9
ttp_lane,bench_steer_latency_cycles,94
ttp_lane,cell_area_um2,310974
ttp_lane,core_area_um2,729117
ttp_lane,die_area_um2,1.07957e+06
ttp_lane,excepted_endpoints,96
ttp_lane,exceptions,13
ttp_lane,hold_slack_ns,0.07023
ttp_lane,max_delays_ns,6
ttp_lane,period_ns,7.518
ttp_lane,power_mw,19.2932
ttp_lane,setup_slack_ns,0.73477
ttp_lane,synth_cells,18924
ttp_lane,timed_endpoints,9572
ttp_lane,wire_length_um,1.04706e+06
ttp_top,bench_dropped_samples,0
ttp_top,bench_fit_cycles,75
ttp_top,bench_lane_latency_cycles,9
ttp_top,bench_steer_latency_cycles,94
ttp_top,cell_area_um2,378039
ttp_top,core_area_um2,5.55125e+06
ttp_top,die_area_um2,5.59153e+06
ttp_top,excepted_endpoints,0
ttp_top,exceptions,5
ttp_top,hold_slack_ns,0.089078
ttp_top,period_ns,7.518
ttp_top,power_mw,94.0657
ttp_top,setup_slack_ns,1.03421
ttp_top,synth_cells,20612
ttp_top,timed_endpoints,15824
ttp_top,wire_length_um,1.55778e+06
