# After the tree: port budgets follow the measured clock arrival, so the constraints are read again
# before timing repair.

# Leaf buffers of the free-running branches
# The tree builder gives the free-running branches 8x and 16x buffers at leaves of a few registers that lie
# close together. These switch in every cycle while the block is idle, so a leaf whose loads are all
# register clock pins within 120 um takes the 4x buffer, which still meets the clock slew aim and costs
# about half as much (power-04).
proc ::free_leaves {net} {
  set leaves {}
  set buffers 0
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      incr buffers
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lassign [::free_leaves [$output getNet]] below only_registers
          set leaves [concat $leaves $below]
          if {$only_registers} {
            lappend leaves [$iterm getInst]
          }
        }
      }
    } elseif {![$master isSequential]} {
      set registers 0
    }
  }
  return [list $leaves [expr {$registers && !$buffers}]]
}

set block [ord::get_db_block]
set resized 0
foreach port [$block getBTerms] {
  if {[$port getName] ni {core_clk lane_clk} || [$port getNet] eq "NULL"} {
    continue
  }
  foreach leaf [lindex [::free_leaves [$port getNet]] 0] {
    if {[[$leaf getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
      continue
    }
    set box [[[$leaf findITerm X] getNet] getTermBBox]
    if {[$box dx] + [$box dy] < 120 * [$block getDbUnitsPerMicron]} {
      replace_cell [get_cells [$leaf getName]] sg13g2_buf_4
      incr resized
    }
  }
}
utl::info FLW 917 "$resized leaf buffers of the free-running branches take the 4x buffer."

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock lead
# An SRAM's read takes most of the 6.25 ns period, so each macro's clock pin must come well ahead of the
# registers that take its outputs. The tree builder balances the macros with every other sink, so here
# the macro's clock pin, or the clock gate in front of it, is moved up the tree by a buffer or a pair of
# inverters at a time until it leads its read registers' mean clock arrival by SRAM_CLOCK_LEAD_NS, or
# comes nearest to that. A tree cell left without loads goes.
proc ::clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc ::read_registers_arrival {macro port} {
  set times {}
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL" || ![string match ${port}_DOUT* [[$pin getMTerm] getName]]} {
      continue
    }
    foreach sink [[$pin getNet] getITerms] {
      set inst [$sink getInst]
      if {$inst ne $macro && [[$inst getMaster] isSequential] && [[$sink getMTerm] getName] eq "D"} {
        lappend times [::clock_arrival [$inst getName]/CLK]
      }
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The net one buffer, or two inverters, above a tree net, or none at the root
proc ::net_above {net} {
  set inverted 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      return NULL
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {[string match sg13g2_inv_* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      return $net
    }
  }
}

proc ::drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# Each port's clock pin (A_CLK, B_CLK) against the registers on that port's outputs
set macros {}
foreach inst [$block getInsts] {
  if {[info exists ::env(SRAM_CLOCK_LEAD_NS)] && [[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  foreach clock [$macro getITerms] {
    if {![regexp {^([A-Z])_CLK$} [[$clock getMTerm] getName] -> port] || [$clock getNet] eq "NULL"} {
      continue
    }
    set registers [::read_registers_arrival $macro $port]
    if {$registers eq {}} {
      continue
    }
    set pin [$macro getName]/${port}_CLK
    set mover $clock
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm GATE] ne "NULL"} {
      set mover [[$driver getInst] findITerm CLK]
    }
    set before [::clock_arrival $pin]
    set target [expr {$registers - $::env(SRAM_CLOCK_LEAD_NS)}]
    set steps 0
    while {[::clock_arrival $pin] > $target} {
      set was [::clock_arrival $pin]
      set old [$mover getNet]
      set above [::net_above $old]
      if {$above eq "NULL"} {
        break
      }
      $mover disconnect
      $mover connect $above
      estimate_parasitics -placement
      # A step that overshoots the target by more than it was short goes back, since every ns of lead
      # adds to the skew over all levels.
      if {$target - [::clock_arrival $pin] > $was - $target} {
        $mover disconnect
        $mover connect $old
        estimate_parasitics -placement
        break
      }
      ::drop_unloaded $old
      incr steps
    }
    utl::info FLW 919 [format "%s: clock %.3f ns, now %.3f ns after %d steps up, read registers at %.3f ns" \
      $pin $before [::clock_arrival $pin] $steps $registers]
  }
}

# Gates at the root of their branches
# The tree builder balances each clock gate with the rest of the tree, and a gate whose own branch is
# short gets its delay from a chain of buffers in front of it, on the free-running side, where the chain
# switches in every cycle. Each such chain moves behind its gate, so that it runs only while the gate is
# open and the gate stands at the root of its branch. The delay to the registers stays. Gates in front
# of an SRAM's clock pin keep their place, which sets the macro's lead above.
proc ::padding_above {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

set hoisted 0
set chained 0
set unpadded {}
set moved {}
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set branch [[$gate findITerm GCLK] getNet]
  if {$branch eq "NULL" || [llength [set chain [::padding_above $gate]]] == 0} {
    continue
  }
  set macro 0
  foreach sink [$branch getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  if {$macro} {
    continue
  }
  set nearest [lindex $chain 0]
  set farthest [lindex $chain end]
  set into [[$nearest findITerm X] getNet]
  set root [[$farthest findITerm A] getNet]

  # A gate named in UNPADDED_CLOCK_GATES has the longest branch of the tree behind it, so its chain goes.
  if {[info exists ::env(UNPADDED_CLOCK_GATES)] && [lsearch -exact $::env(UNPADDED_CLOCK_GATES) [$gate getName]] >= 0} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $root
    lappend unpadded {*}$chain
    utl::info FLW 921 "[$gate getName]: the [llength $chain] buffers in front of it removed."
    continue
  }

  set behind [odb::dbNet_create $block "clknet_behind_$hoisted"]
  $behind setSigType CLOCK
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $root
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $behind
  [$farthest findITerm A] disconnect
  [$farthest findITerm A] connect $behind
  [$nearest findITerm X] disconnect
  [$nearest findITerm X] connect $branch
  odb::dbNet_destroy $into
  dict set moved [$gate getName] [list $chain $branch]
  incr hoisted
  incr chained [llength $chain]
}
foreach buffer $unpadded {
  set net [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
utl::info FLW 920 "$hoisted clock gates moved ahead of the $chained buffers in front of them."
estimate_parasitics -placement

# Gated branches left late
# The tree builder balances a gate's clock pin with the other sinks, and the gate's own branch then adds
# to that, so the registers behind a padded gate can come well after the rest (0.6 ns behind the
# derivative top's queue gate, member-05). For a gate named in TRIMMED_CLOCK_GATES, the chain moved behind
# it loses a buffer at a time, the one next to the gate, while that brings its registers' mean clock
# arrival nearer the mean of every register of TRIMMED_CLOCK.
proc ::registers_below {net} {
  set pins {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set pins [concat $pins [::registers_below [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]]]
    } elseif {[[$inst getMaster] isSequential] && [[$sink getMTerm] getName] eq "CLK"} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

proc ::mean_arrival {pins} {
  set times [lmap pin $pins {::clock_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

if {[info exists ::env(TRIMMED_CLOCK_GATES)]} {
  set clock [get_clocks $::env(TRIMMED_CLOCK)]
  set everyone [lmap pin [all_registers -rise_clock $clock -clock_pins] {
    set master [[$block findInst [get_full_name [get_property $pin instance]]] getMaster]
    expr {[$master isBlock] || [string match *lgcp* [$master getName]] ? [continue] : [get_full_name $pin]}
  }]
  set all_mean [::mean_arrival $everyone]
  foreach name $::env(TRIMMED_CLOCK_GATES) {
    if {![dict exists $moved $name]} {
      utl::info FLW 923 "$name: no chain behind it to trim."
      continue
    }
    lassign [dict get $moved $name] chain branch
    set registers [::registers_below $branch]
    set before [::mean_arrival $registers]
    set trimmed 0
    set gclk [[$block findInst $name] findITerm GCLK]
    while {[llength $chain]} {
      set first [lindex $chain end]
      set behind [$gclk getNet]
      set below [[$first findITerm X] getNet]
      set late [expr {[::mean_arrival $registers] - $all_mean}]
      if {$late <= 0} {
        break
      }
      [$first findITerm X] disconnect
      $gclk disconnect
      $gclk connect $below
      estimate_parasitics -placement
      # A step that leaves the registers further from the mean than before goes back.
      if {abs([::mean_arrival $registers] - $all_mean) > $late} {
        $gclk disconnect
        $gclk connect $behind
        [$first findITerm X] connect $below
        estimate_parasitics -placement
        break
      }
      odb::dbInst_destroy $first
      odb::dbNet_destroy $behind
      set chain [lrange $chain 0 end-1]
      incr trimmed
    }
    utl::info FLW 922 [format "%s: registers at %.3f ns, now %.3f ns after %d buffers trimmed, all at %.3f ns" \
      $name $before [::mean_arrival $registers] $trimmed $all_mean]
  }
}

repair_timing_helper

# Area recovery
# At 6.25 ns, repair and the tree leave the partition over its planned utilization. Cells on paths with
# more than the repair margin of slack are taken down in size again (RECOVER_AREA_PERCENT of them).
if {[info exists ::env(RECOVER_AREA_PERCENT)]} {
  repair_timing -recover_power $::env(RECOVER_AREA_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
