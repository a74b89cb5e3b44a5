# Hand-off of both levels to chip integration, collected under build/handoff with a manifest

.PHONY: handoff handoff-sdc handoff-sdc-check handoff-sdc-bad

HANDOFF ?= $(BUILD_ROOT)/handoff
HANDOFF_LEVELS = lane top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast

# The plain constraints and their check go by sign-off configuration, that is by level and grade
# (lane_160 is the partition at 160 MHz, lane_lags6 the six-lag derivative's). Both grades share the layout,
# views and parasitics.
HANDOFF_CONFIGS = $(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES),$(level)$(CONFIG_SUFFIX)$(call grade_suffix,$(grade))))
config_level = $(firstword $(subst _, ,$(1)))

handoff: $(HANDOFF)/lane/MANIFEST.txt $(HANDOFF)/top/MANIFEST.txt

# Parasitics of each corner
# The flow extracts once, with the kit's nominal rules, while sign-off writes a SPEF for each corner,
# with the capacitance raised at the slow corner and lowered at the fast one. The hand-off takes
# sign-off's, from a run of its parasitics check alone on the final layout, by the 133 MHz configuration.
# That run gets a folder of its own, since every sign-off run empties its folder first.
EXTRACTION = $(HANDOFF)/extraction
EXTRACTION_CORNER_slow = slow_1p08V_125C
EXTRACTION_CORNER_typ = typ_1p20V_25C
EXTRACTION_CORNER_fast = fast_1p32V_m40C
extraction_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(EXTRACTION)/ttp_$(1)/parasitics/$(EXTRACTION_CORNER_$(corner)).spef)

$(HANDOFF)/stamps/extract-lane: $(BUILD_ROOT)/lane/final/ttp_lane.gds
$(HANDOFF)/stamps/extract-top: $(BUILD_ROOT)/top/final/ttp_top.gds $(BUILD_ROOT)/lane/final/ttp_lane.gds $(BUILD_ROOT)/lane/views/ttp_lane.lef

$(HANDOFF)/stamps/extract-%: FORCE
	$(STAMP) $@ $(BUILD_ROOT)/$*/final/ttp_$*.def signoff/ttp_$*$(CONFIG_SUFFIX).toml $(if $(filter top,$*),$(BUILD_ROOT)/lane/views/ttp_lane.lef $(BUILD_ROOT)/lane/final/ttp_lane.def)

$(call extraction_spefs,%): $(HANDOFF)/stamps/extract-%
	mkdir -p $(EXTRACTION)
	$(SIGNOFF) run signoff/ttp_$*$(CONFIG_SUFFIX).toml -j $(NUM_CORES) --only parasitics --out $(EXTRACTION)/ttp_$* \
	  > $(EXTRACTION)/ttp_$*.log 2>&1 || (tail -20 $(EXTRACTION)/ttp_$*.log; false)

# Plain constraints
# The committed constraints count port budgets from the clock arrival that a procedure of the sign-off
# command measures on the layout. The hand-off gets one SDC for each grade, mode and corner with those
# arrivals written in as numbers, from the final database and the corner's SPEF, and with the core period
# of the grade. The inputs default to this checkout's layouts and can point at a copy of earlier ones:
#   HANDOFF_FINAL_lane, HANDOFF_FINAL_top  folders holding 6_final.odb
#   HANDOFF_SPEF_lane, HANDOFF_SPEF_top    folders holding each corner's SPEF, named as sign-off names it
#   HANDOFF_LANE_VIEWS                     folder of the partition's Liberty views, for the top
HANDOFF_FINAL_lane ?= $(LANE_RESULTS)
HANDOFF_FINAL_top ?= $(TOP_RESULTS)
HANDOFF_SPEF_lane ?= $(EXTRACTION)/ttp_lane/parasitics
HANDOFF_SPEF_top ?= $(EXTRACTION)/ttp_top/parasitics
HANDOFF_LANE_VIEWS ?= $(BUILD_ROOT)/lane/views
HANDOFF_SDC = $(HANDOFF)/sdc

