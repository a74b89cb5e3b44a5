# Launch-to-capture delay and arrival spread of every Gray pointer bus between a lane clock and the core clock

# Limits of the design specification (Clock trees), in ns
set delay_limit 6.0
set spread_limit 1.0

if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]

  # An exception splits a pin's arrivals into some with the clock latency and some without, which look
  # alike. Only delays are measured here, so the crossings' exceptions are taken back.
  unset_path_exceptions -from [all_clocks] -to [all_clocks]

  # First stages of the synchronizers, by bus
  set buses {}
  set single {}
  foreach cell [all_registers -cells] {
    if {![regexp {^(.+)\.meta(\$.*)?$} [get_full_name $cell] -> sync]} continue
    set clock_pin {}
    set data_pin {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pin $pin
      } elseif {[get_property $pin name] eq "D"} {
        lappend data_pin $pin
      }
    }
    if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
      error "first stage $sync has no single clock and D pin"
    }
    set capture [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    set starts [get_fanin -to $data_pin -startpoints_only -flat]
    set launch [lsort -unique [concat {*}[lmap pin $starts {lmap clock [get_property $pin clocks] {get_name $clock}}]]]
    if {[llength $capture] != 1 || ![llength $launch] || $launch eq $capture} continue
    if {[regexp {^(.+)\[(\d+)\]\.u_sync$} $sync -> bus bit]} {
      dict set buses $bus $bit [list $starts $launch $clock_pin $data_pin $capture]
    } else {
      lappend single "$sync ($launch to $capture)"
    }
  }
  note "Single-bit crossings, no bus: [join $single {, }]"
  note ""

  foreach partition $::partitions {
    foreach name {g_write_sync g_read_sync} {
      if {![llength [dict filter $buses key $partition/*.$name]]} {
        error "no $name bus found in $partition"
      }
    }
  }

  dict for {bus bits} $buses {
    note "$bus"
    note [format "  %3s %-40s %9s %9s %9s %9s" bit "launched by" "delay ns" "setup ns" "early ns" "late ns"]
    set worst_delay {}
    set earliest {}
    set latest {}
    set launched {}
    foreach bit [lsort -integer [dict keys $bits]] {
      lassign [dict get $bits $bit] starts launch clock_pin data_pin capture
      if {[llength $starts] != 1 || [llength $launch] != 1 || ![get_property $starts is_register_clock]} {
        lappend launched "bit $bit from [lmap pin $starts {get_full_name $pin}]"
        continue
      }
      lassign [clock_arrival $starts $launch] launch_early launch_late
      lassign [clock_arrival $clock_pin $capture] capture_early capture_late
      set data {}
      foreach row [arrivals $data_pin] {
        lassign $row clock edge transition side on_clock time
        if {$clock eq $launch && $edge eq "rise" && !$on_clock} {
          dict lappend data $side $time
        }
      }
      if {![dict exists $data min] || ![dict exists $data max]} {
        error "[get_full_name $data_pin] has no early and late arrival from $launch"
      }
      set data_early [tcl::mathfunc::min {*}[dict get $data min]]
      set data_late [tcl::mathfunc::max {*}[dict get $data max]]

      # The bound covers the first stage's setup time, as set_max_delay does.
      set ends [find_timing_paths -from $starts -to $data_pin -path_delay max]
      if {[llength $ends] != 1} {
        error "no setup check at [get_full_name $data_pin]"
      }
      set setup [sta::time_sta_ui [[lindex $ends 0] margin]]
      foreach point [lrange [[lindex $ends 0] points] 1 end-1] {
        set cell [get_cells -of_objects [$point pin]]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          lappend launched "bit $bit through [get_full_name $cell]"
        }
      }
      set delay [expr {$data_late - $launch_late + $setup}]

      # Arrival against the capture edge at that first stage, late data against the early clock and
      # early data against the late one
      set early [expr {$data_early - $capture_late}]
      set late [expr {$data_late - $capture_early}]
      note [format "  %3d %-40s %9.3f %9.3f %9.3f %9.3f" $bit [get_full_name [get_cells -of_objects $starts]] \
        $delay $setup $early $late]
      if {$worst_delay eq "" || $delay > [lindex $worst_delay 0]} {
        set worst_delay [list $delay $bit]
      }
      if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early $bit]
      }
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $bit]
      }
    }
    set count [dict size $bits]
    result "$bus bits" [expr {![llength $launched]}] "$count bits from $launch to $capture, each from one register\
      through buffers alone[expr {[llength $launched] ? ", except [join [lsort -unique $launched] {; }]" : ""}]"
    if {$worst_delay eq ""} {
      continue
    }
    result "$bus delay" [expr {[lindex $worst_delay 0] <= $delay_limit}] \
      [format "%.3f ns at bit %d, limit %.1f ns" {*}$worst_delay $delay_limit]
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    result "$bus spread" [expr {$spread <= $spread_limit}] \
      [format "%.3f ns, bit %d early to bit %d late, limit %.1f ns" $spread [lindex $earliest 1] [lindex $latest 1] $spread_limit]
    note ""
  }
} error]} {
  puts "ERROR  can't be checked: $error"
  exit 2
}
finish
