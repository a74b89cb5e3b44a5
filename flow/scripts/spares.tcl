# Spare cell islands: one beside each unit of SPARE_UNITS, a lattice over the rows, and more wherever a row
# location is still out of reach

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  break
}

# Island contents
# The spares' inputs are held by the tie cells of the list. A tie drives 8 pins at most, the libraries'
# fanout limit.
set tie_fanout 8
set island_rows 2
set cells {}
set tie_master ""
set tie_count 0
set input_pins 0
foreach {name count} $::env(SPARE_ISLAND) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 920 "SPARE_ISLAND names $name, which no library holds."
  }
  if {[string match sg13g2_tie* $name]} {
    if {$tie_master ne ""} {
      utl::error FLW 921 "SPARE_ISLAND names two tie cells."
    }
    set tie_master $master
    set tie_count $count
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr input_pins $count
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells $master
  }
}
if {$tie_master eq "" || $input_pins > $tie_count * $tie_fanout} {
  utl::error FLW 922 "An island's $input_pins spare inputs need [expr {($input_pins + $tie_fanout - 1) / $tie_fanout}] tie cells, SPARE_ISLAND gives $tie_count."
}
for {set index 0} {$index < $tie_count} {incr index} {
  lappend cells $tie_master
}

# Cells abutted in rows of about equal length, widest first
set rows_of_island [lrepeat $island_rows {}]
set lengths [lrepeat $island_rows 0]
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $cells] {
  set shortest 0
  for {set index 1} {$index < $island_rows} {incr index} {
    if {[lindex $lengths $index] < [lindex $lengths $shortest]} {
      set shortest $index
    }
  }
  lset rows_of_island $shortest end+1 $master
  lset lengths $shortest [expr {[lindex $lengths $shortest] + [$master getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$lengths]
set island_width [expr {($island_width + $site_width - 1) / $site_width * $site_width}]
set island_height [expr {$island_rows * $row_height}]

# Row pieces that may hold an island, by height: blockages cut the rows, and pieces shorter than 50 um are
# left out, which drops the top's margin beside the partitions, where only the buffers and diodes of the
# lane pins go.
set shortest_piece [expr {50 * $micron}]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$bottom >= [$box yMax] || $top <= [$box yMin]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span low high
      if {$right <= $low || $left >= $high} {
        lappend cut $span
        continue
      }
      if {$left > $low} {
        lappend cut [list $low $left]
      }
      if {$right < $high} {
        lappend cut [list $right $high]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span low high
    set origin [lindex [$row getOrigin] 0]
    set low [expr {$origin + ($low - $origin + $site_width - 1) / $site_width * $site_width}]
    if {$high - $low >= $shortest_piece} {
      dict lappend pieces [$box yMin] [list $low $high [$row getOrient]]
    }
  }
}
if {![dict size $pieces]} {
  utl::error FLW 923 "No row piece of 50 um or more for spare islands."
}
set heights [lsort -integer [dict keys $pieces]]

# Cells that are already held in place, and the regions, whose edges no island may straddle
set held {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc ::spare_overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc ::spare_within {inner outer margin} {
  expr {[lindex $inner 0] >= [lindex $outer 0] + $margin && [lindex $inner 2] <= [lindex $outer 2] - $margin
    && [lindex $inner 1] >= [lindex $outer 1] + $margin && [lindex $inner 3] <= [lindex $outer 3] - $margin}
}

# An island with its lower left corner at x on the row at height y: both rows must hold it whole, and it
# must keep clear of held cells, other islands and region edges.
proc ::spare_fits {x y} {
  upvar #0 spare_state state
  set box [list $x $y [expr {$x + $state(width)}] [expr {$y + $state(height)}]]
  set index [lsearch -exact -integer -sorted $state(heights) $y]
  if {$index < 0} {
    return 0
  }
  for {set row 0} {$row < $state(rows)} {incr row} {
    set height [lindex $state(heights) [expr {$index + $row}]]
    if {$height eq "" || $height != $y + $row * $state(row_height)} {
      return 0
    }
    set inside 0
    foreach piece [dict get $state(pieces) $height] {
      if {$x >= [lindex $piece 0] && $x + $state(width) <= [lindex $piece 1]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  foreach other [concat $state(held) $state(islands)] {
    if {[::spare_overlaps $box $other]} {
      return 0
    }
  }
  foreach fence $state(fences) {
    if {[::spare_overlaps $box $fence] && ![::spare_within $box $fence $state(margin)]} {
      return 0
    }
  }
  return 1
}

# The legal island nearest a point (x plus y between the island's centre and the point)
proc ::spare_nearest {x y} {
  upvar #0 spare_state state
  for {set reach [expr {100 * $state(micron)}]} {$reach <= 1000 * $state(micron)} {set reach [expr {$reach * 2}]} {
    set candidates {}
    foreach height $state(heights) {
      set dy [expr {abs($height + $state(height) / 2 - $y)}]
      if {$dy > $reach} {
        continue
      }
      foreach piece [dict get $state(pieces) $height] {
        lassign $piece low high
        set want [expr {$x - $state(width) / 2}]
        set want [expr {min(max($want, $low), $high - $state(width))}]
        set want [expr {$low + ($want - $low) / $state(site) * $state(site)}]
        for {set step 0} {$step * $state(site) <= $reach - $dy} {incr step} {
          foreach left [list [expr {$want - $step * $state(site)}] [expr {$want + $step * $state(site)}]] {
            if {$left < $low || $left + $state(width) > $high} {
              continue
            }
            lappend candidates [list [expr {abs($left + $state(width) / 2 - $x) + $dy}] $left $height]
          }
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance left height
      if {[::spare_fits $left $height]} {
        return [list $left $height]
      }
    }
  }
  return {}
}

array unset ::spare_state
array set ::spare_state [list width $island_width height $island_height rows $island_rows row_height $row_height \
  heights $heights pieces $pieces held $held fences $fences islands {} micron $micron site $site_width \
  margin [expr {2 * $row_height}]]
set islands {}

proc ::spare_add {label x y} {
  upvar #0 spare_state state
  set spot [::spare_nearest $x $y]
  if {![llength $spot]} {
    utl::error FLW 924 "No room for spare island $label near [expr {$x / $state(micron)}] [expr {$y / $state(micron)}] um."
  }
  lassign $spot left bottom
  lappend state(islands) [list $left $bottom [expr {$left + $state(width)}] [expr {$bottom + $state(height)}]]
  return [list $label $left $bottom]
}

# Islands beside the units, at the centre of their cells after the first global placement. A unit is a
# list of name patterns; port:PATTERN stands for the cells that drive the matching ports.
foreach unit $::env(SPARE_UNITS) {
  lassign [split $unit =] label patterns
  set members {}
  foreach pattern [split $patterns ,] {
    if {[string match port:* $pattern]} {
      foreach bterm [$block getBTerms] {
        if {[string match [string range $pattern 5 end] [$bterm getName]] && [$bterm getNet] ne "NULL"} {
          foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
              dict set members [[$iterm getInst] getName] [$iterm getInst]
            }
          }
        }
      }
    } else {
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
          dict set members [$inst getName] $inst
        }
      }
    }
  }
  if {![dict size $members]} {
    utl::error FLW 925 "Spare unit $label matches no cell: $patterns."
  }
  set sum_x 0.0
  set sum_y 0.0
  dict for {name inst} $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [dict size $members]
  lappend islands [::spare_add $label [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set unit_islands [llength $islands]

# Lattice over the rows: SPARE_LATTICE gives the pitch along the rows' longer extent and the number of
# lines across it. The lines run from edge to edge, each shifted by half the pitch from the last.
lassign $::env(SPARE_LATTICE) pitch lines
set pitch [expr {round($pitch * $micron)}]
set x_low Inf
set x_high -Inf
dict for {height row_pieces} $pieces {
  foreach piece $row_pieces {
    set x_low [expr {min($x_low, [lindex $piece 0])}]
    set x_high [expr {max($x_high, [lindex $piece 1])}]
  }
}
set y_low [lindex $heights 0]
set y_high [expr {[lindex $heights end] + $row_height}]
set along_x [expr {$x_high - $x_low >= $y_high - $y_low}]
if {$along_x} {
  lassign [list $x_low $x_high [expr {$island_width / 2}] $y_low $y_high [expr {$island_height / 2}]] \
    along_low along_high along_half across_low across_high across_half
} else {
  lassign [list $y_low $y_high [expr {$island_height / 2}] $x_low $x_high [expr {$island_width / 2}]] \
    along_low along_high along_half across_low across_high across_half
}
set across_span [expr {$across_high - $across_low - 2 * $across_half}]
for {set line 0} {$line < $lines} {incr line} {
  set across [expr {$across_low + $across_half + ($lines > 1 ? $across_span * $line / ($lines - 1) : $across_span / 2)}]
  set along [expr {$along_low + $along_half + ($line % 2) * $pitch / 2}]
  for {set index 0} {$along <= $along_high - $along_half} {incr index} {
    set label [format "grid%02d" [llength $islands]]
    if {$along_x} {
      lappend islands [::spare_add $label $along $across]
    } else {
      lappend islands [::spare_add $label $across $along]
    }
    set along [expr {$along + $pitch}]
  }
}
set lattice_islands [expr {[llength $islands] - $unit_islands}]

# Reach: x plus y from each row location, every 2 um along each piece, to the nearest island's centre.
# An island goes next to the worst location for as long as that is beyond SPARE_REACH_UM.
proc ::spare_worst {} {
  upvar #0 spare_state state
  set centres [lmap island $state(islands) {
    list [expr {([lindex $island 0] + [lindex $island 2]) / 2}] [expr {([lindex $island 1] + [lindex $island 3]) / 2}]
  }]
  set step [expr {2 * $state(micron)}]
  set worst [list -1 0 0]
  dict for {height row_pieces} $state(pieces) {
    set y [expr {$height + $state(row_height) / 2}]
    set near [lmap centre $centres {list [lindex $centre 0] [expr {abs([lindex $centre 1] - $y)}]}]
    foreach piece $row_pieces {
      lassign $piece low high
      for {set x $low} {$x <= $high} {incr x $step} {
        set best Inf
        foreach centre $near {
          set distance [expr {abs($x - [lindex $centre 0]) + [lindex $centre 1]}]
          if {$distance < $best} {
            set best $distance
          }
        }
        if {$best > [lindex $worst 0]} {
          set worst [list $best $x $y]
        }
      }
    }
  }
  return $worst
}

set limit [expr {$::env(SPARE_REACH_UM) * $micron}]
set most $::env(SPARE_ISLANDS_MAX)
while {1} {
  lassign [::spare_worst] worst worst_x worst_y
  if {$worst <= $limit} {
    break
  }
  if {[llength $islands] >= $most} {
    utl::error FLW 926 "A row location at [expr {$worst_x / double($micron)}] [expr {$worst_y / double($micron)}] um is [expr {$worst / double($micron)}] um from the nearest of $most spare islands, over SPARE_REACH_UM."
  }
  set label [format "grid%02d" [llength $islands]]
  lappend islands [::spare_add $label $worst_x $worst_y]
  lassign [lindex $::spare_state(islands) end] left bottom right top
  if {abs(($left + $right) / 2 - $worst_x) + abs(($bottom + $top) / 2 - $worst_y) > $limit} {
    utl::error FLW 927 "No island fits within SPARE_REACH_UM of [expr {$worst_x / double($micron)}] [expr {$worst_y / double($micron)}] um."
  }
}
if {[llength $islands] > $most} {
  utl::error FLW 928 "[llength $islands] spare islands, over SPARE_ISLANDS_MAX ($most)."
}

# Cells, tie nets and supplies
set power [set ground ""]
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" && $power eq ""} {
    set power $net
  } elseif {[$net getSigType] eq "GROUND" && $ground eq ""} {
    set ground $net
  }
}
set created 0
set area 0
foreach island $islands {
  lassign $island label left bottom
  set counts {}
  set placed {}
  set inputs {}
  set ties {}
  for {set row 0} {$row < $island_rows} {incr row} {
    set y [expr {$bottom + $row * $row_height}]
    set orient [lindex [lindex [dict get $pieces $y] 0] 2]
    set x $left
    foreach master [lindex $rows_of_island $row] {
      regsub {^sg13g2_} [$master getName] {} kind
      regsub {_\d+$} $kind {} kind
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master "spare_${label}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
          POWER {$iterm connect $power}
          GROUND {$iterm connect $ground}
          default {
            if {[$iterm isInputSignal]} {
              lappend inputs $iterm
            }
          }
        }
      }
      if {$master eq $tie_master} {
        lappend ties $inst
      }
      lappend placed $inst
      set x [expr {$x + [$master getWidth]}]
      incr created
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }

  # Inputs shared evenly over the ties
  set share [expr {([llength $inputs] + [llength $ties] - 1) / [llength $ties]}]
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block "spare_${label}_tie_$index"]
    [$tie getFirstOutput] connect $net
    foreach iterm [lrange $inputs [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
      $iterm connect $net
    }
    incr index
  }

  # Gates and ties are held once wired. Flops stay free of dont_touch, which stops the tree builder.
  foreach inst $placed {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 929 "Spare island $label at [expr {$left / double($micron)}] [expr {$bottom / double($micron)}] um."
}
lassign [::spare_worst] worst worst_x worst_y
utl::info FLW 930 [format "Spare islands: %d (%d beside units, %d on the lattice, %d added), %d cells, %.1f um2; the farthest row location, at %.1f %.1f um, is %.1f um from an island." \
  [llength $islands] $unit_islands $lattice_islands [expr {[llength $islands] - $unit_islands - $lattice_islands}] \
  $created [expr {$area / $micron / $micron}] [expr {$worst_x / double($micron)}] [expr {$worst_y / double($micron)}] \
  [expr {$worst / double($micron)}]]
