run,date,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells
lane-s01,2026-12-25,7ed8d04,ttp_lane,synthesis,0.17,0.00,,,,332697,25227
lane-01,2026-12-25,a586b3b,ttp_lane,detailed placement,-0.234,-0.234,-0.618,0.0998,,388588,27865
top-01,2026-12-25,a586b3b,ttp_top,detailed placement,-0.025,-0.025,0.268,0.0999,,362704,22498
top-02,2026-12-25,8062030,ttp_top,detailed placement,-0.007,-0.007,0.268,0.0993,,362684,22493
lane-02,2026-12-25,e735cdb,ttp_lane,global routing,0.514,0.000,0.105,17085,,,
lane-03,2026-12-25,bb5e84b,ttp_lane,GDS and views,0.198,0.000,0.078,0,0,315480,21943
top-03,2026-12-25,f417ecf,ttp_top,global routing,0.750,0.000,0.070,5,,,
top-04,2026-12-25,bb5e84b,ttp_top,GDS,0.743,0.000,0.080,5,0,387680,24748
lane-04,2026-12-25,5be3ba2,ttp_lane,GDS and views,0.712,0.000,0.055,0,0,314090,21784
top-05,2026-12-25,5be3ba2,ttp_top,GDS,0.591,0.000,0.083,2,0,387570,24837
checks-01,2026-12-25,e5231fd,ttp_top,GDS timed flat with the partitions,0.554,0.000,-2.481,,,,
power-01,2026-12-25,8ad1f65,ttp_top,GDS with the register branches gated,0.694,0.000,0.073,4,0,387380,24757
signoff-02,2026-12-25,2244199,ttp_lane,sign-off,0.865,0.000,0.064,0,0,314601,21945
signoff-02,2026-12-25,2244199,ttp_top,sign-off,0.694,0.000,0.073,,0,387380,24757
ci-02,2026-12-25,bb920a2,ttp_lane,global placement (CI),,,,,,,
signoff-03,2026-12-25,8da0f4d,ttp_top,sign-off from a clean clone (make signoff),0.694,0.000,0.073,,0,387380,24757
signoff-04,2026-12-25,30e1069,ttp_lane,sign-off at the specified outline,0.751,0.000,0.079,1,0,314726,21981
signoff-04,2026-12-25,30e1069,ttp_top,sign-off at the specified outline,0.649,0.000,0.067,19,0,388930,24829
power-02,2026-12-25,2f64ff2,ttp_top,idle power split on the layouts of signoff-04,,,,,,,
handoff-sdc-02,2026-12-25,aa811dd,ttp_lane,hand-off SDC on the layouts of signoff-04,0.745,0.000,0.079,,,,
handoff-sdc-02,2026-12-25,aa811dd,ttp_top,hand-off SDC on the layouts of signoff-04,0.648,0.000,0.067,,,,
mutants-02,2026-12-25,850872b,ttp_lane,bench and mutants on the sources,,,,,,,
mutants-02,2026-12-25,850872b,ttp_top,bench and mutants on the sources,,,,,,,
antenna-01,2026-12-25,405ffeb,ttp_top,strict antenna deck on the merged GDS of signoff-04,,,,,0,,
mutants-03,2026-12-25,033e394,ttp_lane,bench and mutants on the sources,,,,,,,
mutants-03,2026-12-25,033e394,ttp_top,bench and mutants on the sources,,,,,,,
signoff-05,2026-12-25,033e394,ttp_lane,sign-off with the PREDICT write clamp,0.710,0.000,0.052,1,0,314490,22124
signoff-05,2026-12-25,033e394,ttp_top,sign-off with the PREDICT write clamp,0.748,0.000,0.091,2,0,390890,24930
handoff-sdc-03,2026-12-25,aa811dd,ttp_lane,hand-off SDC on the layouts of signoff-05,0.710,0.000,0.052,,,,
handoff-sdc-03,2026-12-25,aa811dd,ttp_top,hand-off SDC on the layouts of signoff-05,0.748,0.000,0.090,,,,
ci-03,2026-12-25,8df4445,ttp_lane,CI gate from a clean clone (failed: equivalence bad copy undecided),,,,,,,
ci-03,2026-12-25,95fe63e,ttp_lane,CI gate from a clean clone,,,,,,,
release-1.0,2026-12-25,fdf4c49,ttp_lane,release from a clean clone (make signoff; signoff --release; make handoff),0.710,0.000,0.052,1,0,314490,22124
release-1.0,2026-12-25,fdf4c49,ttp_top,release from a clean clone (make signoff; signoff --release; make handoff),0.748,0.000,0.091,2,0,390890,24930
power-03,2026-12-25,e55c61a,ttp_top,idle power at three corners on the layouts of release 1.0,,,,,,,
signoff-06,2026-12-25,483ce05,ttp_lane,sign-off and own checks (floorplan check failed: 51.5% in 139 rows),0.649,0.000,0.064,,0,310970,
signoff-06,2026-12-25,483ce05,ttp_top,sign-off and own checks,1.021,0.000,0.093,,0,379810,
power-04,2026-12-25,e38e6d6,ttp_top,idle power at three corners on signoff-07 (11.3/11.0/11.0%),,,,,,,
signoff-07,2026-12-25,e38e6d6,ttp_lane,sign-off and every own check,0.735,0.000,0.070,,0,310970,21986
signoff-07,2026-12-25,e38e6d6,ttp_top,sign-off and every own check,1.034,0.000,0.089,,0,378040,24207
ci-04,2026-12-25,1988efe,ttp_lane,CI gate from a clean clone with the locked testbench,,,,,,,
release-1.1,2026-12-25,028970c,ttp_lane,release from a clean clone (make signoff; signoff --release; make handoff),0.735,0.000,0.070,,0,310970,21986
release-1.1,2026-12-25,028970c,ttp_top,release from a clean clone (make signoff; signoff --release; make handoff),1.034,0.000,0.089,,0,378040,24207
spares-01,2026-12-25,41cbe7e,ttp_lane,spare islands: layout and own checks,0.697,0.000,0.082,,,315682,22377
spares-01,2026-12-25,41cbe7e,ttp_top,spare islands: layout and own checks,0.964,0.000,0.108,,,384745,24889
corr-01,2026-12-25,5d4c304,ttp_lane,flow timing against sign-off (worst 200 endpoints; flow less sign-off within 3.3 ps on release 1.2),0.758,0.000,0.072,,,,
corr-01,2026-12-25,5d4c304,ttp_top,flow timing against sign-off (worst 200 endpoints; flow less sign-off within 6.7 ps on release 1.2),0.874,0.000,0.086,,,,
signoff-08,2026-12-25,75c9270,ttp_lane,sign-off with --record and every own check (spares; flow timing from corr-01),0.761,0.000,0.072,,0,319431,22504
signoff-08,2026-12-25,75c9270,ttp_top,sign-off with --record and every own check (spares; flow timing from corr-01),0.874,0.000,0.086,,0,398894,25656
ci-05,2026-12-25,4af01b8,ttp_lane,CI gate from a clean clone with the locked testbench (8 of 8 in 452 s on 4 threads),,,,,,,
release-1.2,2026-12-25,4af01b8,ttp_lane,release from a clean clone (make signoff; signoff --release; make handoff),0.761,0.000,0.072,,0,319431,22504
release-1.2,2026-12-25,4af01b8,ttp_top,release from a clean clone (make signoff; signoff --release; make handoff),0.874,0.000,0.086,,0,398894,25656
eco-01,2026-12-25,a602491,ttp_lane,metal-only change on release 1.2's routed layout (6 spares; 18 nets routed again),0.758,0.000,0.072,,0,319431,22504
eco-01,2026-12-25,a602491,ttp_top,metal-only change on release 1.2's routed layout (11 spares; 32 nets routed again),0.835,0.000,0.089,,0,398894,25656
ci-06,2026-12-25,c482717,ttp_lane,CI gate from a clean clone on the new RTL and bench (8 of 8 in 415 s on 4 threads),,,,,,,
signoff-09,2026-12-25,83c9ed0,ttp_lane,sign-off with --record and every own check (metal-only change; frozen against release 1.2),0.761,0.000,0.072,,0,319431,22504
signoff-09,2026-12-25,83c9ed0,ttp_top,sign-off with --record and every own check (metal-only change; frozen against release 1.2),0.836,0.000,0.090,,0,398894,25656
release-1.3,2026-12-25,d991c4e,ttp_lane,release from a clean clone (make signoff; signoff --release; make handoff),0.761,0.000,0.072,,0,319431,22504
release-1.3,2026-12-25,d991c4e,ttp_top,release from a clean clone (make signoff; signoff --release; make handoff),0.836,0.000,0.090,,0,398894,25656
grade-01,2026-12-26,eeda39a,ttp_lane,final (flow) at 6.25 ns from release 1.3's RTL,-0.238,-13.729,0.063,,,,
grade-01,2026-12-26,eeda39a,ttp_top,final (flow) at 6.25 ns from release 1.3's RTL,0.567,0.000,0.089,,,,
bench-160-01,2026-12-26,eeda39a,ttp_top,locked bench at 6.25 ns (registers run misjudged; average run misjudged in gate simulation from ones),,,,,,,
grade-02,2026-12-26,2dcaccb,ttp_lane,final (flow) at 6.25 ns with SRAM reads straight into registers,-0.015,-0.052,0.071,,,,
grade-03,2026-12-26,7abb43e,ttp_lane,final (flow) at 6.25 ns with SRAM clock lead and read registers at the pins,0.208,0.000,0.067,,,,
grade-04,2026-12-26,db517bd,ttp_lane,final (flow) at 6.25 ns in 139 rows with area recovery,0.305,0.000,0.082,,,336783,
signoff-10,2026-12-26,c20e684,ttp_lane,sign-off at 133 MHz with --record and every own check (new layout),1.467,0.000,0.088,,0,341804,24807
signoff-10,2026-12-26,c20e684,ttp_lane_160,sign-off at 160 MHz with --record (SIGNOFF OPEN on the locked bench's pending rows),0.223,0.000,0.088,,0,341804,24807
signoff-10,2026-12-26,c20e684,ttp_top,sign-off at 133 MHz with --record and every own check (new layout),1.569,0.000,0.107,,0,405457,27264
signoff-10,2026-12-26,c20e684,ttp_top_160,sign-off at 160 MHz with --record (SIGNOFF OPEN on the locked bench's pending rows),0.301,0.000,0.107,,0,405457,27264
ci-07,2026-12-26,c20e684,ttp_lane,CI gate from a clean clone at both grades (11 of 11 in 542 s on 4 threads),,,,,,,
signoff-11,2026-12-26,08f4137,ttp_top,sign-off at 133 MHz with --record and every own check (release 1.3's pin places; new route),1.684,0.000,0.082,,0,402131,26658
signoff-11,2026-12-26,08f4137,ttp_top_160,sign-off at 160 MHz with --record (SIGNOFF OPEN on the locked bench's pending rows),0.566,0.000,0.082,,0,402131,26658
release-1.4,2026-12-26,08f4137,ttp_lane,release from a clean clone (make signoff; signoff --release PASS at 133 MHz; FAIL at 160 MHz on the locked bench's rows; make handoff),1.467,0.000,0.088,,0,341804,24807
release-1.4,2026-12-26,08f4137,ttp_top,release from a clean clone (make signoff; signoff --release PASS at 133 MHz; FAIL at 160 MHz on the locked bench's rows; make handoff),1.684,0.000,0.082,,0,402131,26658
bench-02,2026-12-26,0e04e1f,ttp_top,block bench at 6.25 and 6.9 and 7.518 ns (12 runs x seeds 1 to 8 pass; gate simulation of the four configurations from random starts and ones and zeros),,,,,,,
lanetb-01,2026-12-26,2306f11,ttp_lane,partition bench and mutants on the sources (reset mutants 29 and 93 caught; 28 of 30 and 19 of 20 at 133 MHz),,,,,,,
mutants-04,2026-12-26,6ebfb55,ttp_lane,bench cases for surviving mutants of the lane datapath and of the history and top logic; draws s1 to s3 again with --only mutants at 7.518 ns,,,,,,,
mutants-04,2026-12-26,6ebfb55,ttp_top,bench cases for surviving mutants of the lane datapath and of the history and top logic; draws s1 to s3 again with --only mutants at 7.518 ns,,,,,,,
lanetb-02,2026-12-26,7e3942e,ttp_lane,partition bench cases for surviving mutants and a window run (lane-s2 97 and the s1_last copy caught; lane-s2 26 of 30 and 18 of 20),,,,,,,
ci-08,2026-12-26,be68ba2,ttp_top,CI gate from a clean clone with the bench of release 1.5 at both grades and the partition bench (12 of 12 in 871 s on 4 threads),,,,,,,
mutants-05,2026-12-26,be68ba2,ttp_lane,mutant draws standard and --seed 2 and 3 at both grades with the bench of release 1.5 (28/20; 26/19; 29/17; block bench alone 27/19; 26/18; 28/17),,,,,,,
mutants-05,2026-12-26,be68ba2,ttp_top,mutant draws standard and --seed 2 and 3 at both grades with the bench of release 1.5 (28/19; 27/17; 28/17),,,,,,,
release-1.5,2026-12-26,be68ba2,ttp_lane,release from a clean clone (make signoff with --record; signoff --release PASS at 133 MHz; make handoff),1.467,0.000,0.088,,0,341804,24807
release-1.5,2026-12-26,be68ba2,ttp_lane_160,release from a clean clone (signoff --release PASS at 160 MHz),0.223,0.000,0.088,,0,341804,24807
release-1.5,2026-12-26,be68ba2,ttp_top,release from a clean clone (make signoff with --record; signoff --release PASS at 133 MHz; make handoff),1.684,0.000,0.082,,0,402131,26658
release-1.5,2026-12-26,be68ba2,ttp_top_160,release from a clean clone (signoff --release PASS at 160 MHz),0.566,0.000,0.082,,0,402131,26658
area-01,2026-12-26,1f6b765,ttp_lane,area split of the routed partitions of releases 1.3 and 1.5 and synthesis by unit,,,,,,341804,24807
rtl-area-01,2026-12-26,7d6f5b2,ttp_lane,shared read registers judged by the release 1.5 bench (288 of 288 and 12 of 12 pass) and the keep attributes proved equal to release 1.5,,,,,,,
mutants-06,2026-12-26,7d6f5b2,ttp_lane,mutant check standard draw on the shared read registers (28/20; block bench alone 27/19; no survivor in the changed logic),,,,,,,
mutants-06,2026-12-26,7d6f5b2,ttp_lane,mutant check --seed 2 on the shared read registers (26/19; block bench alone 26/18; no survivor in the changed logic),,,,,,,
mutants-06,2026-12-26,7d6f5b2,ttp_lane,mutant check --seed 3 on the shared read registers (29/17; block bench alone 28/17; no survivor in the changed logic),,,,,,,
mutants-06,2026-12-26,7d6f5b2,ttp_lane_160,mutant check standard draw on the shared read registers (28/20; block bench alone 27/19; same verdicts as at 133 MHz),,,,,,,
mutants-06,2026-12-26,7d6f5b2,ttp_lane_160,mutant check --seed 2 on the shared read registers (26/19; block bench alone 26/18; same verdicts as at 133 MHz),,,,,,,
mutants-06,2026-12-26,7d6f5b2,ttp_lane_160,mutant check --seed 3 on the shared read registers (29/17; block bench alone 28/17; same verdicts as at 133 MHz),,,,,,,
mutants-06,2026-12-26,7d6f5b2,ttp_top,mutant check standard draw on the shared read registers (27/19; one new survivor: lane 0's settings gate test pin),,,,,,,
mutants-06,2026-12-26,7d6f5b2,ttp_top,mutant check --seed 2 on the shared read registers (27/17; survivors as in mutants-05),,,,,,,
mutants-06,2026-12-26,7d6f5b2,ttp_top_160,mutant check standard draw on the shared read registers (27/19; same verdicts as at 133 MHz),,,,,,,
mutants-06,2026-12-26,7d6f5b2,ttp_top_160,mutant check --seed 2 on the shared read registers (27/17; same verdicts as at 133 MHz),,,,,,,
mutants-07,2026-12-26,0ef0fb4,ttp_lane,mutant check --seed 2 on the control clock gate (27/19; block bench alone 27/18; no survivor in the changed logic),,,,,,,
mutants-07,2026-12-26,0ef0fb4,ttp_lane,mutant check --seed 3 on the control clock gate (29/17; block bench alone 28/17; no survivor in the changed logic),,,,,,,
mutants-07,2026-12-26,0ef0fb4,ttp_lane_160,mutant check --seed 2 on the control clock gate (27/19; block bench alone 27/18; same verdicts as at 133 MHz),,,,,,,
mutants-07,2026-12-26,0ef0fb4,ttp_lane_160,mutant check --seed 3 on the control clock gate (29/17; block bench alone 28/17; same verdicts as at 133 MHz),,,,,,,
mutants-07,2026-12-26,0ef0fb4,ttp_top,mutant check --seed 2 on the control clock gate (27/17; survivors as in mutants-06; none in the changed logic),,,,,,,
mutants-07,2026-12-26,0ef0fb4,ttp_top_160,mutant check --seed 2 on the control clock gate (27/17; same verdicts as at 133 MHz),,,,,,,
mutants-07,2026-12-26,0ef0fb4,ttp_lane,equivalence of the synthesized partition with 7d6f5b2's RTL (eq-lane-ref equivalent in 15 s; one way with registers unpaired; a copy with the gate's enable damaged refused),,,,,,258836,18864
area-02,2026-12-26,a66ddfa,ttp_lane,final (flow) at 6.25 ns with the coefficients kept and shared read registers and synthesis at 6.25 ns (52.1% of the core),0.257,0.000,0.069,,,316428,22179
power-05,2026-12-26,6583177,ttp_top,idle power split of release 1.5 and the steps to 11.6/11.3/11.3% at both grades,,,,,,,
signoff-12,2026-12-26,3424324,ttp_lane,sign-off at 133 MHz without --record (fails on the record of release 1.5's figures only),1.083,0.000,0.069,,0,316430,22179
signoff-12,2026-12-26,3424324,ttp_lane_160,sign-off at 160 MHz without --record (fails on the record only),0.257,0.000,0.069,,0,316430,22179
signoff-12,2026-12-26,0a36080,ttp_top,sign-off at 133 MHz after the top was routed again on the partition's new abstract (fails on levels only),1.641,0.000,0.089,,0,404907,26726
ci-10,2026-12-26,1effe12,ttp_top,CI gate from a clean clone on release 1.6 (12 of 12 in 695 s on 4 threads),,,,,,,
release-1.6,2026-12-26,65b8af9,ttp_lane,release from a clean clone (make signoff with --record 20 of 20; signoff --release PASS at 133 MHz; make handoff),1.427,0.000,0.076,,0,317095,22219
release-1.6,2026-12-26,65b8af9,ttp_lane_160,release from a clean clone (signoff --release PASS at 160 MHz),0.248,0.000,0.076,,0,317095,22219
release-1.6,2026-12-26,65b8af9,ttp_top,release from a clean clone (make signoff with --record; signoff --release PASS at 133 MHz; make handoff),1.808,0.000,0.086,,0,408342,27092
release-1.6,2026-12-26,65b8af9,ttp_top_160,release from a clean clone (signoff --release PASS at 160 MHz),0.584,0.000,0.086,,0,408342,27092
bench-03,2026-12-26,a2d9a0f,ttp_top,block bench T1 T2 T4: history bound 8 cycles with aimed reads; template write swept past reg_ack; frame-end mark swept over the commit range; AVERAGE_COUNT landing checked (four damaged copies fail; changed runs pass seeds 1 to 3 at three periods),,,,,,,
latency-01,2026-12-26,a63f36a,ttp_top,lane latency within one cycle of a probe at the correlator input (workload and latency seeds 1 to 8 at three periods read 7 or 8; 8127 of 8136 frames exact; three extra stages read 11),,,,,,,
lanetb-03,2026-12-26,a2e8345,ttp_lane,partition bench T3 T5 T7 S9 and resets over a history write (seven damaged copies fail); 24 of 24 on the final and synthesized netlists from zeros and ones,,,,,,,
rtl-assert-01,2026-12-26,458accf,ttp_lane,assertions on the shared read registers (both benches pass at both grades; each fires on a damaged copy; both netlists byte-identical to release 1.6),,,,,,258836,18864
lags-01,2026-12-26,458accf,ttp_lane,partition at LAGS 6 and 8 (block template run and partition access run fail on checks set for LAGS 4),,,,,,336959,25401
mutants-08,2026-12-26,93ef65a,ttp_top,the --seed 1 draw's history survivors (lane 25 and 105 and top 25 and 105 caught by new cases; five unreachable; lane 26/17 top 24/17),,,,,,,
power-06,2026-12-26,5dd3571,ttp_top,idle power check compares unannotated drivers with the netlists (release 1.6 pair 2190 of 2190; release 1.6 netlists with release 1.5 parasitics refused),,,,,,,
mutants-09,2026-12-26,dbf6c10,ttp_lane,mutant check --seed 2 on the release 1.7 bench before the join cases (27/19; every survivor mapped to a design review row),,,,,,,
mutants-09,2026-12-26,dbf6c10,ttp_lane,mutant check --seed 3 on the release 1.7 bench before the join cases (29/18; every survivor mapped to a design review row),,,,,,,
mutants-09,2026-12-26,dbf6c10,ttp_lane_160,mutant check --seed 2 on the release 1.7 bench before the join cases (27/19; every survivor mapped to a design review row),,,,,,,
mutants-09,2026-12-26,dbf6c10,ttp_lane_160,mutant check --seed 3 on the release 1.7 bench before the join cases (29/18; every survivor mapped to a design review row),,,,,,,
mutants-09,2026-12-26,dbf6c10,ttp_top,mutant check --seed 2 on the release 1.7 bench before the join cases (27/17; every survivor mapped to a design review row),,,,,,,
mutants-09,2026-12-26,dbf6c10,ttp_top,mutant check --seed 3 on the release 1.7 bench before the join cases (28/17; every survivor mapped to a design review row),,,,,,,
mutants-09,2026-12-26,dbf6c10,ttp_top_160,mutant check --seed 2 on the release 1.7 bench before the join cases (27/17; every survivor mapped to a design review row),,,,,,,
mutants-09,2026-12-26,dbf6c10,ttp_top_160,mutant check --seed 3 on the release 1.7 bench before the join cases (28/17; every survivor mapped to a design review row),,,,,,,
ci-11,2026-12-26,75711cc,ttp_top,CI gate from a clean clone on release 1.7 (13 of 13 in 1011 s on 4 threads),,,,,,,
release-1.7,2026-12-26,75711cc,ttp_lane,release from a clean clone (make signoff with --record 21 of 21; signoff --release PASS at 133 MHz; make handoff; DEFs and netlists byte-identical to release 1.6),1.427,0.000,0.076,,0,317095,22219
release-1.7,2026-12-26,75711cc,ttp_lane_160,release from a clean clone (signoff --release PASS at 160 MHz),0.248,0.000,0.076,,0,317095,22219
release-1.7,2026-12-26,75711cc,ttp_top,release from a clean clone (make signoff with --record; signoff --release PASS at 133 MHz; make handoff),1.808,0.000,0.086,,0,408342,27092
release-1.7,2026-12-26,75711cc,ttp_top_160,release from a clean clone (signoff --release PASS at 160 MHz),0.584,0.000,0.086,,0,408342,27092
lags6-01,2026-12-26,3d04809,ttp_lane_lags6,first layout (flow final; sign-off layout checks 25 of 25),0.757,0.000,0.080,0,0,403999,29037
lags6-01,2026-12-26,3d04809,ttp_top_lags6,first layout (flow final; sign-off layout checks),0.900,0.000,0.064,0,0,,25455
lags-02,2026-12-26,bdbf954,ttp_lane,both benches at LAGS 4 6 8 (seed 1; 7.518 and 6.25 ns; 36 of 36 block and 36 of 36 partition runs pass),,,,,,336959,25401
bench-04,2026-12-27,87ee91a,ttp_top,release 1.7's damaged copies of bench-03 lanetb-03 rtl-assert-01 and latency-01 on the merged bench at four lags (16 of 16 still fail; no miss),,,,,,,
bench-04,2026-12-27,11e7498,ttp_lane,mutant check standard draw on the release 1.8 bench (28/19; block bench alone 28/19; as release 1.7),,,,,,,
bench-04,2026-12-27,11e7498,ttp_lane_160,mutant check standard draw on the release 1.8 bench (28/19; same verdicts as at 133 MHz),,,,,,,
bench-04,2026-12-27,11e7498,ttp_top,mutant check standard draw on the release 1.8 bench (27/19; as release 1.7),,,,,,,
bench-04,2026-12-27,11e7498,ttp_top_160,mutant check standard draw on the release 1.8 bench (27/19; same verdicts as at 133 MHz),,,,,,,
mutants-10,2026-12-27,11e7498,ttp_lane_lags6,mutant check standard draw at six lags (28/19; block bench alone 28/19),,,,,,,
mutants-10,2026-12-27,11e7498,ttp_lane_lags6,mutant check --seed 2 at six lags (28/19; block bench alone 28/18),,,,,,,
mutants-10,2026-12-27,11e7498,ttp_lane_lags6,mutant check --seed 3 at six lags (28/18; block bench alone 27/17),,,,,,,
mutants-10,2026-12-27,11e7498,ttp_top_lags6,mutant check standard draw at six lags (28/19),,,,,,,
mutants-10,2026-12-27,11e7498,ttp_top_lags6,mutant check --seed 2 at six lags (27/17; number 28 caught by the new peak case; 26/17 before it),,,,,,,
mutants-10,2026-12-27,11e7498,ttp_top_lags6,mutant check --seed 3 at six lags (27/17; every survivor mapped to a design review row),,,,,,,
latency-02,2026-12-26,c4c046f,ttp_top,lane latency from the capture at the pins rounded up plus one metastable cycle (workload 9 or 10 and latency 10 at seeds 1 to 8 at three periods; six lags 9 and 10; figure equal to the probe in all 64 runs; one and three extra stages read 11 and 13),,,,,,,
lanetb-04,2026-12-26,08a3ebc,ttp_lane,partition bench expected values follow LAGS (passes at 4 6 8 at both grades); recovery after a short core reset pulse bounded; runs fail on any assertion or error in both simulators (six copies at LAGS 6 and the credit and arbitration copies fail),,,,,,,
lags6-02,2026-12-27,bdbf954,ttp_top_lags6,make signoff-lags6 (12 of 15; both sign-off runs fail only on record and levels; spares bad-input patch cases fixed in af83193),0.900,0.000,0.064,,0,,25455
ci-12,2026-12-27,f465da1,all,CI gate from a clean clone with JOBS=4 beside the release run (15 of 15 in 20 min 5 s),,,,,,,
release-1.8,2026-12-27,6d759b0,all,release run from a clean clone: make signoff-lags6 15/15; make signoff 22/22 with release 1.7 hashes equal; signoff --release PASS on all six configurations; both hand-offs; block bench sum 36.9 to 44.7 s (40.7 s alone on this machine),,,,,,,
ci-13,2026-12-27,c1c41dc,all,CI gate from a clean clone with an empty HOME and JOBS=4 alone on the release machine (15 of 15 in 29 min 45 s; block bench sums 42 to 45 s),,,,,,,
member-01,2026-12-27,1d2fc42,ttp_top,bench cases of da1a2cd on release 1.8's RTL (rejoin reads 0x6A; silent one word apart loses 75 and 76 words; read pointer jumps six Gray bits) and on the mend (all runs pass at 4 and 6 lags and both periods),,,,,,,
member-01,2026-12-27,c396bf5,ttp_top,sign-off --record on the first layout of the mend: goals fail (die 5.652e6 um2 with a 450 um column),1.648,0.000,0.085,,0,420080,21044
member-01,2026-12-27,7b3e67c,ttp_lane,sign-off --record on the mend's layout (SIGNOFF PASS at 7.518 and 6.25 ns; +0.123 ns at 6.25),1.231,0.000,0.087,,0,316430,18781
member-01,2026-12-27,7b3e67c,ttp_top,sign-off --record with the column held at 440 um (SIGNOFF PASS at 7.518 and 6.25 ns; +0.396 ns at 6.25),1.664,0.000,0.093,,0,419050,21044
member-01,2026-12-27,7b3e67c,ttp_lane_lags6,sign-off --record on the derivative's layout of the mend (SIGNOFF PASS),0.641,0.000,0.056,,0,401430,25250
member-01,2026-12-27,7b3e67c,ttp_top_lags6,sign-off --record on the derivative's layout of the mend (SIGNOFF PASS),0.833,0.000,0.097,,0,397170,21046
bench-05,2026-12-27,0d1c889,ttp_top,block bench with cheaper lane drive and waits (11% fewer instructions in the long runs; output identical; mutants 27/19 top and 28/19 partition as before),,,,,,,
ci-14,2026-12-27,f36d2b1,all,CI gate from a clean clone with an empty HOME and three chains of four threads side by side (15 of 15 in 6 min 43 s beside a sign-off run),,,,,,,
release-1.9,2026-12-27,69329a2,all,release run from a clean clone: make signoff-lags6 15/15 and make signoff 22/22 with --release (SIGNOFF PASS on all six configurations; layouts equal member-02's records and the committed hashes); both hand-offs; 62 min 43 s,,,,,,,
member-03,2026-12-27,e29900c,ttp_top,flow final timing at 6.25 ns of the pipelined join count (the first form missed by 0.151 ns on 18 endpoints),0.453,0.000,0.279,,,,
member-03,2026-12-27,5299dd0,ttp_top,sign-off --record on the new top with the join cases (SIGNOFF PASS at 7.518 and 6.25 ns; +0.454 ns at 6.25),1.563,0.000,0.101,,0,417011,21349
member-03,2026-12-27,5299dd0,ttp_top_lags6,sign-off --record on the derivative's new top (SIGNOFF PASS; make signoff-lags6 15/15),0.695,0.000,0.099,,0,407075,21327
release-1.10,2026-12-27,0d9bb6c,all,release run from a clean clone: make signoff-lags6 15/15 and make signoff 22/22 with --release (SIGNOFF PASS on all six configurations; layouts equal member-03's and the committed hashes); both hand-offs; 64 min 22 s,,,,,,,
ci-15,2026-12-27,79548e2,all,CI gate from a clean clone with an empty HOME and three chains of four threads side by side (15 of 15 in 6 min 0 s; no other run on the machine),,,,,,,
member-04,2026-12-28,41f3de7,ttp_top,flow final timing at 6.25 ns of the join count over every reference member (the first form missed by 0.113 ns on 17 endpoints),0.262,0.000,0.340,,,,
member-04,2026-12-28,e21dec8,ttp_top,sign-off --record on the new top with join cases A to 5 (SIGNOFF PASS at 7.518 and 6.25 ns; +0.225 ns at 6.25; make signoff 21/22 with the old release hashes),1.493,0.000,0.109,,0,436142,22659
member-04,2026-12-28,71ad1f0,ttp_top_lags6,sign-off --record on the derivative's new top with every join case and the model's drain to the word (SIGNOFF PASS; the run on e21dec8 failed the bench at six lags),0.652,0.000,0.098,,0,420948,22652
release-1.11,2026-12-28,5a9e8c4,all,release run from a clean clone: make signoff-lags6 15/15 and make signoff 22/22 with --release (SIGNOFF PASS on all six configurations; layouts equal member-04's and the committed hashes); both hand-offs; 70 min 12 s,,,,,,,
ci-16,2026-12-28,77232e8,all,CI gate from a clean clone with an empty HOME and three chains of four threads side by side (15 of 15 in 6 min 52 s; no other run on the machine; an attempt just before with every environment variable cleared failed the flow steps for want of the installed flow's location and was not counted),,,,,,,
bench-06,2026-12-28,8f3f1b7,ttp_top,lanereset case: joins after a DESKEW write to another lane and after other lane accesses (fails on a copy that loads the DESKEW copies from them; passes at both periods and lag counts),,,,,,,
bench-06,2026-12-28,8f3f1b7,all,sign-off from a clean clone: make signoff-lags6 15/15 and make signoff 22/22 with --release (SIGNOFF PASS on all six configurations; figures and layouts equal release-1.11's; bench sum 32.1 to 40.4 s); 134 min,,,,,,,
ci-17,2026-12-28,dc25fce,all,CI gate from a clean clone with an empty HOME and three chains of four threads side by side (15 of 15 in 8 min 25 s; no other run on the machine),,,,,,,
member-05,2026-12-28,f52a375,ttp_top,lanereset case: lane 0 joins three times at DESKEW 40 beside lanes 1 to 3 cut to 30/32/28 (fails on release 1.11 with LANE_STATE 0xA9 and on e277ef4; passes on f52a375 at both periods and lag counts; registers case given the 128 words read alone),,,,,,,
member-05,2026-12-28,f52a375,ttp_top,layout of the four-lag top from the mend (flow final timing at 6.25 ns slow corner),0.113,0.000,0.351,,,,
member-05,2026-12-28,f52a375,ttp_top_lags6,layout of the derivative top from the mend: core clock skew 0.725 ns in the flow and port skew 0.569 ns against 0.5 in sign-off (padding behind four clock gates),0.634,0.000,0.256,,,,
member-05,2026-12-28,329dad4,ttp_top_lags6,layout with the chains behind the named clock gates trimmed: skew 0.310 ns in the flow and 0.476 ns over all levels,0.657,0.000,0.262,,,,
member-05,2026-12-28,8e6e5e8,all,sign-off --record --only on the three tops (every group but power/IR/gate simulation/coverage/mutants/DRC/LVS/levels): figures renewed; power kept as release 1.11's,,,,,,,
ci-18,2026-12-28,8af0c60,all,CI gate from a clean clone with an empty HOME and three chains of four threads side by side (15 of 15 in 10 min 0 s; beside the release run's first sign-off runs),,,,,,,
member-05,2026-12-28,f52a375,ttp_top,seeded mutant draws on the four-lag top with the new bench (--seed 1/2/3: 26/17, 28/17, 28/17 of 30/20; no survivor in the new logic),,,,,,,
release-1.12,2026-12-28,8af0c60,all,release run from a clean clone: make signoff-lags6 15/15 and make signoff 22/22 with --release (SIGNOFF PASS on all six configurations; four-lag netlists and DEFs equal the committed hashes); both hand-offs; 138 min 28 s,,,,,,,
ci-19,2026-12-28,c959927,all,CI gate from a clean clone with an empty HOME and three chains of four threads side by side (15 of 15 in 7 min 50 s; no other run on the machine),,,,,,,
