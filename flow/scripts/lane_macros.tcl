# SRAM row along the south edge: elastic buffer west, template, history east

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

proc sram_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 904 "Expected one instance of $master, found [llength $found]."
  }
  return [lindex $found 0]
}
set row {}
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend row [sram_of $block $master]
}

# A 40 um halo's width from the core's west edge and 40 um apart, so that neighbouring halos merge
# into one channel free of cells; the history SRAM ends short of the east edge.
set halo [expr {40 * $micron}]
set x {}
set left [expr {[$core xMin] + $halo}]
foreach inst $row {
  lappend x $left
  set left [expr {$left + [[$inst getMaster] getWidth] + $halo}]
}
if {$left - $halo > [$core xMax]} {
  utl::error FLW 905 "The SRAM row is [expr {($left - $halo - [$core xMin]) / double($micron)}] um long, over the core's width."
}
# Mirrored about x, so that the pins on their lower edge face north into the logic, with 40 um halos
foreach inst $row left $x {
  set left [expr {$left - $left % (5 * $micron / 1000)}]
  place_macro -macro_name [$inst getName] -location [list [expr {$left / double($micron)}] [expr {[$core yMin] / double($micron)}]] \
    -orientation MX -exact
  odb::dbBox_create $inst $halo $halo $halo $halo
}
