# Root clock gates beside the core clock pin

# The gates named in ROOT_CLOCK_GATES go just inside the core on the row piece nearest the pin, so that
# the gated branch starts where the clock enters. This runs once the rows are cut, since a row that holds
# a cell stays whole.

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
set x [expr {[$core xMax] - 20 * $micron}]

set nearest {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $x && $x <= [$box xMax]} {
    lappend nearest [list [expr {abs([$box yMin] - $pin_y)}] $row]
  }
}
set row [lindex [lsort -integer -index 0 $nearest] 0 1]
set site [[$row getSite] getWidth]
set x [expr {$x - ($x - [lindex [$row getOrigin] 0]) % $site}]
set y [lindex [$row getOrigin] 1]
foreach name $::env(ROOT_CLOCK_GATES) {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 906 "No root clock gate $name."
  }
  place_inst -name $name -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -orientation [$row getOrient] -status FIXED
  utl::info FLW 903 "Root clock gate $name placed at [expr {$x / double($micron)}] [expr {$y / double($micron)}]."
  set x [expr {$x - 8 * $site}]
}
