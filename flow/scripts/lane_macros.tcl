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

# Crossing cluster
# The capture and elastic buffer registers, with both Gray pointers' launch registers and synchronizers,
# are held in one region above the buffer SRAM's clock and address pins. Their clock trees then stay short,
# and each pointer's bits travel equal short ways between their two clocks. The word gate and the fit
# delay line behind it join them: the free-running tree reaches the region anyway, and a gate placed
# apart took a branch of its own across the partition that ran in the idle run (power-05).
set buffer [lindex $row 0]
set box [$buffer getBBox]
set cluster_x [expr {[$box xMin] + $::env(CLUSTER_X_UM) * $micron}]
set cluster_y [expr {[$box yMax] + $halo}]
set region [odb::dbRegion_create $block crossing]
odb::dbBox_create $region $cluster_x $cluster_y \
  [expr {$cluster_x + $::env(CLUSTER_WIDTH_UM) * $micron}] [expr {$cluster_y + $::env(CLUSTER_HEIGHT_UM) * $micron}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region crossing]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_capture\.|u_buffer\.|u_word_gate\.|present_delay\\?\[)} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 916 "Crossing region holds $members cells."
