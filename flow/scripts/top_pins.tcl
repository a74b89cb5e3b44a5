# Each lane's pins on the west edge beside its partition; the rest on the east edge. Where TOP_PIN_PLACES
# names a file of places, every pin keeps its place from there, and the placer has nothing left to move.
if {[info exists ::env(TOP_PIN_PLACES)] && $::env(TOP_PIN_PLACES) ne ""} {
  source $::env(TOP_PIN_PLACES)
  return
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set east {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![regexp {^lane_(?:clk|rst_n|data)(\d)} $name -> lane]} {
    if {$name ne "core_clk"} {
      lappend east $name
    }
    continue
  }
  dict lappend west $lane $name
}
dict for {lane names} $west {
  set box [[$block findInst u_lane$lane] getBBox]
  set_io_pin_constraint -pin_names $names \
    -region left:[expr {[$box yMin] / double($micron) + 10}]-[expr {[$box yMax] / double($micron) - 10}]
}
set_io_pin_constraint -pin_names $east -region right:*
