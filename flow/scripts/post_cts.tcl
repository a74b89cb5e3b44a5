# After the tree: port budgets follow the measured clock arrival, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
repair_timing_helper
detailed_placement
