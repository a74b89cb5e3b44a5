# Synthesis and layout of the lane partition and the top, run from the project's root

include tools/flow.mk

# Builds. The four-lag release builds under build/ with the settings in flow/lane and flow/top. The six-lag
# derivative takes the same RTL with the lane package of rtl/lags6, under build/lags6 with the settings
# of flow/lags6: make VARIANT=lags6 TARGET, or the targets ending in -lags6.
VARIANT ?=
BUILD_ROOT = build
FLOW_DIR = flow
CONFIG_SUFFIX =
ifneq ($(VARIANT),)
include flow/$(VARIANT)/variant.mk
endif

NUM_CORES ?= 8
export NUM_CORES
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
CELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Libraries of each corner, for reports and views that load one corner a session
CELL_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_fast = fast_1p32V_m55C
SRAM_CORNER_typ = typ_1p20V_25C
corner_libs = $(CELL_LIB_$(1)) $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(1)).lib)

# The layout is built from the RTL in rtl/; RTL_DIR=folder takes another folder's.
RTL_DIR ?= rtl
WRAPPERS = $(addprefix $(RTL_DIR)/,ttp_clock_gate.sv ttp_sync.sv ttp_reset_sync.sv \
  ttp_sram_2p256x32.sv ttp_sram_1p256x32.sv ttp_sram_1p256x64.sv)
# LAGS=n overrides the lane's correlator lags for a trial synthesis; the layout takes the RTL's own value.
LAGS ?=
LANE_PACKAGE ?= $(RTL_DIR)/ttp_lane_pkg.sv
PACKAGES = $(wildcard $(LANE_PACKAGE))
LANE_UNITS = $(filter-out $(RTL_DIR)/ttp_lane_pkg.sv,$(wildcard $(RTL_DIR)/ttp_lane*.sv))
LANE_RTL ?= $(PACKAGES) $(WRAPPERS) $(LANE_UNITS)
TOP_RTL ?= $(PACKAGES) $(WRAPPERS) $(LANE_UNITS) $(wildcard $(RTL_DIR)/ttp_top*.sv)

# Every stage has a stamp, the hash of its inputs' content: the netlist or database before it, the
# level's common settings and those of its own section of config.mk, and the scripts these name. A
# stamp is rewritten only when that hash changes, so a stage is redone when its inputs change, not their
# dates, and the flow restarts from there.
STAMP = flow/scripts/stamp.py
FORCE:

LANE_RESULTS = $(BUILD_ROOT)/lane/results/ihp-sg13g2/ttp_lane/base
TOP_RESULTS = $(BUILD_ROOT)/top/results/ihp-sg13g2/ttp_top/base
# A metal-only change of the base, when a patch is given (flow/eco.mk)
LANE_ECO = $(BUILD_ROOT)/lane/results/ihp-sg13g2/ttp_lane/eco
TOP_ECO = $(BUILD_ROOT)/top/results/ihp-sg13g2/ttp_top/eco

.PHONY: synth-lane place-lane cts-lane grt-lane route-lane gds-lane views-lane
.PHONY: synth-top place-top cts-top grt-top route-top gds-top views-top layout pictures check-floorplan ci-flow

# Synthesis of the partition
synth-lane: $(BUILD_ROOT)/lane/synth/ttp_lane.v

$(BUILD_ROOT)/lane/stamps/synth: $(BUILD_ROOT)/lane/synth.sdc FORCE
	$(STAMP) $@ --text "LAGS=$(LAGS)" $(LANE_RTL) $(BUILD_ROOT)/lane/synth.sdc tools/synth.tcl tools/flow.mk

