# Worst setup and hold slack through each net of a metal-only patch, at one corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

set report [open $::env(REPORT) w]
puts $report "$::env(DESIGN_NAME), $::env(CORNER) corner: worst slack through each net that the patch drives or moves"
puts $report [format "%-36s %10s %10s   %s" net "setup ns" "hold ns" "worst setup path"]
set nets {}
set patch [open $::env(PATCH)]
while {[gets $patch line] >= 0} {
  set words [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 3} {
    lappend nets [lindex $words 2]
  }
}
close $patch
set errors 0
foreach name [lsort -unique $nets] {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {![llength $net]} {
    puts $report "ERROR net $name not found"
    incr errors
    continue
  }
  set row [list $name]
  set where ""
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $net -path_delay $side] 0]
    if {$path eq ""} {
      lappend row unconstrained
      continue
    }
    lappend row [format %.3f [sta::time_sta_ui [$path slack]]]
    if {$side eq "max"} {
      set where "[get_full_name [[$path startpoint] pin]] -> [get_full_name [[$path endpoint] pin]]"
    }
  }
  puts $report [format "%-36s %10s %10s   %s" {*}$row $where]
}
close $report
if {$errors} {
  error "$errors nets of the patch not found"
}