# Timing sessions are small, so they keep to four threads and can run side by side.
handoff-sdc handoff-sdc-check handoff-sdc-bad $(HANDOFF_SDC)/%.sdc $(HANDOFF)/sdc-check/%.rpt: NUM_CORES = 4

handoff_odb = $(HANDOFF_FINAL_$(1))/6_final.odb
handoff_spef = $(HANDOFF_SPEF_$(1))/$(EXTRACTION_CORNER_$(2)).spef
handoff_libs = $(if $(filter lane,$(1)),$(call corner_libs,$(2)),$(CELL_LIB_$(2)) $(HANDOFF_LANE_VIEWS)/ttp_lane_$(2).lib)
handoff_inputs = $(call handoff_odb,$(1)) $(call handoff_spef,$(1),$(3)) $(call handoff_libs,$(1),$(3)) \
  constraints/ttp_$(1).$(2).sdc signoff/ttp_$(4).toml

# One session of the router on a configuration, mode and corner: script, configuration, mode, corner, then
# variables. The configuration's variables of the mode go first, as sign-off gives them.
handoff_session = $(VARS_ttp_$(2).$(3)) DESIGN_NAME=ttp_$(call config_level,$(2)) MODE=$(3) CORNER=$(4) \
  LIBS="$(call handoff_libs,$(call config_level,$(2)),$(4))" ODB=$(call handoff_odb,$(call config_level,$(2))) \
  SPEF=$(call handoff_spef,$(call config_level,$(2)),$(4)) SDC=constraints/ttp_$(call config_level,$(2)).$(3).sdc $(5) \
  $(PNR_RUN) flow/scripts/$(1)

handoff_sdcs = $(foreach config,$(HANDOFF_CONFIGS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SDC)/ttp_$(config).$(mode).$(corner).sdc)))

handoff-sdc: $(handoff_sdcs)

# Rules of one configuration, mode and corner: configuration, mode, corner
define handoff_sdc_rule
$(HANDOFF_SDC)/ttp_$(1).$(2).$(3).sdc: $(call handoff_inputs,$(call config_level,$(1)),$(2),$(3),$(1)) flow/scripts/handoff_sdc.tcl
	mkdir -p $$(@D)
	$$(call handoff_session,handoff_sdc.tcl,$(1),$(2),$(3),OUT=$$@) > $$@.log 2>&1 || (tail -5 $$@.log; false)
endef
$(foreach config,$(HANDOFF_CONFIGS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(config),$(mode),$(corner))))))

# Equivalence of the plain constraints with sign-off's: worst setup and hold slack over all paths, the
# paths from the inputs and those to the outputs, and each port, under either SDC in its own session, must
# agree within HANDOFF_SDC_TOLERANCE (ns) at every grade, mode and corner.
HANDOFF_SDC_CHECK = $(HANDOFF)/sdc-check
HANDOFF_SDC_TOLERANCE = 0.005
compare_slack = flow/scripts/compare_slack.py --levels $(1) --modes $(2) --corners $(3) \
  --tolerance $(HANDOFF_SDC_TOLERANCE)

handoff-sdc-check: handoff-sdc-bad $(foreach config,$(HANDOFF_CONFIGS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach sdc,signoff handoff,$(HANDOFF_SDC_CHECK)/$(config).$(mode).$(corner).$(sdc).rpt))))
	$(call compare_slack,$(HANDOFF_CONFIGS),$(HANDOFF_MODES),$(HANDOFF_CORNERS)) --table $(HANDOFF_SDC_CHECK)/table.rst \
	  $(HANDOFF_SDC_CHECK) | tee $(HANDOFF_SDC_CHECK)/summary.txt; exit $${PIPESTATUS[0]}

