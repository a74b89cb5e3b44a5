# Plain SDC of one level, mode and corner for integration, from the final layout

proc fail {text} {
  puts stderr "handoff_sdc: $text"
  exit 1
}

foreach name {DESIGN_NAME MODE CORNER LIBS ODB SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list {*}$::env(LIBS) $::env(ODB) $::env(SPEF) $::env(SDC)] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}
set design $::env(DESIGN_NAME)
set sdc $::env(SDC)

# Sign-off's reading of the layout
if {[catch {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} error]} {
  fail "reading the layout and $sdc: $error"
}
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "$::env(ODB) holds [$block getName], not $design"
}
if {[info commands at_mean_arrival] eq ""} {
  fail "$sdc does not count from the mean clock arrival, so there is nothing to write out"
}

# Arrivals at each clock's reference register
proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

set figures {}
foreach clock [all_clocks] {
  set name [get_name $clock]

  # Clock pins of the placed blocks, for the integration notes
  set blocks {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter is_macro] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      with_output_to_variable text {report_arrival -digits 6 $pin}
      if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend blocks [list [get_full_name $pin] $early $late]
      }
    }
  }
  dict set figures $name blocks $blocks

  # With no register of this level, the budgets count from the clock's edge at its port, as in sign-off.
  # That is right only for a clock that goes on to a block, and a clock that reaches registers must have
  # an arrival.
  set words [at_mean_arrival $name]
  if {[llength $words] == 2} {
    set registers [lmap pin [all_registers -clock $name -clock_pins] {
      expr {[get_property [$pin instance] is_macro] ? [continue] : $pin}
    }]
    if {[llength $registers]} {
      fail "no mean arrival of $name, which reaches [llength $registers] registers"
    }
    if {![llength $blocks]} {
      fail "no arrival of $name: it reaches no register and no block's clock pin"
    }
    dict set figures $name pin {}
    continue
  }
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    fail "at_mean_arrival $name gave '$words'"
  }
  set pin [lindex $words 3]
  lassign [rising_arrival $pin $name] early late
  set mean [mean_clock_arrival $name]
  if {![string is double -strict $mean]} {
    fail "no mean arrival of $name"
  }
  dict set figures $name pin [get_full_name $pin]
  dict set figures $name early $early
  dict set figures $name late $late
  dict set figures $name mean $mean
}

# Second reading
# The same file runs again in a second interpreter whose SDC commands only print themselves, each under
# the comment block above its line, with the arrivals measured above in place of at_mean_arrival.
set lines {}
set shown {}

