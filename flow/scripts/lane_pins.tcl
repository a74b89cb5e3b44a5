# Lane pins on the west edge, beside the capture registers and the elastic buffer; the rest on the east edge
# Where LANE_PIN_PLACES names a file of places, every pin keeps its place from there.
if {[info exists ::env(LANE_PIN_PLACES)] && $::env(LANE_PIN_PLACES) ne ""} {
  source $::env(LANE_PIN_PLACES)
  return
}
set west {}
set east {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match lane_* $name]} {
    lappend west $name
  } elseif {$name ne "core_clk"} {
    lappend east $name
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
