# Top ttp_top of the six-lag derivative, with its four partitions

export DESIGN_NAME = ttp_top
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES = build/lags6/top/synth/ttp_top.v
export SDC_FILE = build/lags6/top/flow.sdc

# The partition's abstract with its inputs' gate areas on every layer (flow/flow.mk)
export ADDITIONAL_LEFS = build/lags6/top/ttp_lane_routing.lef
export ADDITIONAL_GDS = build/lags6/lane/final/ttp_lane.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/lags6/lane/views/ttp_lane_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/lags6/lane/views/ttp_lane_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib build/lags6/lane/views/ttp_lane_typ.lib
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Estimates take layer values fitted to sign-off's extraction, scaled at each corner as it scales them.
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl
# The final database and the router's own extraction take the technology LEF's resistance.
export PRE_FINAL_REPORT_TCL = flow/scripts/final_rc.tcl

# Floorplan. The height is the four derivative partitions with 20 um between them and at the edges, in
# whole rows of 3.78 um. The width is 20 um of margin, the partition, a 20 um channel and the column of the
# top's logic. The column keeps the four-lag top's 440 um: it is 348 um taller, so its cells alone would
# give it about 390 um at 41%, but every vertical net that joins two partitions is longer by as much, and
# the four-lag column already needed placement's routability target at its middle. size_core.py writes
# that die and core into the size file and reports how full the column is.
export FLOORPLAN_PARTITIONS = 4
export FLOORPLAN_GAP = 20
export FLOORPLAN_UTILIZATION = 0.41
export FLOORPLAN_COLUMN = 440
export FLOORPLAN_MARGIN = 0.103
include build/lags6/top/size.mk
export MAKE_TRACKS = flow/scripts/tracks.tcl
export FASTROUTE_TCL = flow/scripts/top_fastroute.tcl
export POST_FLOORPLAN_TCL = flow/scripts/floorplan.tcl
export ROOT_CLOCK_GATES = u_fit_clock_gate.u_cell
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = flow/scripts/top_rows.tcl
export ROW_HALO_X = 2
export ROW_HALO_Y = 20
export POST_TAPCELL_TCL = flow/scripts/root_gates.tcl
export PDN_TCL = flow/scripts/top_pdn.tcl

# Placement
export SCAN_CHAINS = 12 core_clk 13 core_clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/scripts/top_pins.tcl
# The pins keep the places that the flow's pin placement gave the derivative's first layout.
export TOP_PIN_PLACES = flow/lags6/top/pin_places.tcl
export PLACE_DENSITY = 0.50
# Placement makes room for wires until the routes' demand is 80% of the tracks at the tightest: at its
# default of 100% the middle of the column, where the step logic meets all four partitions, overflowed.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export POST_DETAIL_PLACE_TCL = flow/scripts/write_def.tcl
# Spare cells as in the partition, over the column alone: the margin beside the partitions holds only the
# lane pins' buffers and diodes.
export SPARE_ISLAND = sg13g2_dfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_inv_1 2 sg13g2_nand2_1 2 \
  sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1 sg13g2_tielo 3
# The steering word's islands sit at the registers that drive its outputs.
export SPARE_UNITS = regs=u_regs.* loop=u_loop.* remote=u_remote.* steer=port:steer_word*
# Three lines up the column, 290 um apart along each, leave only its north corners beyond the reach. The
# derivative's column is 348 um taller, where 32 islands left its north-east corner 279 um from the
# nearest: room for up to 40.
export SPARE_LATTICE = 290 3
export SPARE_REACH_UM = 180
export SPARE_ISLANDS_MAX = 40

# Clock tree. Built as in the partition.
export CTS_ARGS = -sink_clustering_size 8 -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8} \
  $(CTS_TOOL_ARGS)
# Repair margins cover how much kinder the global-route estimate, on which repair last decides, reads
# than sign-off's final figures (run corr-01): up to 69 ps over endpoints that it put under 1 ns of
# setup slack, and up to 61 ps over those under 0.2 ns of hold slack at the fast corner.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
# The tree builder pads the gates of the register port and the remote stream's queue to the other sinks'
# latency, and with the padding moved behind them their registers came up to 0.6 ns after the rest (skew
# 0.725 ns, member-05). Each chain behind these gates is trimmed while that brings their registers nearer
# the mean.
export TRIMMED_CLOCK_GATES = u_access_gate.u_cell u_settings_gate.u_cell u_queue_gate.u_cell u_step_gate.u_cell
export TRIMMED_CLOCK = core_clk

# Global routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_antennas.tcl

# Detailed routing and fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
