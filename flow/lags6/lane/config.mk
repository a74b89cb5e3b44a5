# Lane partition ttp_lane of the six-lag derivative

export DESIGN_NAME = ttp_lane
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES = build/lags6/lane/synth/ttp_lane.v
export SDC_FILE = build/lags6/lane/flow.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Estimates take layer values fitted to sign-off's extraction, scaled at each corner as it scales them.
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl
# The final database and the router's own extraction take the technology LEF's resistance.
export PRE_FINAL_REPORT_TCL = flow/scripts/final_rc.tcl

# Floorplan. The SRAM row sets the width as in the four-lag partition: a 40 um halo, 1,904 um of SRAMs
# and two 40 um gaps fit the 2,030 um core. The height followed the derivative's own netlist: its cells
# after the scan swap, grown by what the tree, hold repair, buffering and diodes added to the four-lag
# partition (7.8%, run signoff-06), with the most spare islands and the SRAMs, at 52%, the specification's
# utilization, rounded up to whole rows. That gave 162 rows, which the routed partition of the mended step
# logic fills to 51.5% only, more than a row under 52% (member-02), so the height is held at 161 rows.
export FLOORPLAN_WIDTH = 2040.00
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_MARGIN = 0.078
export FLOORPLAN_ROWS = 161
include build/lags6/lane/size.mk
export MAKE_TRACKS = flow/scripts/tracks.tcl
export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/scripts/lane_floorplan.tcl
export ROOT_CLOCK_GATES = u_core_gate.u_cell
export MACRO_PLACEMENT_TCL = flow/scripts/lane_macros.tcl
export MACRO_PLACE_HALO = 40 40
# The crossing region, from 250 um into the buffer SRAM, covers its clock and address pins (at 316 to
# 387 um) with room for the capture and elastic buffer logic.
export CLUSTER_X_UM = 250
export CLUSTER_WIDTH_UM = 300
export CLUSTER_HEIGHT_UM = 100
export TAPCELL_TCL = flow/scripts/rows.tcl
export ROW_HALO_X = 40
export ROW_HALO_Y = 40
export POST_TAPCELL_TCL = flow/scripts/root_gates.tcl
export PDN_TCL = flow/scripts/lane_pdn.tcl

# Placement
export SCAN_CHAINS = 0 core_clk 1 core_clk 2 lane_clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/scripts/lane_pins.tcl
# The partition's pins keep the places that the flow's pin placement gave the derivative's first layout,
# where the top's wiring meets them.
export LANE_PIN_PLACES = flow/lags6/lane/pin_places.tcl
# The east pins stand 2.5 um apart along the edge, so that the top's wires from them reach its column
# spread out rather than in two bunches.
export PLACE_PINS_ARGS = -min_distance 2.5
export PLACE_DENSITY = 0.60
export PRE_DETAIL_PLACE_TCL = flow/scripts/capture_regs.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/write_def.tcl
# Spare cells for metal-only changes, placed after the scan stitching (flow/scripts/spares.tcl). Each
# island holds what a late fix to decode, an enable, a flag or a select takes: a reset flop, a mux, an
# XOR, two inverters, two NANDs, a NOR, an AOI, an OAI and a 2x buffer, with their inputs on three ties.
export SPARE_ISLAND = sg13g2_dfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_inv_1 2 sg13g2_nand2_1 2 \
  sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1 sg13g2_tielo 3
# One island beside each unit that a change is most likely to touch, at its cells' centre
export SPARE_UNITS = regs=u_regs.* correlator=u_correlator.* peak=u_peak.* history=u_history_update.* \
  crossing=u_capture.*,u_buffer.*
# The derivative's band is 87 um taller than the four-lag partition's, where three lines left a row
# location 192 um from its nearest island: four lines, 320 um apart along each, and room for more
# islands where the reach needs them.
export SPARE_LATTICE = 320 4
export SPARE_REACH_UM = 180
# The size file counts this many islands, and placement stops if the reach needs more.
export SPARE_ISLANDS_MAX = 40

# Clock tree. Leaves drive 8 sinks at most, the libraries' fanout limit. The free-running branches are
# most of the idle power, so the tree is built from cells up to the 8x drive: with the 16x cells
# the tree builder put them at leaves of six to eight registers and on branches to a single gate, where
# each cost about 19 uW at the typical corner whatever it drove. Without a fixed distance between its
# cells the tree crosses the partition on fewer of them. CTS_TOOL_ARGS adds the router's own bounds on
# skew and clock slew.
export CTS_ARGS = -sink_clustering_size 8 -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8} \
  $(CTS_TOOL_ARGS)
# Repair margins cover how much kinder the global-route estimate, on which repair last decides, reads
# than sign-off's final figures. In run corr-01, on release 1.1, it read up to 242 ps kinder on the SRAM
# read buses. With the wire values fitted since then, it read at most 52 ps kinder at the registers of
# the partition with under 0.6 ns left, and at most 263 ps at its output ports, which the top times with
# their own budgets (area-02). Over endpoints under 0.2 ns of hold slack at the fast corner it read up to
# 32 ps kinder (corr-01).
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
# After repair, cells with slack to spare are made smaller again (post_cts.tcl).
export RECOVER_AREA_PERCENT = 100
# The derivative is built at 7.518 ns, where an SRAM read's 5.3 to 5.9 ns leave over a nanosecond, so
# each SRAM's clock pin is only brought up to its read registers' mean arrival (post_cts.tcl) and
# does not lead it. The lead of 0.3 ns that 6.25 ns needed would widen the skew over all levels.
export SRAM_CLOCK_LEAD_NS = 0.0

# Global routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# Detailed routing and fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
