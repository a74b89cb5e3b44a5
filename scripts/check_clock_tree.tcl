# Insertion and skew of every clock over both levels, from the top's clock pin to each register and SRAM

# Limits of the design specification (Clock trees): insertion and skew in ns
set limits {core_clk {5.1 0.6} lane_clk0 {4.6 0.5} lane_clk1 {4.6 0.5} lane_clk2 {4.6 0.5} lane_clk3 {4.6 0.5}}

if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]

  # The arrival of a sink is taken midway between early and late, which leaves the derates out.
  # Spare registers have their clock pins tied, and are left out.
  set unclocked {}
  set spares 0
  set used_spares {}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set clocks [lsort -unique [lmap row [arrivals $pin] {expr {[lindex $row 4] ? [lindex $row 0] : [continue]}}]]
    if {![llength $clocks]} {
      if {[regexp {(^|/)spare_[^/]*$} [get_full_name [get_cells -of_objects $pin]]]} {
        incr spares
      } else {
        lappend unclocked [get_full_name $pin]
      }
      continue
    }
    set name [get_full_name $pin]
    if {[regexp {(^|/)spare_[^/]*$} [get_full_name [get_cells -of_objects $pin]]]} {
      lappend used_spares $pin
    }
    set level [expr {[regexp {^(u_lane\d)/} $name -> partition] ? $partition : "top"}]
    set sram [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
    foreach clock $clocks {
      lassign [clock_arrival $pin $clock] early late
      dict lappend sinks $clock [list [expr {($early + $late) / 2}] $name $level $sram]
    }
  }
  result "clocked sinks" [expr {![llength $unclocked]}] "[llength $unclocked] register or SRAM clock pins reached by no clock[expr {
    [llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]; $spares spare registers left out"

  # Spare registers that a metal-only change put on the tree count as sinks like any other.
  foreach pin $used_spares {
    foreach clock [lsort -unique [lmap row [arrivals $pin] {expr {[lindex $row 4] ? [lindex $row 0] : [continue]}}]] {
      lassign [clock_arrival $pin $clock] early late
      note [format "spare register on the tree: %s, %s at %.3f ns" [get_full_name $pin] $clock [expr {($early + $late) / 2}]]
    }
  }

  dict for {clock limit} $limits {
    lassign $limit insertion_limit skew_limit
    if {![dict exists $sinks $clock]} {
      error "$clock reaches no register"
    }
    set rows [lsort -real -index 0 [dict get $sinks $clock]]
    lassign [lindex $rows 0] low low_pin
    lassign [lindex $rows end] high high_pin
    result "$clock insertion" [expr {$high <= $insertion_limit}] \
      [format "%.3f ns at %s, limit %.1f ns" $high $high_pin $insertion_limit]
    result "$clock skew" [expr {$high - $low <= $skew_limit}] \
      [format "%.3f ns, from %.3f ns at %s to %.3f ns, limit %.1f ns" [expr {$high - $low}] $low $low_pin $high $skew_limit]

    # Where the sinks are, by level
    note [format "  %-8s %8s %8s %8s %6s" level sinks "min ns" "max ns" SRAMs]
    set levels {}
    foreach row $rows {
      dict lappend levels [lindex $row 2] $row
    }
    foreach level [lsort [dict keys $levels]] {
      set times [lmap row [dict get $levels $level] {lindex $row 0}]
      set srams [lmap row [dict get $levels $level] {expr {[lindex $row 3] ? $row : [continue]}}]
      note [format "  %-8s %8d %8.3f %8.3f %6d" $level [llength $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $srams]]
      foreach row $srams {
        note [format "    %-50s %8.3f" [lindex $row 1] [lindex $row 0]]
      }
    }
    # Each partition clocks the elastic buffer's read port, the template and the history on core_clk, and
    # the buffer's write port on its lane clock.
    if {$clock eq "core_clk"} {
      set wanted [list top {*}$::partitions]
      set wanted_srams {u_lane0 3 u_lane1 3 u_lane2 3 u_lane3 3}
    } else {
      set wanted [list u_lane[string index $clock end]]
      set wanted_srams [list $wanted 1]
    }
    set reached [lsort [dict keys $levels]]
    set found_srams {}
    foreach row $rows {
      if {[lindex $row 3]} {
        dict incr found_srams [lindex $row 2]
      }
    }
    set found_srams [lsort -stride 2 $found_srams]
    result "$clock sinks" [expr {$reached eq [lsort $wanted] && $found_srams eq $wanted_srams}] \
      "[llength $rows] in $reached, SRAM clock pins $found_srams; wanted in $wanted, SRAM clock pins $wanted_srams"
    note ""
  }
} error]} {
  puts "ERROR  can't be checked: $error"
  exit 2
}
finish
