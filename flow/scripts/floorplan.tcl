# Floorplan of either level: scan flops and the core clock pin

source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

# The core clock enters at the middle of the east edge.
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]
place_pin -pin_name core_clk -layer Metal3 -location [list [expr {[$die xMax] / double($micron)}] $middle] \
  -force_to_die_boundary
