# Global routing of the top: signals on Metal2 to Metal5. Its logic stands in one tall column that
# every partition talks to, so vertical tracks bind, and Metal2 keeps half of its tracks for routes
# rather than the partition's third.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The channel east of the partitions holds no cells, and so no pins to reach: its vertical layers keep
# nearly all their tracks for the wires from the partitions' east pins.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set west [expr {$::env(FLOORPLAN_GAP) + [[[ord::get_db] findMaster ttp_lane] getWidth] / $micron}]
set channel [list $west 0 [expr {$west + $::env(FLOORPLAN_GAP)}] [expr {[[$block getDieArea] yMax] / $micron}]]
set_global_routing_region_adjustment $channel -layer Metal2 -adjustment 0.1
set_global_routing_region_adjustment $channel -layer Metal4 -adjustment 0.1
