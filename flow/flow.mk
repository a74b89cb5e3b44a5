# Synthesis and layout of the lane partition and the top, run from the project's root

include tools/flow.mk

NUM_CORES ?= 8
export NUM_CORES
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
CELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# RTL_DIR=folder takes the RTL from elsewhere, such as a snapshot of a commit.
RTL_DIR ?= rtl
WRAPPERS = $(addprefix $(RTL_DIR)/,ttp_clock_gate.sv ttp_sync.sv ttp_reset_sync.sv \
  ttp_sram_2p256x32.sv ttp_sram_1p256x32.sv ttp_sram_1p256x64.sv)
# LAGS=n overrides the lane's correlator lags for a trial synthesis; the layout takes the RTL's own value.
LAGS ?=
LANE_RTL ?= $(WRAPPERS) $(wildcard $(RTL_DIR)/ttp_lane*.sv)
TOP_RTL ?= $(WRAPPERS) $(wildcard $(RTL_DIR)/ttp_lane*.sv) $(wildcard $(RTL_DIR)/ttp_top*.sv)

LANE_RESULTS = build/lane/results/ihp-sg13g2/ttp_lane/base
TOP_RESULTS = build/top/results/ihp-sg13g2/ttp_top/base

.PHONY: synth-lane place-lane views-lane synth-top place-top check-floorplan ci-flow

# Synthesis of the partition
synth-lane: build/lane/synth/ttp_lane.v

build/lane/synth/ttp_lane.v: export DESIGN_NAME = ttp_lane
build/lane/synth/ttp_lane.v: export SYNTH_NETLIST = build/lane/synth/ttp_lane.v
build/lane/synth/ttp_lane.v: export SYNTH_REPORTS = build/lane/synth
build/lane/synth/ttp_lane.v: export SYNTH_LIBS = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
build/lane/synth/ttp_lane.v: export SYNTH_LEFS = $(TECH_LEFS) $(SRAM_LEFS)
build/lane/synth/ttp_lane.v: export SYNTH_RTL = $(LANE_RTL)
build/lane/synth/ttp_lane.v: export SYNTH_SDC = constraints/ttp_lane.func.sdc
build/lane/synth/ttp_lane.v: export SYNTH_PARAMETERS = $(if $(LAGS),LAGS=$(LAGS))
build/lane/synth/ttp_lane.v: export SYNTH_BLACKBOXES =
build/lane/synth/ttp_lane.v: $(LANE_RTL) constraints/ttp_lane.func.sdc tools/synth.tcl tools/flow.mk
	mkdir -p $(@D)
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)
	flow/scripts/count_cells.py $@ > $(@D)/counts.txt
	cat $(@D)/counts.txt

# Synthesis of the top, with the partition as a black box timed by its slow view
synth-top: build/top/synth/ttp_top.v

build/top/synth/ttp_top.v: export DESIGN_NAME = ttp_top
build/top/synth/ttp_top.v: export SYNTH_NETLIST = build/top/synth/ttp_top.v
build/top/synth/ttp_top.v: export SYNTH_REPORTS = build/top/synth
build/top/synth/ttp_top.v: export SYNTH_LIBS = $(CELL_SLOW_LIB) build/lane/views/ttp_lane_slow.lib
build/top/synth/ttp_top.v: export SYNTH_LEFS = $(TECH_LEFS) build/lane/views/ttp_lane.lef
build/top/synth/ttp_top.v: export SYNTH_RTL = $(TOP_RTL)
build/top/synth/ttp_top.v: export SYNTH_SDC = constraints/ttp_top.func.sdc
build/top/synth/ttp_top.v: export SYNTH_PARAMETERS =
build/top/synth/ttp_top.v: export SYNTH_BLACKBOXES = ttp_lane
build/top/synth/ttp_top.v: $(TOP_RTL) constraints/ttp_top.func.sdc tools/synth.tcl tools/flow.mk build/lane/views/ttp_lane_slow.lib
	mkdir -p $(@D)
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)
	flow/scripts/count_cells.py $@ > $(@D)/counts.txt
	cat $(@D)/counts.txt

# Layout runs the stock flow with the netlist and constraints copied in; -o keeps it from synthesizing
# again, and a new netlist or constraint file clears the stages after it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES)
LANE_FLOW = $(ORFS) DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=build/lane FLOW_SDC=build/lane/flow.sdc \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc
LANE_STAGES = $(addprefix $(LANE_RESULTS)/,1_synth.odb 2_1_floorplan.odb 2_2_floorplan_macro.odb \
  2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 3_1_place_gp_skip_io.odb 3_2_place_iop.odb \
  3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb)

# The flow's constraints leave scan_en and test_mode free, so that shift paths get hold repair too.
build/lane/flow.sdc: constraints/ttp_lane.func.sdc
	mkdir -p $(@D)
	sed '/set_case_analysis/d' $< > $@

$(LANE_RESULTS)/1_2_yosys.v: build/lane/synth/ttp_lane.v build/lane/flow.sdc flow/lane/config.mk
	mkdir -p $(@D)
	rm -f $(LANE_STAGES)
	cp build/lane/synth/ttp_lane.v $@
	cp build/lane/flow.sdc $(@D)/1_2_yosys.sdc

place-lane: build/lane/place/ttp_lane.def build/lane/place/timing.rpt

build/lane/place/ttp_lane.def: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(@D)
	cp $(LANE_RESULTS)/3_place.def $@

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_FLOW) place

