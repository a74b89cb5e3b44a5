# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through clock gates and buffers
proc ::scan_clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [::scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc ::scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Flops by clock root, and the synchronizers' first stages
set flops {}
set root {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [::scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 910 "No clock port found behind [$inst getName]."
  }
  dict lappend flops $clock $inst
  dict set root $inst $clock
}
set first_stage {}
foreach inst [dict keys $root] {
  set data [[$inst findITerm D] getNet]
  set driver [expr {$data eq "NULL" ? "" : [::scan_driver $data]}]
  set source [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {[string match {*meta$*} [$inst getName]]
      || ($source ne "" && [dict exists $root $source] && [dict get $root $source] ne [dict get $root $inst])} {
    dict set first_stage $inst 1
  }
}

# Registers without a reset: RESET_B held by a tie cell or left open. Such a register holds an unknown
# value after reset, so it never ends a chain, where scan_out would show it.
proc ::scan_has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set driver [::scan_driver [$pin getNet]]
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {$driver ne "" || [llength [[$pin getNet] getBTerms]] > 0}]
}

# Chains by clock: SCAN_CHAINS pairs each chain's scan_in and scan_out bit with its clock port.
set chains {}
foreach {bit clock} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $bit
}
if {[lsort [dict keys $chains]] ne [lsort [dict keys $flops]]} {
  utl::error FLW 911 "Chains are asked for [lsort [dict keys $chains]], flops are clocked by [lsort [dict keys $flops]]."
}

# A clock with several chains has its flops split from south to north. Each chain snakes through bands
# of its flops and comes back to the east edge, where its ports are.
set band_height [expr {20 * $micron}]
dict for {clock bits} $chains {
  set by_height [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {
    list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }]]
  set count [llength $bits]
  set total [llength $by_height]
  for {set index 0} {$index < $count} {incr index} {
    set bit [lindex $bits $index]
    set members [lrange $by_height [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

    # Bands of about 20 um, an even number of them, so the chain comes back east
    set low [lindex $members 0 1]
    set high [lindex $members end 1]
    set bands [expr {max(2, int(ceil(($high - $low + 1) / $band_height)))}]
    incr bands [expr {$bands % 2}]
    set step [expr {($high - $low + 1) / double($bands)}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
      set in_band [lsearch -all -inline -exact -index 3 [lmap member $members {
        concat $member [expr {min($bands - 1, int(([lindex $member 1] - $low) / $step))}]
      }] $band]
      set westward [expr {$band % 2 == 0 ? "-decreasing" : "-increasing"}]
      foreach member [lsort -integer $westward -index 2 $in_band] {
        lappend order [lindex $member 0]
      }
    }

    # A chain ends on a register with reset that is not a synchronizer's first stage: a first stage must
    # feed its second stage alone, and an unreset register would make scan_out unknown after reset. The
    # nearest such register before the end takes the end.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0 && ([dict exists $first_stage [lindex $order $last]]
        || ![::scan_has_reset [lindex $order $last]])} {incr last -1} {}
    if {$last < 0} {
      utl::error FLW 912 "Chain $bit holds no register with reset other than synchronizer first stages."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Stitch: scan_in, Q to SCD along the chain, scan_out through a buffer
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 913 "Ports scan_in\[$bit\] and scan_out\[$bit\] are needed for chain $bit."
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $net
      set net [::scan_net_of $block [$inst findITerm Q] "scan_chain${bit}_[llength [$block getNets]]"]
    }
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$bit\]"]
      $scan_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out${bit}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    set end [lindex $order end]
    $buffer setLocation {*}[$end getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 914 "Chain $bit on $clock: [llength $order] flops, from [[lindex $order 0] getName] to [$end getName]."
  }
}

# Spare islands go in after the chains are stitched, so that the stitching never sees them.
source [file join [file dirname [info script]] spares.tcl]
