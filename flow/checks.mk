# Own checks of the routed levels, for what sign-off does not judge, each with a bad input it must refuse

.PHONY: own-checks check-flat-timing check-clock-tree check-gray-buses check-tm2-spacing check-antenna check-routed
.PHONY: check-flat-timing-bad check-clock-tree-bad check-gray-buses-bad check-tm2-spacing-bad check-antenna-bad

CHECKS = $(BUILD_ROOT)/checks
CHECK_TIMEOUT = 900

# Core-clock grades
# One layout is signed off at 133 MHz, the constraints' own core period of 7.518 ns, and at 160 MHz. A
# check that depends on the period runs at GRADE, with its reports in folders ending in _160 at the
# faster grade, and the Makefile gives each such target a twin for it (check-flat-timing-160). The
# constraints take their variables from the grade's sign-off configuration, ttp_LEVEL or ttp_LEVEL_160.
GRADES ?= 133 160
GRADE ?= 133
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
grade_suffix = $(if $(filter 133,$(1)),,_$(1))
GRADE_SUFFIX := $(CONFIG_SUFFIX)$(call grade_suffix,$(GRADE))

# Variables of each configuration and mode, as NAME=value words (VARS_ttp_lane_160.func). A mode that
# sets none reads the constraints' defaults, so the same names are never passed on from the caller.
CONFIGS = $(foreach level,lane top,$(foreach grade,$(GRADES),ttp_$(level)$(CONFIG_SUFFIX)$(call grade_suffix,$(grade))))
$(foreach config,$(CONFIGS),$(foreach mode,func shift,\
  $(eval VARS_$(config).$(mode) := $(shell scripts/mode_vars.py signoff/$(config).toml $(mode)))\
  $(if $(filter 0,$(.SHELLSTATUS)),,$(error reading the variables of signoff/$(config).toml failed))))
unexport $(sort $(foreach config,$(CONFIGS),$(foreach mode,func shift,\
  $(foreach word,$(VARS_$(config).$(mode)),$(firstword $(subst =, ,$(word)))))))

# The variables of a level and mode at GRADE
grade_vars = $(VARS_ttp_$(1)$(GRADE_SUFFIX).$(2))

# The timing checks run beside a sign-off run of eight threads, so they keep to four.
check-flat-timing check-clock-tree check-gray-buses: NUM_CORES = 4
check-flat-timing-bad check-clock-tree-bad check-gray-buses-bad: NUM_CORES = 4

# Each level's netlist and parasitics come from its last sign-off run where that has written both, and
# from the flow's final stage otherwise, whose corner copies scale the nominal extraction as sign-off does.
# Both grades sign off the same layout, so the 133 MHz run serves either.
SPEF_CORNER_slow = slow_1p08V_125C
SPEF_CORNER_fast = fast_1p32V_m40C
signoff_spef = build/signoff/ttp_$(1)$(CONFIG_SUFFIX)/parasitics/$(SPEF_CORNER_$(2)).spef
from_signoff = $(and $(wildcard build/signoff/ttp_$(1)$(CONFIG_SUFFIX)/layout/final.v),$(wildcard $(call signoff_spef,$(1),$(2))))
flow_results = $(BUILD_ROOT)/$(1)/results/ihp-sg13g2/ttp_$(1)/base
flat_netlist = $(if $(call from_signoff,$(1),$(2)),build/signoff/ttp_$(1)$(CONFIG_SUFFIX)/layout/final.v,$(call flow_results,$(1))/6_final.v)
flat_spef = $(if $(call from_signoff,$(1),$(2)),$(call signoff_spef,$(1),$(2)),$(call flow_results,$(1))/6_final_$(2).spef)