set comments {}
set file [open $sdc]
set number 0
set start 0
while {[gets $file text] >= 0} {
  incr number
  if {[regexp {^\s*#} $text]} {
    if {!$start} {
      set start $number
    }
    dict lappend comments $start $text
  } else {
    set start 0
  }
}
close $file
set comments [dict remove $comments 1]

proc quote {word} {
  if {[regexp {^\[(get_ports|get_clocks|get_pins|get_cells|all_clocks|all_inputs|all_outputs)[] ]} $word]
      || [regexp {^[-A-Za-z0-9_.]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# Long lists of ports go on continued lines.
proc wrap {text} {
  if {[string length $text] <= 110 || ![regexp {^(.*\[get_ports \{)(.*)(\}\])$} $text -> head names tail]} {
    return $text
  }
  set rows {}
  set row $head
  foreach name $names {
    if {[string length $row] + [string length $name] > 108 && $row ne $head} {
      lappend rows "$row \\"
      set row "  $name"
    } elseif {$row eq $head} {
      append row $name
    } else {
      append row " $name"
    }
  }
  join [list {*}$rows "$row$tail"] \n
}

set last 0
proc emit {line command args} {
  set ::last [expr {max($::last, $line)}]
  set block ""
  dict for {start text} $::comments {
    if {$start < $line} {
      set block $start
    }
  }
  if {$block ne "" && $block ni $::shown} {
    lappend ::shown $block
    lappend ::lines "" {*}[dict get $::comments $block]
  }
  lappend ::lines [wrap [join [list $command {*}[lmap word $args {quote $word}]]]]
}

proc query {command args} {
  if {[llength $args] > 1 || [string match -* [lindex $args 0]]} {
    error "$command $args: only a list of names or patterns can be written out"
  }
  if {![llength $args]} {
    return "\[$command\]"
  }
  return "\[$command {[join [lindex $args 0]]}\]"
}

set created {}
set propagated {}
set removals {}
proc create_clock {line args} {
  set at [lsearch -exact $args -name]
  if {$at < 0} {
    error "create_clock $args: a clock needs a name here"
  }
  lappend ::created [lindex $args $at+1]
  emit $line create_clock {*}$args
}

# at_mean_arrival also propagates every clock that has been created.
proc arrival {line clock} {
  set new [lmap name $::created {expr {$name in $::propagated ? [continue] : $name}}]
  if {[llength $new]} {
    dict for {start text} $::comments {
      if {$start < $line && $start ni $::shown} {
        lappend ::shown $start
      }
    }
    lappend ::lines "" "# Clock trees as built"
    emit $line set_propagated_clock [query get_clocks $new]
    lappend ::propagated {*}$new
  }
  if {![dict exists $::figures $clock]} {
    error "no figure for clock $clock"
  }
  if {[dict get $::figures $clock pin] eq ""} {
    return [list -clock $clock]
  }
  list -clock $clock -reference_pin @$clock
}

# A delay from the reference register becomes one from the clock's edge. An input leaves at the register's
# arrival, late for -max and early for -min. An output is captured there, early for -max (setup) and late
# for -min (hold), and the timer also removes the pessimism of the clock path that the reference register
# shares with the output's launching register. A delay from the clock's edge has no such path, so each
# output gets the removal of its worst path at this corner in its own delay, and outputs that get the
# same one share a line.
proc removal {port clock side} {
  set path_delay [expr {$side eq "-max" ? "max" : "min"}]
  foreach end [find_timing_paths -path_delay $path_delay -to $port -group_path_count 1 -endpoint_path_count 1] {
    if {[$end target_clk] ne "NULL" && [get_name [$end target_clk]] eq $clock} {
      return [sta::time_sta_ui [$end check_crpr]]
    }
  }
  return 0.0
}

proc port_delay {command line args} {
  set clock ""
  set reference ""
  set sides {}
  set value ""
  set objects {}
  set add {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      set clock [lindex $args [incr index]]
    } elseif {$word eq "-reference_pin"} {
      set reference [lindex $args [incr index]]
    } elseif {$word in {-min -max}} {
      lappend sides $word
    } elseif {$word eq "-add_delay"} {
      set add $word
    } elseif {[string match {\[*} $word]} {
      lappend objects $word
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      error "$command $args: no plain form written for '$word'"
    }
  }
  if {$value eq "" || $clock eq "" || [llength $objects] != 1} {
    error "$command $args: a delay, a clock and one set of ports are needed"
  }
  if {$reference eq ""} {
    emit $line $command -clock $clock {*}$sides $value {*}$add {*}$objects
    return
  }
  if {$reference ne "@$clock"} {
    error "$command -reference_pin $reference: only the mean arrival of its own clock can be written out"
  }
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set early [dict get $::figures $clock early]
  set late [dict get $::figures $clock late]
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set delay [expr {$value + ($side eq "-max" ? $late : $early)}]
      emit $line $command -clock $clock $side [format %.4f $delay] {*}$add {*}$objects
      continue
    }
    if {![regexp {^\[get_ports \{(.*)\}\]$} [lindex $objects 0] -> patterns]} {
      error "$command $args: an output delay from a register needs its ports named"
    }
    set delay [expr {$value - ($side eq "-max" ? $early : $late)}]
    set groups {}
    foreach port [get_ports $patterns] {
      set credit [removal $port $clock $side]
      dict lappend groups [format %.4f [expr {$delay - $credit}]] [get_full_name $port]
      dict set ::removals $clock $side [get_full_name $port] $credit
    }
    if {![dict size $groups]} {
      error "$command: no port matches $patterns"
    }
    dict for {number ports} $groups {
      emit $line $command -clock $clock $side $number {*}$add [query get_ports $ports]
    }
  }
}

# Each command of the file is a procedure of the second interpreter that hands its line in the file on.
set child [interp create]
$child eval {
  rename source sdc_source
  proc sdc_line {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source"} {
        return [dict get $frame line]
      }
    }
    return 0
  }
}
proc relay {command handler} {
  interp alias $::child sdc_$command {} {*}$handler
  $::child eval [list proc $command args "sdc_$command \[sdc_line\] {*}\$args"]
}
foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_load set_driving_cell
  set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing} {
  relay $command [list emit_command $command]
}
proc emit_command {command line args} {
  emit $line $command {*}$args
}
relay create_clock create_clock
relay at_mean_arrival arrival
relay set_input_delay {port_delay set_input_delay}
relay set_output_delay {port_delay set_output_delay}
foreach command {get_ports get_clocks get_pins get_cells all_clocks all_inputs all_outputs} {
  interp alias $child $command {} query $command
}
interp alias $child source {} error "the plain constraints can't source a file"

if {[catch {$child eval [list sdc_source [file normalize $sdc]]} error]} {
  fail "$sdc: $error"
}
if {![llength $propagated]} {
  fail "$sdc asks for no mean clock arrival"
}
dict for {start text} $comments {
  if {$start > $last} {
    lappend lines "" {*}$text
  }
}

# Header, arrival table and the commands
set out [open $::env(OUT).new w]
puts $out "# Generated by flow/scripts/handoff_sdc.tcl from the final layout of $design; do not edit"
puts $out "# $design in $::env(MODE) mode at the $::env(CORNER) corner, from the sign-off constraints of this mode,\
  with the"
puts $out "# parasitics of [file tail $::env(SPEF)]"
puts $out "#"
puts $out "# Every clock is propagated. Sign-off counts a port budget from the clock's arrival at the register nearest"
puts $out "# its mean arrival, given below in ns for this corner only, and here that arrival is part of each delay."
puts $out "# An input's -max adds the late arrival and its -min the early one. An output's -max takes off the early"
puts $out "# arrival and its -min the late one. Sign-off's timer also removes the pessimism of the clock path that"
puts $out "# an output's launching register shares with that register, and each output's delay includes the amount"
puts $out "# removed on its worst path."
puts $out "# Where a clock reaches no register of this level, its budgets count from its edge at the port."
puts $out "#"
puts $out [format "# %-10s %8s %8s %8s  %s" clock "mean" "early" "late" "register"]
dict for {name figure} $figures {
  if {[dict get $figure pin] eq ""} {
    puts $out [format "# %-10s %8s %8s %8s  %s" $name - - - "none at this level"]
  } else {
    puts $out [format "# %-10s %8.4f %8.4f %8.4f  %s" $name [dict get $figure mean] [dict get $figure early] \
      [dict get $figure late] [dict get $figure pin]]
  }
  foreach row [dict get $figure blocks] {
    lassign $row pin early late
    puts $out [format "# %-10s %8s %8.4f %8.4f  %s" "" "" $early $late "$pin, a block's clock pin"]
  }
}
foreach clock [dict keys $figures] {
  if {![dict exists $removals $clock]} {
    continue
  }
  set sides [dict get $removals $clock]
  set text {}
  foreach side {-max -min} check {setup hold} {
    if {[dict exists $sides $side]} {
      set values [lmap credit [dict values [dict get $sides $side]] {expr {abs($credit)}}]
      lappend text [format "%s %.4f to %.4f ns" $check [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  puts $out "# Pessimism removed on the outputs of $clock: [join $text {, }]"
}
puts $out [join $lines \n]
close $out
file rename -force $::env(OUT).new $::env(OUT)
puts "handoff_sdc: wrote $::env(OUT)"
