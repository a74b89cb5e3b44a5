# Partitions stacked along the west edge, u_lane0 at the north

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set margin [expr {20 * $micron}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ttp_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
if {[lsort [lmap lane $lanes {lindex $lane 0}]] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  utl::error FLW 907 "Expected partitions u_lane0 to u_lane3, found [lmap lane $lanes {lindex $lane 0}]."
}

# 20 um channels between them and 20 um margins at the die edge, upright so that the lane pins face west
set top [expr {[$die yMax] - $margin}]
foreach lane [lsort -index 0 $lanes] {
  set inst [lindex $lane 1]
  set bottom [expr {$top - [[$inst getMaster] getHeight]}]
  set x [expr {[$die xMin] + $margin}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($micron)}] [expr {$bottom / double($micron)}]] \
    -orientation R0 -exact
  set top [expr {$bottom - $margin}]
}
if {$top + $margin < [$die yMin] + $margin} {
  utl::error FLW 908 "The partitions do not fit the die's height."
}
