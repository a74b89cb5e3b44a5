# Metal-only changes of the routed layouts
#
# The eco variant of a level takes the base's routed database, connects the spare cells that
# flow/eco/ttp_LEVEL.patch names, routes the changed nets on Metal2 to Metal4 with every other net held,
# and runs the final report and GDS stages on it. The base is then the layout of the released RTL, built
# with RTL_DIR pointing at it, and rtl/ holds the changed RTL.
#
# A level whose patch file is missing or holds no row has no metal-only change: its targets here only say
# so, and the top's change takes the base partition.

.PHONY: resynth-lane resynth-top eco-lane eco-top eco-views-lane eco-views-top eco eco-pictures

# A level's patch file where it holds a row, or nothing
eco_patch = $(if $(shell grep -s -v -E '^[[:space:]]*(\#|$$)' flow/eco/ttp_$(1).patch),flow/eco/ttp_$(1).patch)
ECO_PATCH_lane := $(call eco_patch,lane)
ECO_PATCH_top := $(call eco_patch,top)
no_eco = @echo "flow/eco/ttp_$(1).patch holds no change, so ttp_$(1) has no metal-only stage"

ECO_LAYERS = Metal2-Metal4
# Other nets' Via1 and Metal2 within this distance of a spare output are let go and routed again.
ECO_PIN_HALO_UM = 0.2
NEW_WRAPPERS = $(addprefix rtl/,ttp_clock_gate.sv ttp_sync.sv ttp_reset_sync.sv \
  ttp_sram_2p256x32.sv ttp_sram_1p256x32.sv ttp_sram_1p256x64.sv)
NEW_PACKAGES = $(wildcard rtl/ttp_lane_pkg.sv)
NEW_LANE_RTL = $(NEW_PACKAGES) $(NEW_WRAPPERS) $(filter-out $(NEW_PACKAGES),$(wildcard rtl/ttp_lane*.sv))
NEW_TOP_RTL = $(NEW_PACKAGES) $(NEW_WRAPPERS) $(filter-out $(NEW_PACKAGES),$(wildcard rtl/ttp_lane*.sv)) \
  $(wildcard rtl/ttp_top*.sv)

# Synthesis of the new RTL, which equivalence takes as the reference of the patched netlists
ifneq ($(ECO_PATCH_lane),)
resynth-lane: build/lane/resynth/ttp_lane.v
endif
ifneq ($(ECO_PATCH_top),)
resynth-top: build/top/resynth/ttp_top.v
endif

build/lane/stamps/resynth: FORCE
	$(STAMP) $@ $(NEW_LANE_RTL) constraints/ttp_lane.func.sdc tools/synth.tcl tools/flow.mk

build/lane/resynth/ttp_lane.v: export DESIGN_NAME = ttp_lane
build/lane/resynth/ttp_lane.v: export SYNTH_NETLIST = build/lane/resynth/ttp_lane.v
build/lane/resynth/ttp_lane.v: export SYNTH_REPORTS = build/lane/resynth
build/lane/resynth/ttp_lane.v: export SYNTH_LIBS = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
build/lane/resynth/ttp_lane.v: export SYNTH_LEFS = $(TECH_LEFS) $(SRAM_LEFS)
build/lane/resynth/ttp_lane.v: export SYNTH_RTL = $(NEW_LANE_RTL)
build/lane/resynth/ttp_lane.v: export SYNTH_SDC = constraints/ttp_lane.func.sdc
build/lane/resynth/ttp_lane.v: export SYNTH_PARAMETERS =
build/lane/resynth/ttp_lane.v: export SYNTH_BLACKBOXES =
build/lane/resynth/ttp_lane.v: build/lane/stamps/resynth
	mkdir -p $(@D)
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)
	flow/scripts/count_cells.py $@ > $(@D)/counts.txt

build/top/stamps/resynth: build/lane/views/ttp_lane_slow.lib FORCE
	$(STAMP) $@ $(NEW_TOP_RTL) constraints/ttp_top.func.sdc tools/synth.tcl tools/flow.mk build/lane/views/ttp_lane_slow.lib