$(BUILD_ROOT)/lane/synth/ttp_lane.v: export DESIGN_NAME = ttp_lane
$(BUILD_ROOT)/lane/synth/ttp_lane.v: export SYNTH_NETLIST = $(BUILD_ROOT)/lane/synth/ttp_lane.v
$(BUILD_ROOT)/lane/synth/ttp_lane.v: export SYNTH_REPORTS = $(BUILD_ROOT)/lane/synth
$(BUILD_ROOT)/lane/synth/ttp_lane.v: export SYNTH_LIBS = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
$(BUILD_ROOT)/lane/synth/ttp_lane.v: export SYNTH_LEFS = $(TECH_LEFS) $(SRAM_LEFS)
$(BUILD_ROOT)/lane/synth/ttp_lane.v: export SYNTH_RTL = $(LANE_RTL)
$(BUILD_ROOT)/lane/synth/ttp_lane.v: export SYNTH_SDC = $(BUILD_ROOT)/lane/synth.sdc
$(BUILD_ROOT)/lane/synth/ttp_lane.v: export SYNTH_PARAMETERS = $(if $(LAGS),LAGS=$(LAGS))
$(BUILD_ROOT)/lane/synth/ttp_lane.v: export SYNTH_BLACKBOXES =
$(BUILD_ROOT)/lane/synth/ttp_lane.v: $(BUILD_ROOT)/lane/stamps/synth
	mkdir -p $(@D)
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)
	flow/scripts/count_cells.py $@ > $(@D)/counts.txt
	cat $(@D)/counts.txt

# Synthesis of the top, with the partition as a black box timed by its slow view
synth-top: $(BUILD_ROOT)/top/synth/ttp_top.v

$(BUILD_ROOT)/top/stamps/synth: $(BUILD_ROOT)/lane/views/ttp_lane_slow.lib $(BUILD_ROOT)/top/synth.sdc FORCE
	$(STAMP) $@ $(TOP_RTL) $(BUILD_ROOT)/top/synth.sdc tools/synth.tcl tools/flow.mk $(BUILD_ROOT)/lane/views/ttp_lane_slow.lib

$(BUILD_ROOT)/top/synth/ttp_top.v: export DESIGN_NAME = ttp_top
$(BUILD_ROOT)/top/synth/ttp_top.v: export SYNTH_NETLIST = $(BUILD_ROOT)/top/synth/ttp_top.v
$(BUILD_ROOT)/top/synth/ttp_top.v: export SYNTH_REPORTS = $(BUILD_ROOT)/top/synth
$(BUILD_ROOT)/top/synth/ttp_top.v: export SYNTH_LIBS = $(CELL_SLOW_LIB) $(BUILD_ROOT)/lane/views/ttp_lane_slow.lib
$(BUILD_ROOT)/top/synth/ttp_top.v: export SYNTH_LEFS = $(TECH_LEFS) $(BUILD_ROOT)/lane/views/ttp_lane.lef
$(BUILD_ROOT)/top/synth/ttp_top.v: export SYNTH_RTL = $(TOP_RTL)
$(BUILD_ROOT)/top/synth/ttp_top.v: export SYNTH_SDC = $(BUILD_ROOT)/top/synth.sdc
$(BUILD_ROOT)/top/synth/ttp_top.v: export SYNTH_PARAMETERS =
$(BUILD_ROOT)/top/synth/ttp_top.v: export SYNTH_BLACKBOXES = ttp_lane
$(BUILD_ROOT)/top/synth/ttp_top.v: $(BUILD_ROOT)/top/stamps/synth
	mkdir -p $(@D)
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)
	flow/scripts/count_cells.py $@ > $(@D)/counts.txt
	cat $(@D)/counts.txt

# Layout runs the stock flow's stages one by one on the netlist and constraints copied in.
LANE_FLOW = $(PNR_FLOW) DESIGN_CONFIG=$(FLOW_DIR)/lane/config.mk WORK_HOME=$(BUILD_ROOT)/lane FLOW_SDC=$(BUILD_ROOT)/lane/flow.sdc
TOP_FLOW = $(PNR_FLOW) DESIGN_CONFIG=$(FLOW_DIR)/top/config.mk WORK_HOME=$(BUILD_ROOT)/top FLOW_SDC=$(BUILD_ROOT)/top/flow.sdc

# The flow's constraints leave scan_en free, so that shift paths get hold repair too. Its own paths are
# static in both modes and not timed at sign-off, so they are left out here as well. At the top, the
# lane words may change right at the lane clock's edge in shift, against 0.6 ns later in func, so hold
# repair works to the shift budget there. In the partition, every path between the lane and core clocks
# is held to 1.5 ns in place of the 6 ns that sign-off checks, so that the bits of each Gray pointer stay
# short and alike whatever the tree and placement do. At the top, slews are held to 1 ns: the partitions'
# outputs and weak cells drove wires of up to 490 fF across the column at 1.4 to 1.9 ns, where the
# global-route estimate read up to 440 ps kinder than sign-off.
FLOW_SDC_MORE_lane = foreach {from to} {lane_clk core_clk core_clk lane_clk} {set_max_delay 1.5 -ignore_clock_latency \
  -from [get_clocks $$from] -to [get_clocks $$to]}