define handoff_check_rule
$(HANDOFF_SDC_CHECK)/$(1).$(2).$(3).signoff.rpt: $(call handoff_inputs,$(call config_level,$(1)),$(2),$(3),$(1)) \
  flow/scripts/sdc_slack.tcl
	mkdir -p $$(@D)
	$$(call handoff_session,sdc_slack.tcl,$(1),$(2),$(3),REPORT=$$@) > $$@.log 2>&1 || (tail -5 $$@.log; false)

$(HANDOFF_SDC_CHECK)/$(1).$(2).$(3).handoff.rpt: $(call handoff_inputs,$(call config_level,$(1)),$(2),$(3),$(1)) \
  $(HANDOFF_SDC)/ttp_$(1).$(2).$(3).sdc flow/scripts/sdc_slack.tcl
	mkdir -p $$(@D)
	$$(call handoff_session,sdc_slack.tcl,$(1),$(2),$(3),REPORT=$$@ SDC=$(HANDOFF_SDC)/ttp_$(1).$(2).$(3).sdc) \
	  > $$@.log 2>&1 || (tail -5 $$@.log; false)
endef
$(foreach config,$(HANDOFF_CONFIGS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_rule,$(config),$(mode),$(corner))))))

# Bad inputs, on the partition in the functional mode at the slow corner. The generator must stop on a
# missing layout, on a clock that the layout lacks and on a clock that gives no arrival. The comparison
# must refuse the constraints with every budget counted from the clock's edge, as they would be with the
# reference registers of at_mean_arrival left out, and a report that lacks a figure.
HANDOFF_BAD = $(HANDOFF)/bad
bad_generator = $(call handoff_session,handoff_sdc.tcl,lane,func,slow,OUT=$(HANDOFF_BAD)/$(1).sdc $(2)) \
  > $(HANDOFF_BAD)/$(1).log 2>&1; test $$? -eq 1 && grep '^handoff_sdc: $(3)' $(HANDOFF_BAD)/$(1).log
edge_budgets = proc at_mean_arrival {clock} {set_propagated_clock [all_clocks]; list -clock $$clock}

handoff-sdc-bad: $(call handoff_inputs,lane,func,slow,lane) flow/scripts/handoff_sdc.tcl flow/scripts/sdc_slack.tcl
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/check
	$(call bad_generator,layout,ODB=$(HANDOFF_BAD)/missing.odb,.*missing.odb not found)
	sed 's/at_mean_arrival core_clk/at_mean_arrival core_clock/' constraints/ttp_lane.func.sdc > $(HANDOFF_BAD)/clock.sdc
	$(call bad_generator,clock,SDC=$(HANDOFF_BAD)/clock.sdc,reading the layout and .*clock.sdc)
	{ cat constraints/ttp_lane.func.sdc; echo 'create_clock -name test_clk -period 40 [get_ports test_mode]'; } \
	  > $(HANDOFF_BAD)/figure.sdc
	$(call bad_generator,figure,SDC=$(HANDOFF_BAD)/figure.sdc,no .*arrival of test_clk)
	{ echo '$(edge_budgets)'; cat constraints/ttp_lane.func.sdc; } > $(HANDOFF_BAD)/edge.sdc
	$(call handoff_session,sdc_slack.tcl,lane,func,slow,REPORT=$(HANDOFF_BAD)/check/lane.func.slow.signoff.rpt) \
	  > $(HANDOFF_BAD)/check/signoff.log 2>&1
	$(call handoff_session,sdc_slack.tcl,lane,func,slow,REPORT=$(HANDOFF_BAD)/check/lane.func.slow.handoff.rpt \
	  SDC=$(HANDOFF_BAD)/edge.sdc) > $(HANDOFF_BAD)/check/handoff.log 2>&1
	$(call compare_slack,lane,func,slow) $(HANDOFF_BAD)/check > $(HANDOFF_BAD)/edge.log; test $$? -eq 1
	grep '^FAIL  lane func slow: setup over inputs paths' $(HANDOFF_BAD)/edge.log
	sed -i '/^hold outputs/d' $(HANDOFF_BAD)/check/lane.func.slow.handoff.rpt
	$(call compare_slack,lane,func,slow) $(HANDOFF_BAD)/check > $(HANDOFF_BAD)/missing.log; test $$? -eq 1
	grep '^FAIL  lane func slow: no hold slack over outputs paths' $(HANDOFF_BAD)/missing.log
	@echo "The generator refused a missing layout, a missing clock and a clock without an arrival, and the"
	@echo "comparison refused budgets counted from the clock's edge and a report without a figure."