build/top/resynth/ttp_top.v: export DESIGN_NAME = ttp_top
build/top/resynth/ttp_top.v: export SYNTH_NETLIST = build/top/resynth/ttp_top.v
build/top/resynth/ttp_top.v: export SYNTH_REPORTS = build/top/resynth
build/top/resynth/ttp_top.v: export SYNTH_LIBS = $(CELL_SLOW_LIB) build/lane/views/ttp_lane_slow.lib
build/top/resynth/ttp_top.v: export SYNTH_LEFS = $(TECH_LEFS) build/lane/views/ttp_lane.lef
build/top/resynth/ttp_top.v: export SYNTH_RTL = $(NEW_TOP_RTL)
build/top/resynth/ttp_top.v: export SYNTH_SDC = constraints/ttp_top.func.sdc
build/top/resynth/ttp_top.v: export SYNTH_PARAMETERS =
build/top/resynth/ttp_top.v: export SYNTH_BLACKBOXES = ttp_lane
build/top/resynth/ttp_top.v: build/top/stamps/resynth
	mkdir -p $(@D)
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)
	flow/scripts/count_cells.py $@ > $(@D)/counts.txt

# One level's patch: level, LEF files, results folder, then variables for the final stages. The
# router's session writes the patched nets' routes, and the splice puts them into the base DEF, whose
# every other line stays as it was.
define eco_level
	rm -rf build/$(1)/eco/work
	mkdir -p build/$(1)/eco/work $(3)
	flow/scripts/eco_def.py prepare build/$(1)/final/ttp_$(1).def flow/eco/ttp_$(1).patch \
	  build/$(1)/eco/work/scratch.def --nets build/$(1)/eco/work/nets.txt
	LEFS="$(2)" DEF=build/$(1)/eco/work/scratch.def NETS=build/$(1)/eco/work/nets.txt PATCH=flow/eco/ttp_$(1).patch \
	  ECO_LAYERS=$(ECO_LAYERS) ECO_PIN_HALO_UM=$(ECO_PIN_HALO_UM) REPORTS=build/$(1)/eco/work \
	  ROUTED_DEF=build/$(1)/eco/work/routed.def $(PNR_RUN) flow/scripts/eco_route.tcl > build/$(1)/eco/route.log 2>&1 \
	  || (tail -20 build/$(1)/eco/route.log; false)
	grep -q '^antenna violations: 0$$' build/$(1)/eco/route.log || (echo "antenna violations after the patch"; false)
	test ! -s build/$(1)/eco/work/eco_route_drc.rpt || (echo "routing violations after the patch"; false)
	flow/scripts/eco_def.py splice build/$(1)/final/ttp_$(1).def flow/eco/ttp_$(1).patch build/$(1)/eco/work/routed.def \
	  build/$(1)/eco/work/patched.def --released build/$(1)/eco/work/eco_released.txt --summary build/$(1)/eco/nets.tsv
	LEFS="$(2)" DEF=build/$(1)/eco/work/patched.def ODB=$(3)/6_1_fill.odb $(PNR_RUN) flow/scripts/eco_db.tcl \
	  > build/$(1)/eco/db.log 2>&1 || (tail -20 build/$(1)/eco/db.log; false)
	cp build/$(1)/results/ihp-sg13g2/ttp_$(1)/base/6_final.sdc $(3)/6_1_fill.sdc
	$($(call upper,$(1))_FLOW) FLOW_VARIANT=eco $(4) do-6_report do-gds
	cp $(3)/6_final.def build/$(1)/eco/ttp_$(1).def
	cp $(3)/6_final.gds build/$(1)/eco/ttp_$(1).gds
endef
upper = $(if $(filter lane,$(1)),LANE,TOP)

# Timing of the patched level at one corner, at the layout's grade as in the stage reports: level, corner,
# libraries
eco_report = DESIGN_NAME=ttp_$(1) ODB=build/$(1)/results/ihp-sg13g2/ttp_$(1)/eco/6_final.odb SDC=build/$(1)/grade.sdc LIBS="$(3)" \
  CORNER=$(2) PARASITICS=build/$(1)/results/ihp-sg13g2/ttp_$(1)/eco/6_final_$(2).spef CLOCKS=propagated \
  REPORT=build/$(1)/eco/timing_$(2).rpt $(PNR_RUN) flow/scripts/report_timing.tcl > build/$(1)/eco/timing_$(2).log 2>&1 \
  || (tail -20 build/$(1)/eco/timing_$(2).log; false)

# Worst slack through each net of the patch: level, corner, libraries
eco_paths = DESIGN_NAME=ttp_$(1) ODB=build/$(1)/results/ihp-sg13g2/ttp_$(1)/eco/6_final.odb SDC=build/$(1)/grade.sdc \
  LIBS="$(3)" CORNER=$(2) PARASITICS=build/$(1)/results/ihp-sg13g2/ttp_$(1)/eco/6_final_$(2).spef PATCH=flow/eco/ttp_$(1).patch \
  REPORT=build/$(1)/eco/paths_$(2).rpt $(PNR_RUN) flow/scripts/eco_paths.tcl > build/$(1)/eco/paths_$(2).log 2>&1 \
  || (tail -20 build/$(1)/eco/paths_$(2).log; false)