FLOW_SDC_MORE_top = foreach lane {0 1 2 3} {set_input_delay -clock lane_clk$$lane -min 0.0 [get_ports lane_data$$lane*]}; \
  set_max_transition 1.0 [current_design]

# The layout is built at the 160 MHz grade's core period, and both grades sign off the same layout. Its
# constraints are the functional ones with the period, and in the partition the split of the step and
# reset paths with the top, set ahead of them (grade.sdc); synthesis and the flow's reports take them too.
LAYOUT_CORE_PERIOD_NS ?= 6.25
LANE_STEP_BUDGET_NS ?= 2.7
GRADE_SDC_lane = set ::env(CORE_PERIOD_NS) $(LAYOUT_CORE_PERIOD_NS); set ::env(STEP_BUDGET_NS) $(LANE_STEP_BUDGET_NS)
GRADE_SDC_top = set ::env(CORE_PERIOD_NS) $(LAYOUT_CORE_PERIOD_NS)

$(BUILD_ROOT)/%/grade.sdc: FORCE
	mkdir -p $(@D)
	{ echo '# Functional constraints at the grade of the layout, written by flow/flow.mk'; echo '$(GRADE_SDC_$*)'; \
	  cat constraints/ttp_$*.func.sdc; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The partition is mapped at the layout's period. Mapped at 7.518 ns, its correlator and update paths
# came out slow, and repair at 6.25 ns sized up some 1,500 cells on them, which took 4,100 um2 more
# than mapping at 6.25 ns does once the coefficient selection is built once (area-02). The top is
# mapped at the 133 MHz grade's period, as before.
SYNTH_CORE_PERIOD_NS_lane = $(LAYOUT_CORE_PERIOD_NS)
SYNTH_CORE_PERIOD_NS_top = 7.518

$(BUILD_ROOT)/%/synth.sdc: FORCE
	mkdir -p $(@D)
	{ echo '# Functional constraints for synthesis, written by flow/flow.mk'; \
	  echo 'set ::env(CORE_PERIOD_NS) $(SYNTH_CORE_PERIOD_NS_$*)'; cat constraints/ttp_$*.func.sdc; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_ROOT)/%/flow.sdc: $(BUILD_ROOT)/%/grade.sdc FORCE
	mkdir -p $(@D)
	{ sed '/set_case_analysis.*scan_en/d' $(BUILD_ROOT)/$*/grade.sdc; \
	  echo 'set_false_path -from [get_ports scan_en]'; echo '$(FLOW_SDC_MORE_$*)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Final parasitics: OpenROAD extracts the routed DEF with the kit's rules at nominal, as sign-off does,
# since the router's own extraction reads 2 to 6% more capacitance on short nets. Each corner's copy
# scales the capacitance by the SPEF's unit as sign-off's extraction does: 12% more at the slow corner
# and 12% less at the fast one. LEVEL, results folder, LEF files
SPEF_CAP_slow = 1.12
SPEF_CAP_fast = 0.88
SPEF_CAP_typ = 1.0
corner_spefs = LEFS="$(3)" DEF=$(2)/6_final.def RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$(2)/6_extracted.spef \
  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/extract.tcl > $(BUILD_ROOT)/$(1)/final/extract.log 2>&1 \
  || (tail -20 $(BUILD_ROOT)/$(1)/final/extract.log; false); \
  $(foreach corner,slow fast typ,awk -v scale=$(SPEF_CAP_$(corner)) \
  '!scaled && /^\*C_UNIT / {$$2 = $$2 * scale; scaled = 1} 1' $(2)/6_extracted.spef > $(2)/6_final_$(corner).spef;)

# Timing of a saved stage at one corner: LEVEL, STAGE (the database's stem), CORNER, PARASITICS (CORNER
# in a file name stands for the corner), CLOCKS
report_stage = DESIGN_NAME=ttp_$(1) ODB=$(BUILD_ROOT)/$(1)/results/ihp-sg13g2/ttp_$(1)/base/$(2).odb \
  SDC=$(BUILD_ROOT)/$(1)/grade.sdc LIBS="$(call $(1)_libs,$(3))" CORNER=$(3) PARASITICS=$(subst CORNER,$(3),$(4)) CLOCKS=$(5) \
  REPORT=$(BUILD_ROOT)/$(1)/timing/$(2)_$(3).rpt $(PNR_RUN) flow/scripts/report_timing.tcl > $(BUILD_ROOT)/$(1)/timing/$(2)_$(3).log 2>&1 \
  || (tail -20 $(BUILD_ROOT)/$(1)/timing/$(2)_$(3).log; false)
lane_libs = $(call corner_libs,$(1))
top_libs = $(CELL_LIB_$(1)) $(BUILD_ROOT)/lane/views/ttp_lane_$(1).lib
report_both = mkdir -p $(BUILD_ROOT)/$(1)/timing; $(call report_stage,$(1),$(2),slow,$(3),$(4)); \
  $(call report_stage,$(1),$(2),fast,$(3),$(4)); head -12 $(BUILD_ROOT)/$(1)/timing/$(2)_slow.rpt; sed -n 3,6p $(BUILD_ROOT)/$(1)/timing/$(2)_fast.rpt

# Partition: die size from the netlist
$(BUILD_ROOT)/lane/size.mk: $(BUILD_ROOT)/lane/synth/ttp_lane.v $(FLOW_DIR)/lane/config.mk flow/scripts/size_core.py
	flow/scripts/size_core.py partition --config $(FLOW_DIR)/lane/config.mk $(BUILD_ROOT)/lane/synth/ttp_lane.v $(SRAM_LEFS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; cat $@; fi

# Partition: floorplan, grid, scan swap and stitching, placement
place-lane: $(LANE_RESULTS)/3_place.odb

$(BUILD_ROOT)/lane/stamps/place: $(BUILD_ROOT)/lane/synth/ttp_lane.v $(BUILD_ROOT)/lane/flow.sdc $(BUILD_ROOT)/lane/size.mk FORCE
	$(STAMP) $@ --config $(FLOW_DIR)/lane/config.mk --section Floorplan --section Placement $(BUILD_ROOT)/lane/synth/ttp_lane.v \
	  flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/spares.tcl flow/scripts/capture_regs.tcl

$(LANE_RESULTS)/3_place.odb: $(BUILD_ROOT)/lane/stamps/place
	mkdir -p $(@D) $(BUILD_ROOT)/lane/place
	cp $(BUILD_ROOT)/lane/synth/ttp_lane.v $(@D)/1_2_yosys.v
	cp $(BUILD_ROOT)/lane/flow.sdc $(@D)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth do-floorplan do-place
	cp $(LANE_RESULTS)/3_place.def $(BUILD_ROOT)/lane/place/ttp_lane.def
	$(call report_both,lane,3_place,placement,ideal)

# Partition: clock trees, then timing repair with the constraints read again
cts-lane: $(LANE_RESULTS)/4_cts.odb

$(BUILD_ROOT)/lane/stamps/cts: $(LANE_RESULTS)/3_place.odb FORCE
	$(STAMP) $@ --config $(FLOW_DIR)/lane/config.mk --section "Clock tree" --text="$(CTS_TOOL_ARGS)" $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc \
	  flow/scripts/post_cts.tcl

$(LANE_RESULTS)/4_cts.odb: $(BUILD_ROOT)/lane/stamps/cts
	$(LANE_FLOW) do-cts
	$(call report_both,lane,4_cts,placement,propagated)

# Partition: global routing with repair and antenna diodes
grt-lane: $(LANE_RESULTS)/5_1_grt.odb

$(BUILD_ROOT)/lane/stamps/grt: $(LANE_RESULTS)/4_cts.odb FORCE
	$(STAMP) $@ --config $(FLOW_DIR)/lane/config.mk --section "Global routing" $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc

$(LANE_RESULTS)/5_1_grt.odb: $(BUILD_ROOT)/lane/stamps/grt
	$(LANE_FLOW) do-5_1_grt
	$(call report_both,lane,5_1_grt,global_routing,propagated)

# Partition: detailed routing, antenna repair and fill
route-lane: $(LANE_RESULTS)/5_route.odb

$(BUILD_ROOT)/lane/stamps/route: $(LANE_RESULTS)/5_1_grt.odb FORCE
	$(STAMP) $@ --config $(FLOW_DIR)/lane/config.mk --section "Detailed routing and fill" $(LANE_RESULTS)/5_1_grt.odb \
	  $(LANE_RESULTS)/5_1_grt.sdc

$(LANE_RESULTS)/5_route.odb: $(BUILD_ROOT)/lane/stamps/route
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Partition: extraction, final database, DEF and GDS with the SRAMs merged in
gds-lane: $(BUILD_ROOT)/lane/final/ttp_lane.gds

$(BUILD_ROOT)/lane/stamps/final: $(LANE_RESULTS)/5_route.odb FORCE
	$(STAMP) $@ --config $(FLOW_DIR)/lane/config.mk $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc flow/scripts/extract.tcl

$(BUILD_ROOT)/lane/final/ttp_lane.gds: $(BUILD_ROOT)/lane/stamps/final
	$(LANE_FLOW) do-finish do-gds
	mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.def $(BUILD_ROOT)/lane/final/ttp_lane.def
	cp $(LANE_RESULTS)/6_final.gds $@
	$(call corner_spefs,lane,$(LANE_RESULTS),$(TECH_LEFS) $(SRAM_LEFS))
	$(call report_both,lane,6_final,$(LANE_RESULTS)/6_final_CORNER.spef,propagated)

# Partition views from the final database: the abstract, and Liberty for each corner in a session of its
# own, from constraints without the port drivers, which the model would count into every arc.
LANE_VIEWS = $(addprefix $(BUILD_ROOT)/lane/views/ttp_lane_,slow.lib fast.lib typ.lib)

views-lane: $(BUILD_ROOT)/lane/views/ttp_lane.lef $(LANE_VIEWS)

$(BUILD_ROOT)/lane/views/ttp_lane.sdc: $(BUILD_ROOT)/lane/flow.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_ROOT)/lane/stamps/views: $(BUILD_ROOT)/lane/final/ttp_lane.gds $(BUILD_ROOT)/lane/views/ttp_lane.sdc FORCE
	$(STAMP) $@ $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final_slow.spef $(LANE_RESULTS)/6_final_fast.spef \
	  $(LANE_RESULTS)/6_final_typ.spef $(BUILD_ROOT)/lane/views/ttp_lane.sdc flow/scripts/views.tcl

$(BUILD_ROOT)/lane/views/ttp_lane_%.lib: $(BUILD_ROOT)/lane/stamps/views
	DESIGN_NAME=ttp_lane CORNER=$* ODB=$(LANE_RESULTS)/6_final.odb SPEF=$(LANE_RESULTS)/6_final_$*.spef \
	  SDC=$(BUILD_ROOT)/lane/views/ttp_lane.sdc LIBS="$(call corner_libs,$*)" LIBERTY=$@ \
	  $(if $(filter slow,$*),ABSTRACT=$(BUILD_ROOT)/lane/views/ttp_lane.lef) \
	  $(PNR_RUN) flow/scripts/views.tcl > $(BUILD_ROOT)/lane/views/$*.log 2>&1 || (tail -20 $(BUILD_ROOT)/lane/views/$*.log; false)

$(BUILD_ROOT)/lane/views/ttp_lane.lef: $(BUILD_ROOT)/lane/views/ttp_lane_slow.lib

# CI: the partition through global placement, failing on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply, in both modes
ci-flow: $(LANE_RESULTS)/3_place.odb
	for mode in func shift; do \
	  ODB=$(LANE_RESULTS)/3_3_place_gp.odb SDC=constraints/ttp_lane.$$mode.sdc LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	    $(PNR_RUN) flow/scripts/ci_checks.tcl > $(BUILD_ROOT)/lane/ci_$$mode.log 2>&1; status=$$?; \
	  grep -A50 '^ci checks' $(BUILD_ROOT)/lane/ci_$$mode.log || tail -20 $(BUILD_ROOT)/lane/ci_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

# The CI gate must refuse a bad input: an unmatched port and outputs with no delay
.PHONY: ci-flow-bad
ci-flow-bad: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(BUILD_ROOT)/tests
	ODB=$(LANE_RESULTS)/3_3_place_gp.odb SDC=tests/cases/ci_bad/ttp_lane.sdc LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	  $(PNR_RUN) flow/scripts/ci_checks.tcl > $(BUILD_ROOT)/tests/ci_bad.log 2>&1; test $$? -eq 1
	grep -q "constraint: .*no_such_port" $(BUILD_ROOT)/tests/ci_bad.log
	grep -q "unconstrained endpoint: adv_ready" $(BUILD_ROOT)/tests/ci_bad.log
	@echo "the CI gate refused the bad constraints"

# Top: die size from the partition's abstract and the top's netlist
$(BUILD_ROOT)/top/size.mk: $(BUILD_ROOT)/top/synth/ttp_top.v $(BUILD_ROOT)/lane/views/ttp_lane.lef $(FLOW_DIR)/top/config.mk flow/scripts/size_core.py
	flow/scripts/size_core.py top --config $(FLOW_DIR)/top/config.mk $(BUILD_ROOT)/top/synth/ttp_top.v ttp_lane $(BUILD_ROOT)/lane/views/ttp_lane.lef > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; cat $@; fi

# Top: the partitions placed as macros by their views, then the top's own cells
TOP_VIEWS = $(BUILD_ROOT)/lane/views/ttp_lane.lef $(LANE_VIEWS)

# The router's copy of the partition's abstract. The abstract gives each input's gate area from Metal5
# up, where the partition's own wiring reaches the gate, but the kit's deck on the merged GDS counts the
# top's wire from the pin's layer up. In the copy the gate area holds on every layer, so that the
# router's antenna check and repair see the partitions' inputs (the first top of release 1.4 with release
# 1.3's pins had two nets over the ratio there, on Metal4).
# The abstract comes from the slow view's session, and make does not look at its date again once that
# session has run, so the copy also waits for the slow view. Without it, a layout of the top read the copy
# of the partition's previous abstract and routed to the old places of its pins.
$(BUILD_ROOT)/top/ttp_lane_routing.lef: $(BUILD_ROOT)/lane/views/ttp_lane.lef $(BUILD_ROOT)/lane/views/ttp_lane_slow.lib
	mkdir -p $(@D)
	sed -E 's/ANTENNAGATEAREA ([0-9.]+) LAYER [A-Za-z0-9]+ ;/ANTENNAGATEAREA \1 ;/' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

place-top: $(TOP_RESULTS)/3_place.odb

$(BUILD_ROOT)/top/stamps/place: $(BUILD_ROOT)/top/synth/ttp_top.v $(BUILD_ROOT)/top/flow.sdc $(BUILD_ROOT)/top/size.mk $(TOP_VIEWS) $(BUILD_ROOT)/top/ttp_lane_routing.lef FORCE
	$(STAMP) $@ --config $(FLOW_DIR)/top/config.mk --section Floorplan --section Placement $(BUILD_ROOT)/top/synth/ttp_top.v \
	  $(TOP_VIEWS) $(BUILD_ROOT)/top/ttp_lane_routing.lef flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/spares.tcl \
	  flow/scripts/top_pins.tcl $(wildcard $(FLOW_DIR)/top/pin_places.tcl)

$(TOP_RESULTS)/3_place.odb: $(BUILD_ROOT)/top/stamps/place
	mkdir -p $(@D) $(BUILD_ROOT)/top/place
	cp $(BUILD_ROOT)/top/synth/ttp_top.v $(@D)/1_2_yosys.v
	cp $(BUILD_ROOT)/top/flow.sdc $(@D)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan do-place
	cp $(TOP_RESULTS)/3_place.def $(BUILD_ROOT)/top/place/ttp_top.def
	$(call report_both,top,3_place,placement,ideal)

# The top's pin places as the flow's pin placement wrote them, for a release whose pins the chip then
# keeps: make top-pin-places PIN_PLACEMENT=file (the flow writes 3_2_place_iop.tcl)
PIN_PLACEMENT ?= $(TOP_RESULTS)/3_2_place_iop.tcl
.PHONY: top-pin-places
top-pin-places:
	{ echo "# Places of the top's signal pins, which the chip's floorplan takes."; \
	  echo "# Generated by make top-pin-places from the flow's pin placement; core_clk is placed with the floorplan."; \
	  grep '^place_pin ' $(PIN_PLACEMENT); } > $(FLOW_DIR)/top/pin_places.tcl

# The partition's pins keep their places from a file in the same way, since the top's wiring and the
# partition's abstract meet there: make lane-pin-places LANE_PIN_PLACEMENT=file
LANE_PIN_PLACEMENT ?= $(LANE_RESULTS)/3_2_place_iop.tcl
.PHONY: lane-pin-places
lane-pin-places:
	{ echo "# Places of the partition's signal pins, where the top's wiring meets them."; \
	  echo "# Generated by make lane-pin-places from the flow's pin placement; core_clk is placed with the floorplan."; \
	  grep '^place_pin ' $(LANE_PIN_PLACEMENT); } > $(FLOW_DIR)/lane/pin_places.tcl

# Top: clock tree balanced against the partitions' latency from their views, then repair
cts-top: $(TOP_RESULTS)/4_cts.odb

$(BUILD_ROOT)/top/stamps/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(STAMP) $@ --config $(FLOW_DIR)/top/config.mk --section "Clock tree" --text="$(CTS_TOOL_ARGS)" $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
	  flow/scripts/post_cts.tcl

$(TOP_RESULTS)/4_cts.odb: $(BUILD_ROOT)/top/stamps/cts
	$(TOP_FLOW) do-cts
	$(call report_both,top,4_cts,placement,propagated)

# Top: antenna cells beside the partitions' inputs, global routing and repair
grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(BUILD_ROOT)/top/stamps/grt: $(TOP_RESULTS)/4_cts.odb FORCE
	$(STAMP) $@ --config $(FLOW_DIR)/top/config.mk --section "Global routing" $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc

$(TOP_RESULTS)/5_1_grt.odb: $(BUILD_ROOT)/top/stamps/grt
	$(TOP_FLOW) do-5_1_grt
	$(call report_both,top,5_1_grt,global_routing,propagated)

# Top: detailed routing, antenna repair and fill
route-top: $(TOP_RESULTS)/5_route.odb

$(BUILD_ROOT)/top/stamps/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(STAMP) $@ --config $(FLOW_DIR)/top/config.mk --section "Detailed routing and fill" $(TOP_RESULTS)/5_1_grt.odb \
	  $(TOP_RESULTS)/5_1_grt.sdc

$(TOP_RESULTS)/5_route.odb: $(BUILD_ROOT)/top/stamps/route
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Top: final database, DEF, and GDS with the partitions' GDS and the SRAMs merged in
gds-top: $(BUILD_ROOT)/top/final/ttp_top.gds

$(BUILD_ROOT)/top/stamps/final: $(TOP_RESULTS)/5_route.odb $(BUILD_ROOT)/lane/final/ttp_lane.gds FORCE
	$(STAMP) $@ --config $(FLOW_DIR)/top/config.mk $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc flow/scripts/extract.tcl \
	  $(BUILD_ROOT)/lane/final/ttp_lane.gds

$(BUILD_ROOT)/top/final/ttp_top.gds: $(BUILD_ROOT)/top/stamps/final
	$(TOP_FLOW) do-finish do-gds
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(BUILD_ROOT)/top/final/ttp_top.def
	cp $(TOP_RESULTS)/6_final.gds $@
	$(call corner_spefs,top,$(TOP_RESULTS),$(TECH_LEFS) $(BUILD_ROOT)/lane/views/ttp_lane.lef)
	$(call report_both,top,6_final,$(TOP_RESULTS)/6_final_CORNER.spef,propagated)

# Top views from the final database, by the partition's method. They take the functional constraints
# as written, less the drivers, because the flow's copy lowers the lane inputs' hold budget for repair
# alone. Functional mode holds scan_en and test_mode, so these two ports get no arcs.
TOP_OWN_VIEWS = $(addprefix $(BUILD_ROOT)/top/views/ttp_top_,slow.lib fast.lib typ.lib)

views-top: $(BUILD_ROOT)/top/views/ttp_top.lef $(TOP_OWN_VIEWS)

$(BUILD_ROOT)/top/views/ttp_top.sdc: $(BUILD_ROOT)/top/grade.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_ROOT)/top/stamps/views: $(BUILD_ROOT)/top/final/ttp_top.gds $(BUILD_ROOT)/top/views/ttp_top.sdc $(LANE_VIEWS) FORCE
	$(STAMP) $@ $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_slow.spef $(TOP_RESULTS)/6_final_fast.spef \
	  $(TOP_RESULTS)/6_final_typ.spef $(BUILD_ROOT)/top/views/ttp_top.sdc flow/scripts/views.tcl \
	  $(LANE_VIEWS)

$(BUILD_ROOT)/top/views/ttp_top_%.lib: $(BUILD_ROOT)/top/stamps/views
	DESIGN_NAME=ttp_top CORNER=$* ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_RESULTS)/6_final_$*.spef \
	  SDC=$(BUILD_ROOT)/top/views/ttp_top.sdc LIBS="$(call top_libs,$*)" LIBERTY=$@ \
	  $(if $(filter slow,$*),ABSTRACT=$(BUILD_ROOT)/top/views/ttp_top.lef) \
	  $(PNR_RUN) flow/scripts/views.tcl > $(BUILD_ROOT)/top/views/$*.log 2>&1 || (tail -20 $(BUILD_ROOT)/top/views/$*.log; false)

