# Antenna diodes beside the partitions' inputs and beside every gate that a partition drives

# The partition's abstract carries the antenna areas of its own wiring, but the kit's deck counts a
# net's whole metal in the merged GDS, so each net across a partition's edge gets a diode at its gates.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc ::diode_beside {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

set diodes {}
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend diodes [::diode_beside $block $diode $net $x $y "antenna_[llength $diodes]"]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          lassign [$gate getLocation] x y
          lappend diodes [::diode_beside $block $diode $net $x $y "antenna_[llength $diodes]"]
        }
      }
    }
  }
}
global_connect
detailed_placement
utl::info FLW 916 "[llength $diodes] antenna diodes beside the partitions' inputs and the gates they drive."
