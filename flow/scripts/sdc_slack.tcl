# Worst setup and hold slack of a final layout at one corner under one SDC

proc fail {text} {
  puts stderr "sdc_slack: $text"
  exit 1
}

foreach name {LIBS ODB SPEF SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list {*}$::env(LIBS) $::env(ODB) $::env(SPEF) $::env(SDC)] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}

# The layout is read as for the views and the stage reports. The clocks are left as the SDC sets them.
if {[catch {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
} error]} {
  fail "reading the layout and $::env(SDC): $error"
}

proc worst {side args} {
  set worst ""
  set at "-"
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set at "[get_full_name [[$end path] pin]] ([get_name [$end target_clk]])"
    }
  }
  if {$worst eq ""} {
    return [list - "no path"]
  }
  list [format %.4f $worst] $at
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set report [open $::env(REPORT) w]
foreach side {max min} check {setup hold} {
  foreach {group where} [list all {} inputs [list -from $inputs] outputs [list -to $outputs]] {
    lassign [worst $side {*}$where] slack at
    puts $report "$check $group $slack $at"
  }
}

# Each port's worst path
foreach side {max min} check {setup hold} {
  foreach port $inputs {
    puts $report "port $check [get_full_name $port] [lindex [worst $side -from $port] 0]"
  }
  foreach port $outputs {
    puts $report "port $check [get_full_name $port] [lindex [worst $side -to $port] 0]"
  }
}
foreach clock [all_clocks] {
  puts $report "clock [get_name $clock] [expr {[$clock is_propagated] ? "propagated" : "ideal"}]"
}
close $report