$(BUILD_ROOT)/top/views/ttp_top.lef: $(BUILD_ROOT)/top/views/ttp_top_slow.lib

# Both levels to GDS, with the partition's views
layout: gds-lane views-lane gds-top

# Pictures of the routed partition and top, drawn by OpenROAD from their DEF
PICTURE_LEFS = $(TECH_LEFS) $(SRAM_LEFS)
pictures: $(BUILD_ROOT)/lane/final/ttp_lane.png $(BUILD_ROOT)/top/final/ttp_top.png

$(BUILD_ROOT)/lane/final/ttp_lane.png: $(BUILD_ROOT)/lane/final/ttp_lane.gds flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(PICTURE_LEFS)" DEF=$(BUILD_ROOT)/lane/final/ttp_lane.def PICTURE=$@ WIDTH=800 \
	  openroad -exit -no_init flow/scripts/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; false)

$(BUILD_ROOT)/top/final/ttp_top.png: $(BUILD_ROOT)/top/final/ttp_top.gds $(BUILD_ROOT)/lane/views/ttp_lane.lef flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEFS) $(BUILD_ROOT)/lane/views/ttp_lane.lef" DEF=$(BUILD_ROOT)/top/final/ttp_top.def \
	  PICTURE=$@ WIDTH=800 openroad -exit -no_init flow/scripts/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; false)