HANDOFF_GRADE_NOTE ?= One layout serves both core-clock grades, 133 MHz (core clock 7.518 ns) and 160 MHz (6.25 ns).

# Files of each level: layout, abstract, timing views, netlist, parasitics and plain constraints of both grades
handoff_level_sdcs = $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SDC)/ttp_$(1)$(CONFIG_SUFFIX)$(call grade_suffix,$(grade)).$(mode).$(corner).sdc)))

handoff_sources = $(BUILD_ROOT)/$(1)/final/ttp_$(1).gds $(BUILD_ROOT)/$(1)/views/ttp_$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_ROOT)/$(1)/views/ttp_$(1)_$(corner).lib) \
  $(call extraction_spefs,$(1)) $(call handoff_level_sdcs,$(1))

# Only constraints that have passed the equivalence check are collected.
$(HANDOFF)/stamps/collect-lane: $(call handoff_sources,lane) handoff-sdc-check
$(HANDOFF)/stamps/collect-top: $(call handoff_sources,top) handoff-sdc-check

$(HANDOFF)/stamps/collect-%: FORCE
	$(STAMP) $@ $(call handoff_sources,$*) $(BUILD_ROOT)/$*/results/ihp-sg13g2/ttp_$*/base/6_final.v $(BUILD_ROOT)/$*/final/ttp_$*.def \
	  flow/scripts/manifest.py scripts/check_spares.py

# The netlist is the one written from the final database, without the physical-only cells. The spare list
# gives each spare cell's kind, master, place and island, for metal-only changes.
handoff_spares = scripts/check_spares.py list $(if $(filter lane,$(1)),partition $(BUILD_ROOT)/lane/final/ttp_lane.def $(LANE_LEFS),\
  top $(BUILD_ROOT)/top/final/ttp_top.def $(TOP_LEFS)) --out $(2)

$(HANDOFF)/%/MANIFEST.txt: $(HANDOFF)/stamps/collect-%
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BUILD_ROOT)/$*/final/ttp_$*.gds $(BUILD_ROOT)/$*/views/ttp_$*.lef $(call handoff_level_sdcs,$*) $(@D)
	cp $(BUILD_ROOT)/$*/results/ihp-sg13g2/ttp_$*/base/6_final.v $(@D)/ttp_$*.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(BUILD_ROOT)/$*/views/ttp_$*_$(corner).lib $(@D); \
	  cp $(EXTRACTION)/ttp_$*/parasitics/$(EXTRACTION_CORNER_$(corner)).spef $(@D)/ttp_$*_$(corner).spef;)
	$(call handoff_spares,$*,$(@D)/ttp_$*_spares.csv)
	flow/scripts/manifest.py $(@D) --title "ttp_$* for chip integration: file, bytes, SHA-256" \
	  --note "$(HANDOFF_GRADE_NOTE)" \
	  --note "The SPEF files are sign-off's extraction of the final layout, one for each corner." \
	  --note "The SDC files are plain, one for each grade, mode and corner, with the clock arrivals of that corner." \
	  $(if $(CONFIG_SUFFIX),,--note "ttp_$*.MODE.CORNER.sdc are the 133 MHz grade's and ttp_$*_160.MODE.CORNER.sdc the 160 MHz grade's.") \
	  --note "The spare list gives every spare cell's kind, master, lower left corner (um), orientation and island."
	cat $@
