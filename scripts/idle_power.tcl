# Power of ttp_top with its four partitions, once for each run's activity

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}

# The partitions stay instances of their own: read_saif finds no flattened name with a '/' in it.
link_design -hier ttp_top
read_sdc $::env(SDC)

read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(LANE_SPEF)
}
report_parasitic_annotation -report_unannotated > $::env(REPORTS)/parasitics

# Each run's file annotates every standard-cell pin, so the second run replaces all of the first.
foreach {run activity} $::env(ACTIVITY) {
  read_saif -scope ttp_tb/dut $activity
  report_activity_annotation > $::env(REPORTS)/$run.annotation
  puts "Run $run"
  report_power
  report_power -format json -digits 6 > $::env(REPORTS)/$run.json
}