# Floorplan and scan targets of both placed levels, and a bad input that the check must refuse
LANE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BUILD_ROOT)/lane/views/ttp_lane.lef

check-floorplan: $(LANE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb check-floorplan-bad
	scripts/check_floorplan.py partition $(PARTITION_FLOORPLAN_ARGS) $(BUILD_ROOT)/lane/place/ttp_lane.def $(FLOW_DIR)/lane/config.mk $(LANE_LEFS)
	scripts/check_floorplan.py top $(BUILD_ROOT)/top/place/ttp_top.def $(FLOW_DIR)/top/config.mk $(TOP_LEFS)

.PHONY: check-floorplan-bad
check-floorplan-bad: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(BUILD_ROOT)/tests
	scripts/check_floorplan.py partition --routed tests/cases/floorplan_bad/ttp_lane.def tests/cases/floorplan_bad/config.mk \
	  $(LANE_LEFS) > $(BUILD_ROOT)/tests/floorplan_bad.log; test $$? -eq 1
	grep -o '^[A-Z]*  [^:]*' $(BUILD_ROOT)/tests/floorplan_bad.log | diff - tests/cases/floorplan_bad/expected.txt
	scripts/check_floorplan.py partition tests/cases/floorplan_unreadable/ttp_lane.def tests/cases/floorplan_bad/config.mk \
	  $(LANE_LEFS) > $(BUILD_ROOT)/tests/floorplan_unreadable.log; test $$? -eq 2
	scripts/check_floorplan.py partition --rows-at-most 138 $(BUILD_ROOT)/lane/place/ttp_lane.def $(FLOW_DIR)/lane/config.mk \
	  $(LANE_LEFS) > $(BUILD_ROOT)/tests/floorplan_rows.log; test $$? -eq 1
	grep -q '^FAIL  utilization: .* at most 138 rows' $(BUILD_ROOT)/tests/floorplan_rows.log
	@echo "check_floorplan.py refused both bad inputs and a partition over its bound of rows"
