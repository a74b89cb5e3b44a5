# Six-lag derivative: the lane package with LAGS = 6, its own flow settings and build root, and sign-off
# configurations ending in _lags6. It is built, repaired and signed off at the 133 MHz grade alone, with
# the step and reset paths split with the top as the constraints split them at 7.518 ns.
BUILD_ROOT = build/lags6
FLOW_DIR = flow/lags6
CONFIG_SUFFIX = _lags6
LANE_PACKAGE = rtl/lags6/ttp_lane_pkg.sv
GRADES = 133
LAYOUT_CORE_PERIOD_NS = 7.518
LANE_STEP_BUDGET_NS = 3.268
HANDOFF_GRADE_NOTE = The six-lag derivative (LAGS = 6), signed off at the 133 MHz grade alone (core clock 7.518 ns).
LANE_GATES_PERIODS = 7.518
# CI takes the derivative's lock, design and bench checks; coverage and mutants run in make signoff-lags6.
BENCH_SIGNOFF_CHECKS = lock,design,bench
# The simulators' runs of the derivative keep their file lists and logs apart from the four-lag ones.
BENCH_DIR = build/lags6/bench
LANE_BENCH_DIR = build/lags6/bench-lane
# The partition's rows come from its own netlist, within the outline's bound of 165 rows.
PARTITION_FLOORPLAN_ARGS = --rows-at-most 165
# The spare check's patch cases name the four-lag partition's nets (flow/spares.mk).
SPARES_PATCH_CASES = no
