# Endpoint slacks and the worst paths of a saved stage at one corner, as TSV for scripts/compare_timing.py

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(RC_TCL)] && $::env(RC_TCL) ne ""} {
  source $::env(RC_TCL)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
proc ::parasitics {} {
  switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { read_spef $::env(PARASITICS) }
  }
}

# Port budgets count from the clock arrival with these parasitics, as in the stage reports
::parasitics
set ::clock_tree_built [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) eq "propagated" : 1}]
# A constraints file from write_sdc carries no units, so the session takes those it was written in
if {[info exists ::env(SDC_UNITS)] && $::env(SDC_UNITS) ne ""} {
  set_cmd_units {*}$::env(SDC_UNITS)
}
foreach file $::env(SDC) {
  read_sdc $file
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
::parasitics

set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 200}]
set out [open $::env(TSV) w]
fconfigure $out -buffersize 1000000
proc ::emit {args} {
  puts $::out [join $args \t]
}
proc ::ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}
::emit run [file tail $::env(ODB)] $::env(CORNER) $::env(PARASITICS) [join [lmap file $::env(SDC) {file tail $file}] ,]

# Every endpoint: slack, data arrival and required time, clock arrival at launch and capture
foreach side {max min} {
  set seen {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    set start [lindex [get_property $end points] 0]
    set launch [get_property $end startpoint_clock]
    set launch [expr {$launch in {NULL {}} ? "-" : [get_name $launch]}]
    set capture [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
    set capture_time [expr {[$end target_clk] eq "NULL" ? 0 : [$end target_clk_delay]}]
    ::emit end $side [$end check_role] $pin [get_full_name [get_property $end startpoint]] [::ns [$end slack]] \
      [::ns [$end data_arrival_time]] [::ns [$end data_required_time]] $launch [::ns [$start arrival]] \
      $capture [::ns $capture_time] [::ns [$end margin]]
  }
  ::emit worst $side [::ns [sta::worst_slack_cmd $side]]
}

# A JSON reader for the timer's path reports: objects become dicts, arrays lists
proc ::json {text} {
  set ::json_text $text
  set ::json_at 0
  ::json_value
}
proc ::json_value {} {
  regexp -start $::json_at -indices {\S} $::json_text at
  set ::json_at [lindex $at 0]
  set char [string index $::json_text $::json_at]
  if {$char eq "\{" || $char eq "\["} {
    incr ::json_at
    set items {}
    while 1 {
      regexp -start $::json_at -indices {\S} $::json_text at
      set ::json_at [lindex $at 0]
      set next [string index $::json_text $::json_at]
      if {$next eq "\}" || $next eq "\]"} {
        incr ::json_at
        return $items
      }
      if {$next eq ","} {
        incr ::json_at
        continue
      }
      if {$char eq "\{"} {
        set key [::json_value]
        regexp -start $::json_at -indices {:} $::json_text at
        set ::json_at [expr {[lindex $at 0] + 1}]
        lappend items $key [::json_value]
      } else {
        lappend items [::json_value]
      }
    }
  }
  if {$char eq "\""} {
    regexp -start $::json_at -indices {"((?:[^"\\]|\\.)*)"} $::json_text whole inner
    set ::json_at [expr {[lindex $whole 1] + 1}]
    return [string map {\\\" \" \\\\ \\ \\/ /} [string range $::json_text {*}$inner]]
  }
  regexp -start $::json_at -indices {[-+0-9.eE]+|true|false|null} $::json_text word
  set ::json_at [expr {[lindex $word 1] + 1}]
  string range $::json_text {*}$word
}

# Paths, stage by stage: the worst COUNT of each side and those to the endpoints listed in ENDPOINTS
proc ::paths {side args} {
  sta::redirect_string_begin
  report_checks -path_delay $side -format json -fields {cap slew fanout input_pins} -digits 4 {*}$args
  set text [sta::redirect_string_end]
  if {![regexp {\{"checks": } $text]} {
    return {}
  }
  dict get [::json $text] checks
}
proc ::stages {side check} {
  set endpoint [dict get $check endpoint]
  set previous {}
  foreach {part kind} {source_clock_path launch source_path data target_clock_path capture} {
    if {![dict exists $check $part]} {
      continue
    }
    if {$kind eq "capture"} {
      set previous {}
    }
    set index 0
    foreach point [dict get $check $part] {
      set arrival [dict get $point arrival]
      set slew [expr {[dict exists $point slew] ? [::ns [dict get $point slew]] : "-"}]
      set cap [expr {[dict exists $point capacitance] ? [format %.2f [expr {[dict get $point capacitance] * 1e15}]] : "-"}]
      set fanout [expr {[dict exists $point fanout] ? [dict get $point fanout] : "-"}]
      set arc start
      set delay 0
      if {[llength $previous]} {
        set delay [expr {$arrival - [dict get $previous arrival]}]
        if {[dict get $point instance] ne "" && [dict get $point instance] eq [dict get $previous instance]} {
          set arc cell
        } elseif {$index == 0 && $kind eq "data"} {
          set arc input
        } else {
          set arc wire
        }
      }
      ::emit stage $side $endpoint $kind [incr index] [dict get $point pin] [dict get $point cell] $arc \
        [::ns $delay] [::ns $arrival] $slew $cap $fanout
      set previous $point
    }
  }
  set launch [expr {[dict exists $check source_clock_path] ? [dict get [lindex [dict get $check source_clock_path] end] arrival] : 0}]
  set capture [expr {[dict exists $check target_clock_path] ? [dict get [lindex [dict get $check target_clock_path] end] arrival] : 0}]
  ::emit path $side $endpoint [dict get $check startpoint] [::ns [dict get $check slack]] \
    [::ns [dict get $check data_arrival_time]] [::ns [dict get $check required_time]] [::ns $launch] [::ns $capture] \
    [::ns [dict get $check crpr]] [::ns [dict get $check margin]]
}

set listed {max {} min {}}
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set file [open $::env(ENDPOINTS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict lappend listed {*}$line
    }
  }
  close $file
}
foreach side {max min} {
  set done {}
  set checks [::paths $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach check [lrange $checks 0 [expr {$count - 1}]] {
    dict set done [dict get $check endpoint] 1
    ::stages $side $check
  }
  foreach pin [dict get $listed $side] {
    if {[dict exists $done $pin] || [llength [get_pins -quiet $pin]] + [llength [get_ports -quiet $pin]] == 0} {
      continue
    }
    dict set done $pin 1
    foreach check [::paths $side -to $pin -endpoint_path_count 1] {
      ::stages $side $check
    }
  }
}
::emit done
close $out