# Partition
ifneq ($(ECO_PATCH_lane),)
eco-lane: build/lane/eco/ttp_lane.gds
else
eco-lane eco-views-lane resynth-lane:
	$(call no_eco,lane)
endif

build/lane/stamps/eco: build/lane/final/ttp_lane.gds build/lane/grade.sdc FORCE
	$(STAMP) $@ build/lane/final/ttp_lane.def build/lane/grade.sdc flow/eco/ttp_lane.patch flow/scripts/eco_def.py flow/scripts/eco_route.tcl \
	  flow/scripts/eco_db.tcl flow/scripts/eco_paths.tcl flow/lane/config.mk --text "$(ECO_LAYERS) $(ECO_PIN_HALO_UM)"

build/lane/eco/ttp_lane.gds: build/lane/stamps/eco
	$(call eco_level,lane,$(TECH_LEFS) $(SRAM_LEFS),$(LANE_ECO),)
	$(call corner_spefs,lane,$(LANE_ECO),$(TECH_LEFS) $(SRAM_LEFS))
	$(call eco_report,lane,slow,$(call corner_libs,slow))
	$(call eco_report,lane,fast,$(call corner_libs,fast))
	$(call eco_paths,lane,slow,$(call corner_libs,slow))
	$(call eco_paths,lane,fast,$(call corner_libs,fast))
	head -12 build/lane/eco/timing_slow.rpt; sed -n 3,6p build/lane/eco/timing_fast.rpt

build/lane/eco/ttp_lane.def: build/lane/eco/ttp_lane.gds

# Partition views of the patched layout, for the patched top. The abstract must equal the base's, which
# stays the one that the top and the hand-off take.
ECO_LANE_VIEWS = $(addprefix build/lane/eco/views/ttp_lane_,slow.lib fast.lib typ.lib)

ifneq ($(ECO_PATCH_lane),)
eco-views-lane: build/lane/eco/views/ttp_lane.lef $(ECO_LANE_VIEWS)
endif

build/lane/stamps/eco-views: build/lane/eco/ttp_lane.gds build/lane/views/ttp_lane.sdc FORCE
	$(STAMP) $@ $(LANE_ECO)/6_final.odb $(LANE_ECO)/6_final_slow.spef $(LANE_ECO)/6_final_fast.spef \
	  $(LANE_ECO)/6_final_typ.spef build/lane/views/ttp_lane.sdc flow/scripts/views.tcl

build/lane/eco/views/ttp_lane_%.lib: build/lane/stamps/eco-views
	mkdir -p $(@D)
	DESIGN_NAME=ttp_lane CORNER=$* ODB=$(LANE_ECO)/6_final.odb SPEF=$(LANE_ECO)/6_final_$*.spef \
	  SDC=build/lane/views/ttp_lane.sdc LIBS="$(call corner_libs,$*)" LIBERTY=$@ \
	  $(if $(filter slow,$*),ABSTRACT=build/lane/eco/views/ttp_lane.lef) \
	  $(PNR_RUN) flow/scripts/views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

# The database read back from the DEF lists the supply pins first, so the abstract is compared block by block.
build/lane/eco/views/ttp_lane.lef: build/lane/eco/views/ttp_lane_slow.lib
	flow/scripts/same_abstract.py build/lane/views/ttp_lane.lef $@

# Top, on the patched partition's views and GDS, or on the base's where the partition has no change
ifneq ($(ECO_PATCH_top),)
eco-top: build/top/eco/ttp_top.gds
else
eco-top eco-views-top resynth-top:
	$(call no_eco,top)
endif

ECO_TOP_LANE_GDS = $(if $(ECO_PATCH_lane),build/lane/eco/ttp_lane.gds,build/lane/final/ttp_lane.gds)
ECO_TOP_LANE_VIEWS = $(if $(ECO_PATCH_lane),build/lane/eco/views,build/lane/views)
ECO_TOP_SETTINGS = ADDITIONAL_GDS=$(ECO_TOP_LANE_GDS) \
  SLOW_LIB_FILES="$(CELL_LIB_slow) $(ECO_TOP_LANE_VIEWS)/ttp_lane_slow.lib" \
  FAST_LIB_FILES="$(CELL_LIB_fast) $(ECO_TOP_LANE_VIEWS)/ttp_lane_fast.lib" \
  TYP_LIB_FILES="$(CELL_LIB_typ) $(ECO_TOP_LANE_VIEWS)/ttp_lane_typ.lib"
