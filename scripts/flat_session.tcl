# The flat hierarchy of ttp_top at one corner and mode, and the report of an own check on it

set ::failed 0
set ::report [open $::env(REPORT) w]

proc note {text} {
  puts $::report $text
}

proc result {name passed text} {
  set line [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  puts $line
  puts $::report $line
  incr ::failed [expr {!$passed}]
}

proc finish {} {
  set line "[expr {$::failed ? "FAILED" : "PASSED"}]: $::failed of the checks failed,\
    $::env(MODE) mode, $::env(CORNER) corner"
  puts $line
  puts $::report $line
  close $::report
  exit [expr {$::failed ? 1 : 0}]
}

# Arrivals at a pin, one row each: clock, clock edge (rise or fall), transition at the pin, min or max,
# whether the pin is on the clock network, and the time in ns from that clock edge at its source.
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v])( \(clock (?:prop|ideal)\))? crpr_pin } $tag -> clock edge on_clock]} {
          $paths finish
          error "arrival tag '$tag' at [get_full_name $pin] not understood"
        }
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        set source [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
        lappend found [list $clock $edge $transition $side [expr {$on_clock ne ""}] \
          [expr {[sta::time_sta_ui [$path arrival]] - $source}]]
      }
      $paths finish
    }
  }
  return $found
}

# The early and late arrival of the rising edge of a clock at a rising pin, or an error
proc clock_arrival {pin clock} {
  set times [lmap row [arrivals $pin] {
    lassign $row name edge transition side on_clock time
    if {$name ne $clock || $edge ne "rise" || $transition ne "rise" || !$on_clock} continue
    list $side $time
  }]
  if {[llength $times] != 2 || [lsort [lmap row $times {lindex $row 0}]] ne {max min}} {
    error "[get_full_name $pin] has no single early and late rising edge of $clock: $times"
  }
  return [lmap side {min max} {lindex [lsearch -inline -index 0 $times $side] 1}]
}

# Design
foreach file [list {*}$::env(LEFS) {*}$::env(LIBS) $::env(LANE_NETLIST) $::env(TOP_NETLIST) $::env(LANE_SPEF) $::env(TOP_SPEF) {*}$::env(SDC)] {
  if {![file readable $file]} {
    error "can't read $file"
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier ttp_top

# Copies of a module may be renamed when the hierarchy is kept, so ttp_lane may stand as ttp_lane_u_lane1.
set ::partitions {u_lane0 u_lane1 u_lane2 u_lane3}
foreach partition $::partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || ![string match ttp_lane* [get_property $cell ref_name]]} {
    error "the top holds no partition $partition"
  }
}

# The port budgets count from the propagated clock arrival, so the parasitics come before the
# constraints, and again after them, since an output load set later is timed wrongly until then.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach partition $::partitions {
    read_spef -path $partition $::env(LANE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_parasitics

# A driver without parasitics is allowed only where it drives nothing, as on unused SRAM outputs.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $text] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> count]
    || ![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines $count+1] -> partly]} {
  error "parasitic annotation report not understood: [lrange $lines 0 2]"
}
set loaded [lmap name [lrange $lines 1 $count] {
  set name [string trim $name]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "no pin $name, which the annotation report names"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  set name
}]
if {[llength $loaded] || $partly} {
  error "[llength $loaded] loaded drivers have no parasitics[expr {[llength $loaded] ? ", such as [lindex $loaded 0]," : ""}]\
    and $partly have them in part"
}

note "ttp_top flat, $::env(MODE) mode, $::env(CORNER) corner"
set period [format %.3f [get_property [get_clocks core_clk] period]]
foreach line [list "top $::env(TOP_NETLIST) with $::env(TOP_SPEF)" \
    "partitions $::env(LANE_NETLIST) with $::env(LANE_SPEF), by path in $::partitions" "constraints $::env(SDC)" \
    "core_clk period $period ns"] {
  puts "READ  $line"
  note "READ  $line"
}
note "$count drivers without parasitics, none of them loaded"
note ""