build/lane/place/timing.rpt: $(LANE_RESULTS)/3_place.odb constraints/ttp_lane.func.sdc flow/scripts/report_timing.tcl
	mkdir -p $(@D)
	DESIGN_NAME=ttp_lane ODB=$< SDC=constraints/ttp_lane.func.sdc LEFS="$(TECH_LEFS) $(SRAM_LEFS)" \
	  LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" REPORT=$@ $(PNR_RUN) flow/scripts/report_timing.tcl > $(@D)/timing.log 2>&1 \
	  || (tail -20 $(@D)/timing.log; false)
	grep -A12 '^clock' $@ | head -20

# Partition views from the placed database: abstract, and Liberty for each corner in a session of its
# own, from constraints without the port drivers, which the model would count into every arc.
CELL_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_fast = fast_1p32V_m55C
SRAM_CORNER_typ = typ_1p20V_25C
corner_libs = $(CELL_LIB_$(1)) $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(1)).lib)
LANE_VIEWS = $(addprefix build/lane/views/ttp_lane_,slow.lib fast.lib typ.lib)

views-lane: build/lane/views/ttp_lane.lef $(LANE_VIEWS)

build/lane/views/ttp_lane.sdc: build/lane/flow.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

build/lane/views/ttp_lane_%.lib: $(LANE_RESULTS)/3_place.odb build/lane/views/ttp_lane.sdc flow/scripts/views.tcl
	DESIGN_NAME=ttp_lane CORNER=$* ODB=$< SDC=build/lane/views/ttp_lane.sdc LIBS="$(call corner_libs,$*)" \
	  LIBERTY=$@ $(if $(filter slow,$*),ABSTRACT=build/lane/views/ttp_lane.lef) \
	  $(PNR_RUN) flow/scripts/views.tcl > build/lane/views/$*.log 2>&1 || (tail -20 build/lane/views/$*.log; false)

build/lane/views/ttp_lane.lef: build/lane/views/ttp_lane_slow.lib

# CI: the partition through global placement, failing on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply, in both modes
ci-flow: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_FLOW) $(LANE_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  ODB=$(LANE_RESULTS)/3_3_place_gp.odb SDC=constraints/ttp_lane.$$mode.sdc LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	    $(PNR_RUN) flow/scripts/ci_checks.tcl > build/lane/ci_$$mode.log 2>&1; status=$$?; \
	  grep -A50 '^ci checks' build/lane/ci_$$mode.log || tail -20 build/lane/ci_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

# The CI gate must refuse a bad input: an unmatched port and outputs with no delay
.PHONY: ci-flow-bad
ci-flow-bad: $(LANE_RESULTS)/3_3_place_gp.odb
	mkdir -p build/tests
	ODB=$< SDC=tests/cases/ci_bad/ttp_lane.sdc LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	  $(PNR_RUN) flow/scripts/ci_checks.tcl > build/tests/ci_bad.log 2>&1; test $$? -eq 1
	grep -q "constraint: .*no_such_port" build/tests/ci_bad.log
	grep -q "unconstrained endpoint: adv_ready" build/tests/ci_bad.log
	@echo "the CI gate refused the bad constraints"

# Top layout, with the partitions placed as macros by their views
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top FLOW_SDC=build/top/flow.sdc \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_STAGES = $(subst $(LANE_RESULTS),$(TOP_RESULTS),$(LANE_STAGES))

build/top/flow.sdc: constraints/ttp_top.func.sdc
	mkdir -p $(@D)
	sed '/set_case_analysis/d' $< > $@

$(TOP_RESULTS)/1_2_yosys.v: build/top/synth/ttp_top.v build/top/flow.sdc flow/top/config.mk $(LANE_VIEWS)
	mkdir -p $(@D)
	rm -f $(TOP_STAGES)
	cp build/top/synth/ttp_top.v $@
	cp build/top/flow.sdc $(@D)/1_2_yosys.sdc

place-top: build/top/place/ttp_top.def build/top/place/timing.rpt

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) place

build/top/place/ttp_top.def: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/3_place.def $@

build/top/place/timing.rpt: $(TOP_RESULTS)/3_place.odb constraints/ttp_top.func.sdc flow/scripts/report_timing.tcl
	mkdir -p $(@D)
	DESIGN_NAME=ttp_top ODB=$< SDC=constraints/ttp_top.func.sdc LIBS="$(CELL_SLOW_LIB) build/lane/views/ttp_lane_slow.lib" \
	  REPORT=$@ $(PNR_RUN) flow/scripts/report_timing.tcl > $(@D)/timing.log 2>&1 || (tail -20 $(@D)/timing.log; false)
	grep -A12 '^clock' $@ | head -20

# Floorplan and scan targets of both placed levels, and a bad input that the check must refuse
LANE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef build/lane/views/ttp_lane.lef

check-floorplan: build/lane/place/ttp_lane.def build/top/place/ttp_top.def check-floorplan-bad
	scripts/check_floorplan.py partition build/lane/place/ttp_lane.def flow/lane/config.mk $(LANE_LEFS)
	scripts/check_floorplan.py top build/top/place/ttp_top.def flow/top/config.mk $(TOP_LEFS)

.PHONY: check-floorplan-bad
check-floorplan-bad:
	mkdir -p build/tests
	scripts/check_floorplan.py partition tests/cases/floorplan_bad/ttp_lane.def tests/cases/floorplan_bad/config.mk \
	  $(LANE_LEFS) > build/tests/floorplan_bad.log; test $$? -eq 1
	grep -o '^[A-Z]*  [^:]*' build/tests/floorplan_bad.log | diff - tests/cases/floorplan_bad/expected.txt
	scripts/check_floorplan.py partition tests/cases/floorplan_unreadable/ttp_lane.def tests/cases/floorplan_bad/config.mk \
	  $(LANE_LEFS) > build/tests/floorplan_unreadable.log; test $$? -eq 2
	@echo "check_floorplan.py refused both bad inputs"