# A session on the flat hierarchy at GRADE: script, mode, corner, report, then any variable to override.
# CHECK_SDC_DIR=folder takes the top's constraints from elsewhere, such as a copy of a commit's. The
# partitions' own crossing bounds are read after them.
CHECK_SDC_DIR ?= constraints
flat_check = $(call grade_vars,top,$(2)) MODE=$(2) CORNER=$(3) \
  SDC="$(CHECK_SDC_DIR)/ttp_top.$(2).sdc constraints/ttp_top.flat.sdc" LEFS="$(TECH_LEFS) $(SRAM_LEFS)" LIBS="$(call corner_libs,$(3))" \
  TOP_NETLIST=$(call flat_netlist,top,$(3)) TOP_SPEF=$(call flat_spef,top,$(3)) \
  LANE_NETLIST=$(call flat_netlist,lane,$(3)) LANE_SPEF=$(call flat_spef,lane,$(3)) REPORT=$(4) $(5) \
  timeout $(CHECK_TIMEOUT) $(PNR_RUN) $(1)

# One session: script, report folder (the grade's suffix is added), mode, corner, overrides. It prints the
# verdict lines, and the run's status is kept in status when it is worse.
flat_session = echo "$(2) in $(3) mode at the $(4) corner, $(GRADE) MHz grade"; \
  $(call flat_check,scripts/$(1),$(3),$(4),$(CHECKS)/$(2)$(GRADE_SUFFIX)/$(3)_$(4).rpt,$(5)) \
  > $(CHECKS)/$(2)$(GRADE_SUFFIX)/$(3)_$(4).log 2>&1; code=$$?; \
  grep -E '^(READ|PASS|FAIL|ERROR|PASSED|FAILED|      )' $(CHECKS)/$(2)$(GRADE_SUFFIX)/$(3)_$(4).log \
  || tail -5 $(CHECKS)/$(2)$(GRADE_SUFFIX)/$(3)_$(4).log; test $$code -le $$status || status=$$code;

# Every mode and corner given, failing with the worst status of them
flat_sessions = mkdir -p $(CHECKS)/$(2)$(GRADE_SUFFIX); status=0; \
  $(foreach mode,$(3),$(foreach corner,$(4),$(call flat_session,$(1),$(2),$(mode),$(corner),$(5)))) exit $$status

# All of them, each run to its end whatever the others give
own-checks:
	status=0; for check in check-flat-timing check-flat-timing-160 check-clock-tree check-gray-buses check-tm2-spacing \
	  check-antenna; do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

# Floorplan and scan targets of both routed levels
check-routed: $(BUILD_ROOT)/lane/final/ttp_lane.gds $(BUILD_ROOT)/top/final/ttp_top.gds
	scripts/check_floorplan.py partition --routed $(PARTITION_FLOORPLAN_ARGS) $(BUILD_ROOT)/lane/final/ttp_lane.def $(FLOW_DIR)/lane/config.mk $(LANE_LEFS)
	scripts/check_floorplan.py top --routed $(BUILD_ROOT)/top/final/ttp_top.def $(FLOW_DIR)/top/config.mk $(TOP_LEFS)

# Flat timing: setup and hold at both corners, with the boundary paths of every partition. Shift mode runs
# at 40 ns in either grade, so the 160 MHz grade times the functional mode alone.
FLAT_TIMING_MODES = $(if $(filter 133,$(GRADE)),func shift,func)

check-flat-timing: check-flat-timing-bad
	@$(call flat_sessions,check_flat_timing.tcl,flat_timing,$(FLAT_TIMING_MODES),slow fast)

# Clock trees: insertion and skew over both levels in the functional mode, at both corners
check-clock-tree: check-clock-tree-bad
	@$(call flat_sessions,check_clock_tree.tcl,clock_tree,func,slow fast)

# Gray pointer buses: delay and spread of every bit in the functional mode, at both corners
check-gray-buses: check-gray-buses-bad
	@$(call flat_sessions,check_gray_buses.tcl,gray_buses,func,slow fast)

# TopMetal2 spacing of both routed levels, by the kit's layer table and rule values
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
tm2_check = timeout $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py --layers $(KLAYOUT_TECH)/sg13g2.lyp \
  --rules $(KLAYOUT_TECH)/drc/rule_decks/sg13g2_tech_default.json