eco_top_libs = $(CELL_LIB_$(1)) $(ECO_TOP_LANE_VIEWS)/ttp_lane_$(1).lib
ECO_TOP_LANE_LIBS = $(addprefix $(ECO_TOP_LANE_VIEWS)/ttp_lane_,slow.lib fast.lib typ.lib)

build/top/stamps/eco: build/top/final/ttp_top.gds build/top/grade.sdc $(ECO_TOP_LANE_GDS) $(ECO_TOP_LANE_LIBS) \
  $(ECO_TOP_LANE_VIEWS)/ttp_lane.lef FORCE
	$(STAMP) $@ build/top/final/ttp_top.def build/top/grade.sdc flow/eco/ttp_top.patch flow/scripts/eco_def.py flow/scripts/eco_route.tcl \
	  flow/scripts/eco_db.tcl flow/scripts/eco_paths.tcl flow/top/config.mk $(ECO_TOP_LANE_GDS) $(ECO_TOP_LANE_LIBS) \
	  --text "$(ECO_LAYERS) $(ECO_PIN_HALO_UM)"

build/top/eco/ttp_top.gds: build/top/stamps/eco
	$(call eco_level,top,$(TECH_LEFS) build/lane/views/ttp_lane.lef,$(TOP_ECO),$(ECO_TOP_SETTINGS))
	$(call corner_spefs,top,$(TOP_ECO),$(TECH_LEFS) build/lane/views/ttp_lane.lef)
	$(call eco_report,top,slow,$(call eco_top_libs,slow))
	$(call eco_report,top,fast,$(call eco_top_libs,fast))
	$(call eco_paths,top,slow,$(call eco_top_libs,slow))
	$(call eco_paths,top,fast,$(call eco_top_libs,fast))
	head -12 build/top/eco/timing_slow.rpt; sed -n 3,6p build/top/eco/timing_fast.rpt

build/top/eco/ttp_top.def: build/top/eco/ttp_top.gds

# Top views of the patched layout, by the base's method
ECO_TOP_VIEWS = $(addprefix build/top/eco/views/ttp_top_,slow.lib fast.lib typ.lib)

ifneq ($(ECO_PATCH_top),)
eco-views-top: build/top/eco/views/ttp_top.lef $(ECO_TOP_VIEWS)
endif

build/top/stamps/eco-views: build/top/eco/ttp_top.gds build/top/views/ttp_top.sdc $(ECO_TOP_LANE_LIBS) FORCE
	$(STAMP) $@ $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final_slow.spef $(TOP_ECO)/6_final_fast.spef \
	  $(TOP_ECO)/6_final_typ.spef build/top/views/ttp_top.sdc flow/scripts/views.tcl $(ECO_TOP_LANE_LIBS)

build/top/eco/views/ttp_top_%.lib: build/top/stamps/eco-views
	mkdir -p $(@D)
	DESIGN_NAME=ttp_top CORNER=$* ODB=$(TOP_ECO)/6_final.odb SPEF=$(TOP_ECO)/6_final_$*.spef \
	  SDC=build/top/views/ttp_top.sdc LIBS="$(call eco_top_libs,$*)" LIBERTY=$@ \
	  $(if $(filter slow,$*),ABSTRACT=build/top/eco/views/ttp_top.lef) \
	  $(PNR_RUN) flow/scripts/views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

build/top/eco/views/ttp_top.lef: build/top/eco/views/ttp_top_slow.lib

# Pictures of the changed levels
eco-pictures: $(if $(ECO_PATCH_lane),build/lane/eco/ttp_lane.png) $(if $(ECO_PATCH_top),build/top/eco/ttp_top.png)

build/lane/eco/ttp_lane.png: build/lane/eco/ttp_lane.gds flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(PICTURE_LEFS)" DEF=build/lane/eco/ttp_lane.def PICTURE=$@ WIDTH=800 \
	  openroad -exit -no_init flow/scripts/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; false)

build/top/eco/ttp_top.png: build/top/eco/ttp_top.gds flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEFS) build/lane/views/ttp_lane.lef" DEF=build/top/eco/ttp_top.def \
	  PICTURE=$@ WIDTH=800 openroad -exit -no_init flow/scripts/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; false)

eco: $(if $(ECO_PATCH_lane),eco-views-lane resynth-lane,eco-lane) $(if $(ECO_PATCH_top),eco-top eco-views-top resynth-top,eco-top)
