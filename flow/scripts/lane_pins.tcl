# Lane pins on the west edge, beside the capture registers and the elastic buffer; the rest on the east edge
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
