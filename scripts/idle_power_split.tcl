# Power of every instance of ttp_top and its four partitions, once for each run's activity

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}

# Read as in the idle power check, so that the sums can be held against its figures
link_design -hier ttp_top
read_sdc $::env(SDC)

read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(LANE_SPEF)
}

# Leaf instances
set instances {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  lappend instances [$iterator next]
}
$iterator finish
puts "leaf instances [llength $instances]"

# Clock network flag, as the power report groups cells: every output pin carries a clock
set scene [sta::cmd_scene]
set clocked {}
foreach instance $instances {
  set flag 1
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && ![sta::is_clock $pin]} {
      set flag 0
      break
    }
  }
  $pins finish
  lappend clocked $flag
}

# Each run's file annotates every standard-cell pin, so the second run replaces all of the first.
foreach {run activity} $::env(ACTIVITY) {
  read_saif -scope ttp_tb/dut $activity
  report_activity_annotation > $::env(REPORTS)/$run.annotation
  report_power -format json -digits 6 > $::env(REPORTS)/$run.json

  set out [open $::env(REPORTS)/$run.instances w]
  foreach instance $instances flag $clocked {
    lassign [sta::instance_power $instance $scene] internal switching leakage
    puts $out "[get_full_name $instance]\t[get_property $instance ref_name]\t$flag\t$internal\t$switching\t$leakage"
  }
  close $out
  puts "Run $run: [llength $instances] instances written"
}
