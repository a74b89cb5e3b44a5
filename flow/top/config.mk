# Top ttp_top with the four placed partitions, through detailed placement

export DESIGN_NAME = ttp_top
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES = build/top/synth/ttp_top.v
export SDC_FILE = build/top/flow.sdc

export ADDITIONAL_LEFS = build/lane/views/ttp_lane.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/lane/views/ttp_lane_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/lane/views/ttp_lane_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib build/lane/views/ttp_lane_typ.lib

# Floorplan. The width is 20 um of margin, a 2,040 um partition, a 20 um channel and the 300 um column
# of the top's logic. The height is four 638.82 um partitions with 20 um between them and at the edges,
# rounded up to whole rows of 3.78 um.
export DIE_AREA = 0 0 2380.00 2657.34
export CORE_AREA = 4.80 3.78 2375.20 2653.56
export MAKE_TRACKS = flow/scripts/tracks.tcl
export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/scripts/floorplan.tcl
export ROOT_CLOCK_GATES = u_fit_clock_gate.u_cell
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = flow/scripts/rows.tcl
export ROW_HALO_X = 2
export ROW_HALO_Y = 20
export POST_TAPCELL_TCL = flow/scripts/root_gates.tcl
export PDN_TCL = flow/scripts/top_pdn.tcl

# Placement
export SCAN_CHAINS = 12 core_clk 13 core_clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/scripts/top_pins.tcl
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = flow/scripts/write_def.tcl

# Clock tree and routing, for the stages after placement
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