check-tm2-spacing: check-tm2-spacing-bad
	mkdir -p $(CHECKS)/tm2_spacing
	status=0; \
	$(tm2_check) $(BUILD_ROOT)/top/final/ttp_top.gds > $(CHECKS)/tm2_spacing/ttp_top.log; code=$$?; \
	cat $(CHECKS)/tm2_spacing/ttp_top.log; test $$code -le $$status || status=$$code; \
	$(tm2_check) --none-expected $(BUILD_ROOT)/lane/final/ttp_lane.gds > $(CHECKS)/tm2_spacing/ttp_lane.log; code=$$?; \
	cat $(CHECKS)/tm2_spacing/ttp_lane.log; test $$code -le $$status || status=$$code; \
	exit $$status

# Antenna ratios of the top's merged GDS by a stricter copy of the kit's deck, which counts a diffusion
# only from the metal that joins it. ANTENNA_GDS=file checks another top layout, such as an older one.
ANTENNA = $(BUILD_ROOT)/antenna
ANTENNA_GDS ?= $(BUILD_ROOT)/top/final/ttp_top.gds
ANTENNA_TIMEOUT = 7200
antenna_check = scripts/check_antenna.py --deck $(KLAYOUT_TECH)/drc/rule_decks/antenna.drc --threads 4 \
  --timeout $(ANTENNA_TIMEOUT)

check-antenna: check-antenna-bad
	mkdir -p $(ANTENNA)/ttp_top
	$(antenna_check) --top ttp_top --work $(ANTENNA)/ttp_top $(ANTENNA_GDS) > $(ANTENNA)/ttp_top/check.txt; \
	code=$$?; cat $(ANTENNA)/ttp_top/check.txt; exit $$code

# Bad inputs: each timing check must refuse a copy of the parasitics with one net made slow, and must
# stop on a missing file, in the functional mode at the slow corner.
BAD = $(CHECKS)/bad$(GRADE_SUFFIX)
missing_spef = $(call flat_check,scripts/$(1),func,slow,$(BAD)/$(2)_missing.rpt,LANE_SPEF=$(BAD)/missing.spef) \
  > $(BAD)/$(2)_missing.log 2>&1; test $$? -eq 2 && grep -q "^ERROR  can't be checked: .*missing.spef" $(BAD)/$(2)_missing.log

# The step's net at u_lane0's pin at a thousand times its load. Any partition's read pointer logic may
# report it. On release 1.6's layouts the shared step register's net at thirty times left the read pointer
# with 0.385 ns of setup at 133 MHz, and a hundred gave -6.6 ns. Each partition has a step register of its
# own since release 1.9, on a far shorter net, which a hundred times left with 2.4 ns (member-02).
check-flat-timing-bad:
	mkdir -p $(BAD); rm -f $(BAD)/missing.spef
	scripts/scale_spef_net.py $(call flat_spef,top,slow) $(BAD)/step.spef --pin u_lane0:adv_step --factor 1000
	@$(call flat_check,scripts/check_flat_timing.tcl,func,slow,$(BAD)/flat_timing.rpt,TOP_SPEF=$(BAD)/step.spef) \
	  > $(BAD)/flat_timing.log 2>&1; test $$? -eq 1
	grep '^FAIL  setup slack' $(BAD)/flat_timing.log
	grep '^FAIL  u_lane[0-3] setup, adv_step into the read pointer logic' $(BAD)/flat_timing.log
	@$(call missing_spef,check_flat_timing.tcl,flat_timing)
	@echo "check_flat_timing.tcl refused a slow adv_step net and a missing SPEF"

# One leaf net of the core clock in every partition at a hundred times its load
check-clock-tree-bad:
	mkdir -p $(BAD); rm -f $(BAD)/missing.spef
	scripts/scale_spef_net.py $(call flat_spef,lane,slow) $(BAD)/leaf.spef \
	  --pin 'u_buffer.g_write_sync[0].u_sync.meta$$_DFF_PN0_:CLK' --factor 100
	@$(call flat_check,scripts/check_clock_tree.tcl,func,slow,$(BAD)/clock_tree.rpt,LANE_SPEF=$(BAD)/leaf.spef) \
	  > $(BAD)/clock_tree.log 2>&1; test $$? -eq 1
	grep '^FAIL  core_clk skew' $(BAD)/clock_tree.log
	@$(call missing_spef,check_clock_tree.tcl,clock_tree)
	@echo "check_clock_tree.tcl refused a slow clock leaf and a missing SPEF"

