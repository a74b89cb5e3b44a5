# Floorplan of either level: scan flops, the core clock pin and the root clock gates beside it

source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

# The core clock enters at the middle of the east edge.
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]
place_pin -pin_name core_clk -layer Metal3 -location [list [expr {[$die xMax] / double($micron)}] $middle] \
  -force_to_die_boundary

# Root clock gates, named in ROOT_CLOCK_GATES, just inside the core beside the pin, so that the gated
# branch starts where the clock enters.
set row [lindex [lsort -real -index 0 [lmap row [$block getRows] {
  list [expr {abs([lindex [$row getOrigin] 1] / double($micron) - $middle)}] $row
}]] 0 1]
set site [[$row getSite] getWidth]
set x [expr {[$core xMax] - 20 * $micron}]
set x [expr {$x - ($x - [lindex [$row getOrigin] 0]) % $site}]
set y [lindex [$row getOrigin] 1]
foreach name $::env(ROOT_CLOCK_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 906 "No root clock gate $name."
  }
  place_inst -name $name -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -orientation [$row getOrient] -status FIXED
  utl::info FLW 903 "Root clock gate $name placed at [expr {$x / double($micron)}] [expr {$y / double($micron)}]."
  set x [expr {$x - 8 * $site}]
}
