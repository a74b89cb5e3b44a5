# Setup and hold of ttp_top timed flat, with the two unregistered boundary paths of each partition

if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]

  # Whole design, and by launching and capturing clock
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    set pairs {}
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set launch [$end startpoint_clock]
      set capture [$end target_clk]
      set pair "[expr {$launch in {NULL ""} ? "no clock" : [get_name $launch]}] to\
        [expr {$capture in {NULL ""} ? "no clock" : [get_name $capture]}]"
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $pairs $pair]} {
        dict set pairs $pair {count 0 failing 0 total 0.0 worst {}}
      }
      dict with pairs $pair {
        incr count
        if {$slack < 0} {
          incr failing
          set total [expr {$total + $slack}]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [$end pin]]]
        }
      }
    }
    if {![dict size $pairs]} {
      error "no $check check found"
    }
    note [format "%-5s %-24s %9s %9s %10s  %s" $check clocks endpoints failing "worst ns" "at"]
    set counted 0
    set failing_all 0
    set total_all 0.0
    set worst_all {}
    foreach pair [lsort [dict keys $pairs]] {
      dict with pairs $pair {
        note [format "%-5s %-24s %9d %9d %10.3f  %s" $check $pair $count $failing {*}$worst]
        incr counted $count
        incr failing_all $failing
        set total_all [expr {$total_all + $total}]
        if {$worst_all eq "" || [lindex $worst 0] < [lindex $worst_all 0]} {
          set worst_all $worst
        }
      }
    }
    result "$check slack" [expr {[lindex $worst_all 0] >= 0}] [format "worst %.3f ns at %s, %d of %d endpoints failing,\
      total %.3f ns" {*}$worst_all $failing_all $counted $total_all]
    foreach pair [lsort [dict keys $pairs]] {
      dict with pairs $pair {
        if {$failing} {
          puts [format "      %s: %d endpoints failing, worst %.3f ns at %s" $pair $failing {*}$worst]
        }
      }
    }
  }
  note ""

  # Boundary paths. adv_ready runs from the partition's credit register into the top's step logic, and
  # adv_step from the top's step register into the partition's SRAM read port and read pointer. Neither
  # is registered at the pin, so each level timed only its own budget of them.
  foreach partition $::partitions {
    set step_pin [get_pins $partition/adv_step]
    set ready_pin [get_pins $partition/adv_ready]
    set step_clocks [get_fanin -to $step_pin -startpoints_only -flat]
    set step_registers [get_cells -of_objects $step_clocks]
    foreach pin $step_clocks {
      if {![get_property $pin is_register_clock]} {
        error "$partition/adv_step is driven from [get_full_name $pin], not from a register"
      }
    }
    foreach side {max min} check {setup hold} {
      set groups {}
      foreach end [find_timing_paths -through $ready_pin -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        dict lappend groups "adv_ready into the top" $end
        if {[get_cells -of_objects [$end pin]] in $step_registers} {
          dict lappend groups "adv_ready into the step register" $end
        }
      }
      foreach end [find_timing_paths -from $step_clocks -through $step_pin -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        set sram [string match RM_IHPSG13_* [get_property [get_cells -of_objects [$end pin]] ref_name]]
        dict lappend groups "adv_step into the [expr {$sram ? "SRAM read port" : "read pointer logic"}]" $end
      }
      foreach name {"adv_ready into the step register" "adv_ready into the top" "adv_step into the SRAM read port"
          "adv_step into the read pointer logic"} {
        set ends [expr {[dict exists $groups $name] ? [dict get $groups $name] : {}}]
        set ends [lmap end $ends {expr {[$end is_unconstrained] ? [continue] : $end}}]
        if {![llength $ends]} {
          error "$partition: no $check path for $name"
        }
        set worst [lindex $ends 0]
        foreach end $ends {
          if {[$end slack] < [$worst slack]} {
            set worst $end
          }
        }
        set slack [sta::time_sta_ui [$worst slack]]
        result "$partition $check, $name" [expr {$slack >= 0}] [format "%.3f ns, %s to %s, %d endpoints" $slack \
          [get_full_name [$worst startpoint]] [get_full_name [$worst pin]] [llength $ends]]
        if {$side eq "max" && $name ne "adv_ready into the top"} {
          lappend ::boundary_paths [list $partition [lindex $name 0] [get_cells -of_objects [$worst startpoint]] [$worst pin]]
        }
      }
    }
  }
  note ""
  close $::report

  # Worst paths, and the worst setup path of each boundary path
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
  foreach path $::boundary_paths {
    lassign $path partition pin from to
    report_checks -from $from -through [get_pins $partition/$pin] -to $to -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
  }
  set ::report [open $::env(REPORT) a]
} error]} {
  puts "ERROR  can't be checked: $error"
  exit 2
}
finish
