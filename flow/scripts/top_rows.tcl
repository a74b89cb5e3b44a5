# Rows of the top: cut round the partitions, and none in the channel east of the stack

source [file join [file dirname [info script]] rows.tcl]

# The rows stop only 2 um beside the partitions, so that the west margin holds the lane ports' buffers.
# The 20 um channel between the stack and the column stays free of cells by a blockage: the partitions'
# east pins enter there and their wires turn north and south along it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east [expr {max($east, [[$inst getBBox] xMax])}]
  }
}
set west [expr {$east / double($micron)}]
create_blockage -region [list $west [expr {[$core yMin] / double($micron)}] [expr {$west + $::env(FLOORPLAN_GAP)}] \
  [expr {[$core yMax] / double($micron)}]]