# Bit 3 of the write pointer in every partition at thirty times its load, which keeps it under the delay
# bound but not under the spread, and bit 5 of the read pointer at two thousand times. The first layouts
# with spare cells needed sixty times, which on the layouts of release 1.4 breaks the delay bound as well
# (7.466 ns, where thirty times gives 4.175 ns and a spread of 3.125 ns). On release 1.6's layouts a
# thousand times left the read pointer's bit at 4.745 ns, under its bound, and two thousand give 8.645 ns.
check-gray-buses-bad:
	mkdir -p $(BAD); rm -f $(BAD)/missing.spef
	scripts/scale_spef_net.py $(call flat_spef,lane,slow) $(BAD)/pointer_write.spef \
	  --pin 'u_capture.write_gray[3]$$_DFFE_PP_:Q' --factor 30
	scripts/scale_spef_net.py $(BAD)/pointer_write.spef $(BAD)/pointer.spef --pin 'u_buffer.read_gray[5]$$_DFF_PN0_:Q' --factor 2000
	@$(call flat_check,scripts/check_gray_buses.tcl,func,slow,$(BAD)/gray_buses.rpt,LANE_SPEF=$(BAD)/pointer.spef) \
	  > $(BAD)/gray_buses.log 2>&1; test $$? -eq 1
	grep '^PASS  u_lane0/u_buffer.g_write_sync delay' $(BAD)/gray_buses.log
	grep '^FAIL  u_lane0/u_buffer.g_write_sync spread' $(BAD)/gray_buses.log
	grep '^FAIL  u_lane0/u_capture.g_read_sync delay' $(BAD)/gray_buses.log
	@$(call missing_spef,check_gray_buses.tcl,gray_buses)
	@echo "check_gray_buses.tcl refused two slow pointer bits and a missing SPEF"

# Seven pairs of lines on the rule's edges, two of which break it, and a file that is no GDS
check-tm2-spacing-bad:
	mkdir -p $(BAD)
	$(KLAYOUT_PYTHON) tests/cases/tm2_bad/make_case.py $(KLAYOUT_TECH)/sg13g2.lyp $(BAD)/tm2_bad.gds
	$(tm2_check) $(BAD)/tm2_bad.gds > $(BAD)/tm2_bad.log; test $$? -eq 1
	grep '^FAIL' $(BAD)/tm2_bad.log | diff - tests/cases/tm2_bad/expected.txt
	$(tm2_check) tests/cases/tm2_bad/expected.txt > $(BAD)/tm2_unreadable.log; test $$? -eq 2
	@echo "check_tm2_spacing.py refused both bad inputs"

# Five gates on long wires, three of which break the rules, one only because its diode joins above the
# wire; then a file that is no GDS, and the case's report with a section renamed
ANTENNA_BAD = $(ANTENNA)/bad

check-antenna-bad:
	mkdir -p $(ANTENNA_BAD)
	$(KLAYOUT_PYTHON) tests/cases/antenna_bad/make_case.py $(KLAYOUT_TECH)/sg13g2.lyp $(ANTENNA_BAD)/antenna_bad.gds
	$(antenna_check) --top antenna_bad --work $(ANTENNA_BAD)/case $(ANTENNA_BAD)/antenna_bad.gds \
	  > $(ANTENNA_BAD)/case.txt; test $$? -eq 1
	grep -E '^(FAIL|Markers)' $(ANTENNA_BAD)/case.txt | diff - tests/cases/antenna_bad/expected.txt
	$(antenna_check) --top antenna_bad --work $(ANTENNA_BAD)/unreadable tests/cases/antenna_bad/expected.txt \
	  > $(ANTENNA_BAD)/unreadable.txt; test $$? -eq 2
	grep "^ERROR .*Stream has unknown format" $(ANTENNA_BAD)/unreadable.txt
	sed 's|<name>Ant.g</name>|<name>Ant.g_renamed</name>|' $(ANTENNA_BAD)/case/antenna_bad.lyrdb > $(ANTENNA_BAD)/no_section.lyrdb
	$(antenna_check) --top antenna_bad --work $(ANTENNA_BAD)/case --from-report $(ANTENNA_BAD)/no_section.lyrdb \
	  $(ANTENNA_BAD)/antenna_bad.gds > $(ANTENNA_BAD)/no_section.txt; test $$? -eq 2
	grep "^ERROR .*no section for Ant.g$$" $(ANTENNA_BAD)/no_section.txt
	@echo "check_antenna.py refused three bad gates, a file that is no GDS and a report without Ant.g"

