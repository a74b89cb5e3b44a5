# Slack, clock insertion and skew of a saved stage at one corner, under the functional constraints

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
proc ::parasitics {} {
  switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { read_spef $::env(PARASITICS) }
  }
}

# The port budgets count from the clock arrival with these parasitics, and the output loads of the
# constraints take effect once the parasitics are read again.
::parasitics
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
::parasitics

set report [open $::env(REPORT) w]
puts $report "$::env(DESIGN_NAME), [file tail $::env(ODB)], $::env(CORNER) corner, $::env(PARASITICS) parasitics,\
  $::env(CLOCKS) clocks, [file tail $::env(SDC)]"

# Worst and total negative slack by capturing clock
puts $report ""
puts $report [format "%-12s %9s %10s %8s %9s   %9s %10s %8s" clock "setup WNS" TNS failing endpoints "hold WNS" TNS failing]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set slacks [lmap end $ends {
      if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $name} continue
      sta::time_sta_ui [$end slack]
    }]
    set failing [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
    set worst -
    if {[llength $slacks]} {
      set worst [format %.3f [tcl::mathfunc::min {*}$slacks]]
    }
    dict set figures $name $side [list $worst \
      [tcl::mathop::+ 0.0 {*}$failing] [llength $failing] [llength $slacks]]
  }
}
dict for {name sides} $figures {
  lassign [dict get $sides max] wns tns failing count
  lassign [dict get $sides min] hold_wns hold_tns hold_failing
  puts $report [format "%-12s %9s %10.3f %8d %9d   %9s %10.3f %8d" $name $wns $tns $failing $count \
    $hold_wns $hold_tns $hold_failing]
}
puts $report ""
puts $report "setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
  TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]\
  TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"

# Insertion and skew: the rising clock's arrival at each register's clock pin, midway between early and
# late, with the macros' clock pins listed apart
if {$::clock_tree_built} {
  set block [ord::get_db_block]
  puts $report ""
  puts $report [format "%-12s %9s %9s %9s %9s" clock "min ns" "mean ns" "max ns" "skew ns"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      with_output_to_variable text {report_arrival $pin}
      if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        continue
      }
      set time [expr {($early + $late) / 2}]
      if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        lappend macros [format "  %-40s %6.3f" [get_full_name $pin] $time]
      } else {
        lappend times $time
      }
    }
    if {![llength $times]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-12s %9.3f %9.3f %9.3f %9.3f   (%d registers)" $name $low \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] [llength $times]]
    foreach line $macros {
      puts $report $line
    }
  }
}

# Worst paths, design rule violators and setup warnings
puts $report ""
close $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
set report [open $::env(REPORT) a]
puts $report "\nSlew, capacitance and fanout violators (none listed if clean):"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
set report [open $::env(REPORT) a]
puts $report "\nTiming setup warnings (none listed if clean):"
close $report
check_setup -verbose >> $::env(REPORT)

# Worst setup paths by class: every endpoint under 0.5 ns of setup slack, grouped by the unit that
# launches and the unit that captures (the first level of the hierarchy; an SRAM by its wrapper, a port by
# its name without the bit), with the count and the worst slack of each class.
proc ::path_unit {pin} {
  if {[$pin is_top_level_port]} {
    regsub {\[[0-9]+\]$} [get_full_name $pin] {} name
    return "port $name"
  }
  set name [get_full_name [$pin instance]]
  set parts [split $name .]
  if {[llength $parts] == 1} {
    regsub {(\[[0-9]+\])?\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return "top $name"
  }
  if {[lindex $parts end] eq "u_macro"} {
    return "[join [lrange $parts 0 end-1] .] (SRAM)"
  }
  return [lindex $parts 0]
}
set classes [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.5] {
  set slack [sta::time_sta_ui [$end slack]]
  set key "[::path_unit [$end startpoint]] -> [::path_unit [$end endpoint]]"
  if {![dict exists $classes $key] || $slack < [lindex [dict get $classes $key] 0]} {
    set example "[get_full_name [$end startpoint]] -> [get_full_name [$end endpoint]]"
    set count [expr {[dict exists $classes $key] ? [lindex [dict get $classes $key] 1] : 0}]
    dict set classes $key [list $slack $count $example]
  }
  dict set classes $key [lreplace [dict get $classes $key] 1 1 [expr {[lindex [dict get $classes $key] 1] + 1}]]
}
set report [open $::env(REPORT) a]
puts $report "\nSetup paths under 0.5 ns of slack by class (launching unit -> capturing unit):"
puts $report [format "%8s %6s  %s" "worst ns" count class]
foreach item [lsort -real -index 1 [lmap {key value} $classes {list $key [lindex $value 0] [lindex $value 1] [lindex $value 2]}]] {
  lassign $item key slack count example
  puts $report [format "%8.3f %6d  %s\n                  e.g. %s" $slack $count $key $example]
}
close $report
