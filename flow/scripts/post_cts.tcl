# After the tree: port budgets follow the measured clock arrival, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
