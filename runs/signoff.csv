name,figure,value
ttp_lane,bench_dropped_samples,0
ttp_lane,bench_fit_cycles,75
ttp_lane,bench_lane_latency_cycles,9
ttp_lane,bench_steer_latency_cycles,94
ttp_lane,cell_area_um2,314726
ttp_lane,core_area_um2,736792
ttp_lane,die_area_um2,1.08728e+06
ttp_lane,excepted_endpoints,96
ttp_lane,exceptions,13
ttp_lane,hold_slack_ns,0.078994
ttp_lane,max_delays_ns,6
ttp_lane,period_ns,7.518
ttp_lane,power_mw,20.8503
ttp_lane,setup_slack_ns,0.750581
ttp_lane,synth_cells,18823
ttp_lane,timed_endpoints,9570
ttp_lane,wire_length_um,1.02022e+06
ttp_top,bench_dropped_samples,0
ttp_top,bench_fit_cycles,75
ttp_top,bench_lane_latency_cycles,9
ttp_top,bench_steer_latency_cycles,94
ttp_top,cell_area_um2,388933
ttp_top,core_area_um2,5.56676e+06
ttp_top,die_area_um2,5.60729e+06
ttp_top,excepted_endpoints,0
ttp_top,exceptions,5
ttp_top,hold_slack_ns,0.066985
ttp_top,period_ns,7.518
ttp_top,power_mw,102.619
ttp_top,setup_slack_ns,0.648996
ttp_top,synth_cells,20688
ttp_top,timed_endpoints,15822
ttp_top,wire_length_um,1.60504e+06