# Standard-cell area of a routed partition by unit and kind: AREA_DEF=file (the flow's final DEF unless
# given). It must first refuse a copy of that DEF cut off inside its nets.
AREA_DEF ?= $(BUILD_ROOT)/lane/final/ttp_lane.def
AREA = $(BUILD_ROOT)/area
LANE_AREA_LEFS = $(TECH_LEFS) $(SRAM_LEFS)

.PHONY: area-split area-split-bad
area-split: area-split-bad
	flow/scripts/area_split.py $(AREA_DEF) $(LANE_AREA_LEFS)

area-split-bad:
	mkdir -p $(AREA)
	head -c $$(( $$(stat -c %s $(AREA_DEF)) * 9 / 10 )) $(AREA_DEF) > $(AREA)/truncated.def
	flow/scripts/area_split.py $(AREA)/truncated.def $(LANE_AREA_LEFS) > $(AREA)/truncated.log; test $$? -eq 2
	grep '^ERROR .*NETS has no END' $(AREA)/truncated.log
	flow/scripts/area_split.py $(AREA_DEF) $(TECH_LEFS) > $(AREA)/no_sram_lef.log; test $$? -eq 2
	grep '^ERROR .*no LEF holds RM_IHPSG13_' $(AREA)/no_sram_lef.log
	@echo "area_split.py refused a cut DEF and a DEF with masters missing from its LEFs"

# Four-lag release
# A clean build must give the four-lag design's netlists and routed DEFs byte for byte.
# flow/release_hashes.txt holds their hashes, written by make release-hashes from a build of the RTL,
# constraints and flow of release 1.10.
RELEASE_HASHES = flow/release_hashes.txt
RELEASE_FILES = build/lane/synth/ttp_lane.v build/top/synth/ttp_top.v build/lane/final/ttp_lane.def build/top/final/ttp_top.def

.PHONY: release-hashes check-release-hashes check-release-hashes-bad
release-hashes: $(RELEASE_FILES)
	{ echo "# SHA-256 of the four-lag design's netlists and DEFs, written by make release-hashes"; \
	  echo "# from a build of commit $$(git rev-parse --short HEAD)"; sha256sum $(RELEASE_FILES); } > $(RELEASE_HASHES)

check-release-hashes: check-release-hashes-bad $(RELEASE_FILES)
	scripts/check_hashes.py $(RELEASE_HASHES)

# A copy of the partition's netlist with one cell renamed, and a list with a line cut short
check-release-hashes-bad: build/lane/synth/ttp_lane.v
	mkdir -p $(CHECKS)/hashes_bad
	sed '0,/^  sg13g2_/s//  sg13g2_changed_/' build/lane/synth/ttp_lane.v > $(CHECKS)/hashes_bad/ttp_lane.v
	scripts/check_hashes.py $(RELEASE_HASHES) --instead build/lane/synth/ttp_lane.v=$(CHECKS)/hashes_bad/ttp_lane.v \
	  > $(CHECKS)/hashes_bad/changed.log; test $$? -eq 1
	grep '^FAIL  build/lane/synth/ttp_lane.v' $(CHECKS)/hashes_bad/changed.log
	sed '3s/  .*//' $(RELEASE_HASHES) > $(CHECKS)/hashes_bad/cut.txt
	scripts/check_hashes.py $(CHECKS)/hashes_bad/cut.txt > $(CHECKS)/hashes_bad/cut.log; test $$? -eq 2
	grep '^ERROR .*unparsed line' $(CHECKS)/hashes_bad/cut.log
	@echo "check_hashes.py refused a changed netlist and a list with a line cut short"
