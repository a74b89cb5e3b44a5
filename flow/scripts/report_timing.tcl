# Slack of a placed database at the slow corner alone, under the functional constraints

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "$::env(DESIGN_NAME), [file tail $::env(ODB)], slow corner, placement parasitics, ideal clocks"
puts $report ""
puts $report [format "%-12s %9s %10s %9s %10s" clock "WNS ns" "TNS ns" failing endpoints]

# Worst and total negative setup slack by capturing clock
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set slacks [lmap end $ends {
    if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $name} continue
    sta::time_sta_ui [$end slack]
  }]
  set failing [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
  if {![llength $slacks]} {
    puts $report [format "%-12s %9s %10s %9d %10d" $name - - 0 0]
    continue
  }
  puts $report [format "%-12s %9.3f %10.3f %9d %10d" $name [tcl::mathfunc::min {*}$slacks] \
    [tcl::mathop::+ 0.0 {*}$failing] [llength $failing] [llength $slacks]]
}
puts $report ""
puts $report "setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] (slow corner, before hold repair)"
close $report

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
set report [open $::env(REPORT) a]
puts $report "\nSlew, capacitance and fanout violators (none listed if clean):"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
set report [open $::env(REPORT) a]
puts $report "\nTiming setup warnings (none listed if clean):"
close $report
check_setup -verbose >> $::env(REPORT)
