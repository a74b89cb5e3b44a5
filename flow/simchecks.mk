# Scan shift, unknown outputs after reset and the idle power ratio, simulated on the routed netlists

ifndef LANE_RESULTS
include flow/flow.mk
endif
ifndef BENCH_KIT
include tools/sim.mk
endif
include tools/simchecks.mk

SIMCHECKS = $(BUILD_ROOT)/simchecks
OPENROAD ?= openroad

.PHONY: check-scan check-scan-bad check-x check-x-bad check-idle-power check-idle-power-bad
.NOTPARALLEL: check-scan check-scan-bad check-x check-x-bad check-idle-power check-idle-power-bad

# Netlists of the final databases, with every cell, so that they match the extracted parasitics. FINAL_lane
# and FINAL_top are the folders that hold each level's 6_final.odb and 6_final_typ.spef. They can point at a copy
# of earlier layouts for the idle power check, whose other inputs then come from the same copy. The scan
# check still reads this checkout's stitching logs.
FINAL_lane ?= $(LANE_RESULTS)
FINAL_top ?= $(TOP_RESULTS)

write_final_netlist = mkdir -p $(@D) && ODB=$< NETLIST=$@ $(PNR_EXE) -exit -no_init -threads $(SIM_THREADS) \
  flow/scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); false)

# A netlist of this checkout's layout waits for its level's final stage, so that a layout that its stamps
# rebuild is written out after the rebuild and not before: a check once wrote the top's netlist, rebuilt
# the top for another of its inputs and then read the new parasitics against the old netlist.
$(SIMCHECKS)/netlist/ttp_lane.v: $(FINAL_lane)/6_final.odb flow/scripts/write_netlist.tcl \
  $(if $(filter $(LANE_RESULTS),$(FINAL_lane)),$(BUILD_ROOT)/lane/final/ttp_lane.gds)
	$(write_final_netlist)

$(SIMCHECKS)/netlist/ttp_top.v: $(FINAL_top)/6_final.odb flow/scripts/write_netlist.tcl \
  $(if $(filter $(TOP_RESULTS),$(FINAL_top)),$(BUILD_ROOT)/top/final/ttp_top.gds)
	$(write_final_netlist)

FINAL_NETLISTS = $(SIMCHECKS)/netlist/ttp_top.v $(SIMCHECKS)/netlist/ttp_lane.v

# The testbenches take LAGS from the lane package (LANE_PACKAGE, flow/flow.mk), which a netlist does not
# carry, so netlist runs of a testbench read it first.

# A run passes when its last line is exactly $(2).
last_line_is = test "$$(tail -n 1 $(1))" = "$(2)" || (tail -n 8 $(1); false)

# --------------------------------------------------------------------------
# Scan shift through all 17 chains: the partition's three, and the top's 14 of which 12 pass through the
# partitions. Each chain must give back its patterns after exactly the length that the stitching reported.

SCAN = $(SIMCHECKS)/scan
LANE_STITCH_LOG = $(BUILD_ROOT)/lane/logs/ihp-sg13g2/ttp_lane/base/3_1_place_gp_skip_io.log
TOP_STITCH_LOG = $(BUILD_ROOT)/top/logs/ihp-sg13g2/ttp_top/base/3_1_place_gp_skip_io.log
.PRECIOUS: $(SCAN)/bad-%/ttp_lane.v

$(SCAN)/lane.args: $(SIMCHECKS)/netlist/ttp_lane.v $(LANE_STITCH_LOG) scripts/scan_chains.py
	mkdir -p $(@D)
	scripts/scan_chains.py lengths --lane-log $(LANE_STITCH_LOG) --lane-netlist $< > $@

$(SCAN)/top.args: $(FINAL_NETLISTS) $(LANE_STITCH_LOG) $(TOP_STITCH_LOG) scripts/scan_chains.py
	mkdir -p $(@D)
	scripts/scan_chains.py lengths --lane-log $(LANE_STITCH_LOG) --lane-netlist $(SIMCHECKS)/netlist/ttp_lane.v \
	  --top-log $(TOP_STITCH_LOG) --top-netlist $(SIMCHECKS)/netlist/ttp_top.v > $@

$(SCAN)/lane.f: $(SIMCHECKS)/netlist/ttp_lane.v tb/ttp_scan_tb.sv
	mkdir -p $(@D)
	printf '%s\n' tb/ttp_scan_tb.sv $< $(BENCH_KIT) > $@

$(SCAN)/top.f: $(FINAL_NETLISTS) tb/ttp_scan_tb.sv
	mkdir -p $(@D)
	printf '%s\n' tb/ttp_scan_tb.sv $(FINAL_NETLISTS) $(BENCH_KIT) > $@

check-scan: $(SCAN)/lane.f $(SCAN)/top.f $(SCAN)/lane.args $(SCAN)/top.args
	-$(call sim_gates,$(SCAN)/lane.f,ttp_scan_tb,,$$(cat $(SCAN)/lane.args),$(SCAN)/lane.log)
	-$(call sim_gates,$(SCAN)/top.f,ttp_scan_tb,SCAN_TOP,$$(cat $(SCAN)/top.args),$(SCAN)/top.log)
	grep -h '^SCAN' $(SCAN)/lane.log $(SCAN)/top.log
	$(call last_line_is,$(SCAN)/lane.log,SCAN PASS)
	$(call last_line_is,$(SCAN)/top.log,SCAN PASS)

# Two damaged copies of the partition's netlist, one flop's scan input tied low and the scan inputs of two
# neighbouring flops swapped, must both be refused.
$(SCAN)/bad-%/ttp_lane.v: $(SIMCHECKS)/netlist/ttp_lane.v scripts/scan_chains.py
	mkdir -p $(@D)
	scripts/scan_chains.py damage $< $@ --$*

$(SCAN)/bad-%/lane.f: $(SCAN)/bad-%/ttp_lane.v tb/ttp_scan_tb.sv
	printf '%s\n' tb/ttp_scan_tb.sv $< $(BENCH_KIT) > $@

check-scan-bad: $(SCAN)/bad-cut/lane.f $(SCAN)/bad-swap/lane.f $(SCAN)/lane.args
	for damage in cut swap; do \
	  $(call sim_gates,$(SCAN)/bad-$$damage/lane.f,ttp_scan_tb,,$$(cat $(SCAN)/lane.args),$(SCAN)/bad-$$damage/lane.log); \
	  grep -h '^SCAN' $(SCAN)/bad-$$damage/lane.log; \
	  tail -n 1 $(SCAN)/bad-$$damage/lane.log | grep -qx 'SCAN FAIL [0-9]* chains' || exit 1; \
	done
	@echo "the scan check refused both damaged netlists"

# --------------------------------------------------------------------------
# Unknown outputs from an all-X start, after each reset at its shortest length, on the RTL, the
# synthesized netlists and the final netlists. The netlists are taken as built, so that this check never
# starts synthesis or layout.

XCHECK = $(SIMCHECKS)/x
SYNTH_NETLISTS = $(BUILD_ROOT)/top/synth/ttp_top.v $(BUILD_ROOT)/lane/synth/ttp_lane.v

$(XCHECK)/rtl.f: tb/ttp_xcheck_tb.sv $(BENCH_RTL)
	mkdir -p $(@D)
	printf '%s\n' tb/ttp_xcheck_tb.sv $(BENCH_RTL) $(BENCH_KIT) > $@

$(XCHECK)/synth.f: tb/ttp_xcheck_tb.sv FORCE
	mkdir -p $(@D)
	for netlist in $(SYNTH_NETLISTS); do test -f $$netlist || (echo "$$netlist is missing"; false) || exit 1; done
	printf '%s\n' tb/ttp_xcheck_tb.sv $(SYNTH_NETLISTS) $(BENCH_KIT) > $@

$(XCHECK)/final.f: tb/ttp_xcheck_tb.sv $(FINAL_NETLISTS)
	mkdir -p $(@D)
	printf '%s\n' tb/ttp_xcheck_tb.sv $(FINAL_NETLISTS) $(BENCH_KIT) > $@

check-x: $(XCHECK)/rtl.f $(XCHECK)/synth.f $(XCHECK)/final.f
	-$(call sim_rtl,$(XCHECK)/rtl.f,ttp_xcheck_tb,,,$(XCHECK)/rtl.log)
	-$(call sim_gates,$(XCHECK)/synth.f,ttp_xcheck_tb,,,$(XCHECK)/synth.log)
	-$(call sim_gates,$(XCHECK)/final.f,ttp_xcheck_tb,,,$(XCHECK)/final.log)
	for design in rtl synth final; do echo "$$design: $$(grep -h '^XCHECK' $(XCHECK)/$$design.log | tail -n 2 | head -n 1)"; done
	$(call last_line_is,$(XCHECK)/rtl.log,XCHECK PASS)
	$(call last_line_is,$(XCHECK)/synth.log,XCHECK PASS)
	$(call last_line_is,$(XCHECK)/final.log,XCHECK PASS)

# A copy of the RTL whose remote queue count loses its reset must be refused.
check-x-bad: $(XCHECK)/rtl.f
	rm -rf $(XCHECK)/bad
	mkdir -p $(XCHECK)/bad/rtl
	cp -r rtl/* $(XCHECK)/bad/rtl/
	sed -i "/^ *count *<= '0;$$/d" $(XCHECK)/bad/rtl/ttp_top_remote.sv
	! cmp -s rtl/ttp_top_remote.sv $(XCHECK)/bad/rtl/ttp_top_remote.sv
	sed 's#^rtl/#$(XCHECK)/bad/rtl/#' $(XCHECK)/rtl.f > $(XCHECK)/bad/rtl.f
	-$(call sim_rtl,$(XCHECK)/bad/rtl.f,ttp_xcheck_tb,,,$(XCHECK)/bad/rtl.log)
	grep -h '^XCHECK' $(XCHECK)/bad/rtl.log | head -n 3
	tail -n 1 $(XCHECK)/bad/rtl.log | grep -qx 'XCHECK FAIL [0-9]*'
	@echo "the unknown-value check refused the RTL with a reset removed"

# --------------------------------------------------------------------------
# Idle power ratio: the bench's idle and workload runs on the final netlists, each from 12 to 172 us of
# simulated time. With seed 1 the workload sets run at 9.5 us and stops after 187 us, so the window holds
# only its running part. The same two activity files are read at the slow, typical and fast corners, and
# the standard cells' share (sequential, combinational and clock) must stay within the specification's 15%
# at each of them.
#
# Both runs clock the core at the period of GRADE, and the power sessions read the constraints at that
# grade, with the 160 MHz grade's files in power_160. The workload's frames follow the lane clocks, so at
# 160 MHz it still runs from 9.3 to 186 us.
#
# The typical corner reads the flow's final extraction of both levels at nominal, which follows sign-off's
# rules and method since run corr-01. The slow and fast corners read sign-off's extraction of that corner,
# from the hand-off's run of the parasitics check alone. The typical corner is also read with sign-off's typical extraction
# (typ-signoff), which is printed for information and not held to the limit. POWER_PARASITICS_lane and
# POWER_PARASITICS_top are the folders of sign-off's SPEF files, named as sign-off names them, and can point
# at a copy of earlier ones together with FINAL_lane and FINAL_top.

POWER = $(SIMCHECKS)/power$(GRADE_SUFFIX)
POWER_PERIOD_NS = $(or $(patsubst CORE_PERIOD_NS=%,%,$(filter CORE_PERIOD_NS=%,$(call grade_vars,top,func))),$(BENCH_PERIOD))
POWER_FROM_NS = 12000
POWER_TO_NS = 172000
POWER_LIMIT_PCT = 15
POWER_BENCH ?= $(BENCH_TB)
POWER_CORNERS = slow typ fast
POWER_PARASITICS_lane ?= $(EXTRACTION)/ttp_lane/parasitics
POWER_PARASITICS_top ?= $(EXTRACTION)/ttp_top/parasitics

# Liberty corner and SPEF of a level for each report: $(1) level, $(2) report (a corner, or typ-signoff)
power_corner = $(firstword $(subst -, ,$(1)))
power_signoff_spef = $(POWER_PARASITICS_$(1))/$(EXTRACTION_CORNER_$(call power_corner,$(2))).spef
power_spef = $(if $(filter typ,$(2)),$(FINAL_$(1))/6_final_typ.spef,$(call power_signoff_spef,$(1),$(2)))
power_spefs = $(foreach report,$(1),$(call power_spef,lane,$(report)) $(call power_spef,top,$(report)))

# The hand-off's extraction is included after this file, so the SPEF prerequisites are expanded a second
# time, when the rules are run.
.SECONDEXPANSION:

$(POWER)/files.f: $(FINAL_NETLISTS) $(LANE_PACKAGE) $(POWER_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(LANE_PACKAGE) $(POWER_BENCH) $(FINAL_NETLISTS) $(BENCH_KIT) > $@

# Activity of one run, with each net's record copied onto the cell pins on it
$(POWER)/%.saif: $(POWER)/files.f scripts/saif_pins.py
	rm -f $(POWER)/$*.net.saif $(POWER)/$*.status
	-$(call sim_activity,$<,+test=$* +seed=1 +period_ns=$(POWER_PERIOD_NS),$(POWER)/$*.log,$(POWER_FROM_NS),$(POWER_TO_NS),$(POWER)/$*.net.saif,$(POWER)/$*.status)
	$(call sim_reached,$(POWER)/$*.status,$(POWER_TO_NS)) || (tail -n 8 $(POWER)/$*.log; false)
	! grep -E 'MISMATCH|BENCH FAIL' $(POWER)/$*.log
	scripts/saif_pins.py $(POWER)/$*.net.saif $@ --netlist $(SIMCHECKS)/netlist/ttp_top.v \
	  --netlist $(SIMCHECKS)/netlist/ttp_lane.v --top ttp_top --scope ttp_tb/dut > $(POWER)/$*.pins
	cat $(POWER)/$*.pins

# Power of both runs in one session: $(1) report folder, $(2) report, $(3) the idle run's activity, $(4) the
# top's netlist if not the final one
power_session = rm -rf $(1) && mkdir -p $(1) && $(call grade_vars,top,func) LEFS="$(TECH_LEFS) $(SRAM_LEFS)" \
  LIBS="$(call corner_libs,$(call power_corner,$(2)))" SDC=constraints/ttp_top.func.sdc \
  NETLISTS="$(SIMCHECKS)/netlist/ttp_lane.v $(or $(4),$(SIMCHECKS)/netlist/ttp_top.v)" \
  TOP_SPEF=$(call power_spef,top,$(2)) LANE_SPEF=$(call power_spef,lane,$(2)) \
  ACTIVITY="workload $(POWER)/workload.saif idle $(3)" REPORTS=$(1) \
  $(OPENROAD) -exit -no_init -threads $(SIM_THREADS) scripts/idle_power.tcl > $(1)/power.log 2>&1 \
  || { echo "$(2): the power session failed"; tail -20 $(1)/power.log; }

# The sessions of several reports side by side: $(1) folder, $(2) reports, $(3) the idle run's activity. A
# session that fails leaves its reports incomplete, and the ratio then fails.
power_sessions = $(foreach report,$(2),($(call power_session,$(1)/$(report),$(report),$(3))) &) wait

# The ratio of each report, given the pins in each run's activity: $(1) folder, $(2) reports held to the
# limit, $(3) reports for information, $(4) the file with the idle run's count. The status of the ratio is
# left in $status.
pin_count = $$(grep -o '[0-9]* pins written' $(1) | cut -d' ' -f1)
power_ratio = scripts/idle_ratio.py $(foreach report,$(2),--corner $(report)=$(1)/$(report)) \
  $(foreach report,$(3),--info $(report)=$(1)/$(report)) --pins workload=$(call pin_count,$(POWER)/workload.pins) \
  --pins idle=$(call pin_count,$(4)) --limit $(POWER_LIMIT_PCT) > $(1)/ratio.txt; status=$$?; cat $(1)/ratio.txt

# Every driver that a session leaves without parasitics must be one that the netlists predict: an open
# output, a net with no load, or a partition's driver of its own output port, whose net the top's SPEF
# holds. A netlist read with the parasitics of another layout adds the drivers whose nets the SPEF does not
# know. $(1) folder, $(2) reports, $(3) netlists. The status is left in $drivers.
power_drivers = scripts/idle_power_drivers.py $(foreach report,$(2),--report $(report)=$(1)/$(report)) \
  $(addprefix --netlist ,$(3)) --top ttp_top $(addprefix --liberty ,$(call corner_libs,typ)) \
  > $(1)/drivers.txt; drivers=$$?; cat $(1)/drivers.txt

check-idle-power: $(POWER)/workload.saif $(POWER)/idle.saif scripts/idle_power.tcl scripts/idle_ratio.py \
  scripts/idle_power_drivers.py $$(call power_spefs,$(POWER_CORNERS) typ-signoff)
	$(call power_sessions,$(POWER),$(POWER_CORNERS) typ-signoff,$(POWER)/idle.saif)
	@echo "$(GRADE) MHz grade: core clock at $(POWER_PERIOD_NS) ns in both runs and in the constraints"
	$(call power_drivers,$(POWER),$(POWER_CORNERS) typ-signoff,$(FINAL_NETLISTS)); \
	  $(call power_ratio,$(POWER),$(POWER_CORNERS),typ-signoff,$(POWER)/idle.pins); \
	  test $$drivers -eq 0 && exit $$status || exit $$drivers

# The top's final netlist with two buffers that the layout does not hold hanging off the net of u_lane0's
# adv_step pin, for a netlist that its parasitics do not match. A netlist from an earlier stage of the flow
# served until a layout whose repairs after the clock tree changed none of its nets.
$(SIMCHECKS)/netlist/ttp_top_buffered.v: $(SIMCHECKS)/netlist/ttp_top.v scripts/edit_netlist.py
	scripts/edit_netlist.py $< $@ --hang-buffer u_lane0 adv_step

# Two bad inputs must be refused. The workload's activity given for both runs must give 100% at every
# corner. The top's netlist with the added buffers, read with the final parasitics at the typical corner,
# must leave drivers without parasitics that the netlists do not predict.
check-idle-power-bad: $(POWER)/workload.saif scripts/idle_power.tcl scripts/idle_ratio.py \
  scripts/idle_power_drivers.py $(SIMCHECKS)/netlist/ttp_top_buffered.v $$(call power_spefs,$(POWER_CORNERS))
	rm -rf $(POWER)/bad
	($(call power_session,$(POWER)/bad/stale/typ,typ,$(POWER)/workload.saif,$(SIMCHECKS)/netlist/ttp_top_buffered.v)) & \
	  $(call power_sessions,$(POWER)/bad,$(POWER_CORNERS),$(POWER)/workload.saif)
	$(call power_ratio,$(POWER)/bad,$(POWER_CORNERS),,$(POWER)/workload.pins); test $$status -eq 1
	for corner in $(POWER_CORNERS); do grep -qx "idle_ratio_pct $$corner 100.0" $(POWER)/bad/ratio.txt || exit 1; done
	$(call power_drivers,$(POWER)/bad/stale,typ,$(SIMCHECKS)/netlist/ttp_lane.v $(SIMCHECKS)/netlist/ttp_top_buffered.v); \
	  test $$drivers -eq 1
	grep -q "^typ: [0-9]* not predicted" $(POWER)/bad/stale/drivers.txt
	@echo "the idle power check refused the workload's activity given as idle at every corner, and the top's"
	@echo "netlist with two buffers added read with its final parasitics"

# --------------------------------------------------------------------------
# The idle power check's two runs split by clock branch and by unit. A session on the check's netlists,
# parasitics and activity writes the power of every instance, and the sums must equal the figures in the
# check's reports. SPLIT_CORNER picks one of the check's reports (slow, typ, fast or typ-signoff), and each
# other SPLIT_ variable can point at the files of an earlier layout.

SPLIT_CORNER ?= typ
SPLIT = $(SIMCHECKS)/split$(GRADE_SUFFIX)/$(SPLIT_CORNER)
SPLIT_POWER = $(POWER)
SPLIT_LANE_NETLIST = $(SIMCHECKS)/netlist/ttp_lane.v
SPLIT_TOP_NETLIST = $(SIMCHECKS)/netlist/ttp_top.v
SPLIT_LIBS = $(call corner_libs,$(call power_corner,$(SPLIT_CORNER)))

.PHONY: idle-power-split idle-power-split-bad
.NOTPARALLEL: idle-power-split idle-power-split-bad

$(SPLIT)/session.done: $(SPLIT_POWER)/workload.saif $(SPLIT_POWER)/idle.saif $(SPLIT_LANE_NETLIST) \
  $(SPLIT_TOP_NETLIST) $$(call power_spefs,$(SPLIT_CORNER)) scripts/idle_power_split.tcl
	rm -f $@
	mkdir -p $(@D)
	$(call grade_vars,top,func) LEFS="$(TECH_LEFS) $(SRAM_LEFS)" LIBS="$(SPLIT_LIBS)" \
	  NETLISTS="$(SPLIT_LANE_NETLIST) $(SPLIT_TOP_NETLIST)" SDC=constraints/ttp_top.func.sdc \
	  TOP_SPEF=$(call power_spef,top,$(SPLIT_CORNER)) LANE_SPEF=$(call power_spef,lane,$(SPLIT_CORNER)) REPORTS=$(@D) \
	  ACTIVITY="workload $(SPLIT_POWER)/workload.saif idle $(SPLIT_POWER)/idle.saif" \
	  $(OPENROAD) -exit -no_init -threads $(SIM_THREADS) scripts/idle_power_split.tcl > $(@D)/session.log 2>&1 \
	  || (tail -20 $(@D)/session.log; false)
	touch $@

# The tables from the session as $(3).txt and $(3).csv: $(1) the check's report folder, $(2) the partition's
# netlist. The status is left in $status.
split_tables = scripts/idle_power_split.py $(SPLIT) --check $(1) --lane-netlist $(2) \
  --top-netlist $(SPLIT_TOP_NETLIST) $(addprefix --liberty ,$(SPLIT_LIBS)) --csv $(3).csv > $(3).txt; \
  status=$$?; cat $(3).txt

idle-power-split: $(SPLIT)/session.done scripts/idle_power_split.py
	$(call split_tables,$(SPLIT_POWER)/$(SPLIT_CORNER),$(SPLIT_LANE_NETLIST),$(SPLIT)/tables); exit $$status

# Two bad inputs must be refused: the partition's netlist with the clock pin of its first clocked cell moved
# onto the output of a NAND, and the check's reports with the two runs swapped.
first_nand_output = awk '/^ *sg13g2_nand2_1 / { found = 1 } found && /\.Y\(/ { sub(/.*\.Y\(/, ""); sub(/\).*/, ""); \
  print; exit }' $(1)

idle-power-split-bad: $(SPLIT)/session.done scripts/idle_power_split.py
	rm -rf $(SPLIT)/bad
	mkdir -p $(SPLIT)/bad/swapped
	net=$$($(call first_nand_output,$(SPLIT_LANE_NETLIST))); \
	  sed "0,/\.CLK(clknet[^)]*)/s//.CLK($$net)/" $(SPLIT_LANE_NETLIST) > $(SPLIT)/bad/ttp_lane.v
	! cmp -s $(SPLIT_LANE_NETLIST) $(SPLIT)/bad/ttp_lane.v
	$(call split_tables,$(SPLIT_POWER)/$(SPLIT_CORNER),$(SPLIT)/bad/ttp_lane.v,$(SPLIT)/bad/clock); test $$status -eq 1
	grep -q 'clock net .* is driven by .*sg13g2_nand2_1' $(SPLIT)/bad/clock.txt
	for file in json annotation; do \
	  cp $(SPLIT_POWER)/$(SPLIT_CORNER)/idle.$$file $(SPLIT)/bad/swapped/workload.$$file; \
	  cp $(SPLIT_POWER)/$(SPLIT_CORNER)/workload.$$file $(SPLIT)/bad/swapped/idle.$$file; \
	done
	$(call split_tables,$(SPLIT)/bad/swapped,$(SPLIT_LANE_NETLIST),$(SPLIT)/bad/swapped); test $$status -eq 1
	grep -q "in the check's report" $(SPLIT)/bad/swapped.txt
	@echo "the power split refused a clock pin on a logic net and the check's runs swapped"

# --------------------------------------------------------------------------
# Register branch gates in RTL runs of the idle power check's two tests, over the same window and seed:
# the edges that each register gate lets through, by term of its enable and by kind of register access, and
# the bits of the branch's registers that change at those edges, by group. The runs stop at the window's
# end. The count fails when a run ends short of it, or when a register of the branch changes while its
# gate is closed.

GATE_COUNT = $(SIMCHECKS)/gates

.PHONY: register-gate-count
.NOTPARALLEL: register-gate-count

$(GATE_COUNT)/rtl.f: $(BENCH_RTL) $(BENCH_TB) scripts/register_gate_count.sv
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_RTL) $(BENCH_TB) scripts/register_gate_count.sv $(BENCH_KIT) > $@

register-gate-count: $(GATE_COUNT)/rtl.f
	for run in workload idle; do \
	  $(call sim_rtl,$<,ttp_tb,,+test=$$run +seed=1 +period_ns=$(BENCH_PERIOD) +gate_from_ns=$(POWER_FROM_NS) \
	    +gate_to_ns=$(POWER_TO_NS),$(GATE_COUNT)/$$run.log) || { tail -n 8 $(GATE_COUNT)/$$run.log; exit 1; }; \
	  grep -h '^GATE' $(GATE_COUNT)/$$run.log | sed "s/^GATE/$$run/"; \
	  test $$(grep -c '^GATE .* edges open from' $(GATE_COUNT)/$$run.log) -eq 5 || exit 1; \
	  ! grep -E 'with the gate closed|MISMATCH|BENCH FAIL' $(GATE_COUNT)/$$run.log || exit 1; \
	done

# --------------------------------------------------------------------------
# The partition bench on the partition's final netlist, which serves both grades: every run at both core
# periods, once with every flip-flop, clock-gate latch and SRAM word at zero and once at one. The synthesized
# netlist takes the same runs without a layout, for CI.

.PHONY: check-lane-gates check-lane-gates-bad check-lane-gates-synth
.NOTPARALLEL: check-lane-gates check-lane-gates-bad check-lane-gates-synth

LANE_GATES = $(SIMCHECKS)/lane-gates
LANE_GATES_PERIODS ?= 7.518 6.25
LANE_SYNTH_NETLIST ?= $(BUILD_ROOT)/lane/synth/ttp_lane.v

# The kit's SRAM models hold their words in these modules.
SRAM_STATE_MODULES = SRAM_1P_behavioral_bm_bist SRAM_2P_behavioral_bm_bist
state_cells = $$(grep -ohE '^ *sg13g2_(s?df|dl[hl]|s?lgcp|sighold)[a-z0-9_]*' $(1) | sort -u)

# One run of the partition bench from a start: $(1) file list, $(2) netlist, $(3) plusargs, $(4) log, $(5) 0 or 1
lane_gate_run = cells="$(call state_cells,$(2))"; test -n "$$cells" || { echo "no sequential cells in $(2)"; exit 1; }; \
  $(call sim_gates_from,$(1),ttp_lane_tb,,$(3),$(4),$(5),$$cells $(SRAM_STATE_MODULES))

# Every run from both starts at both periods into folder $(3), each judged as the RTL runs are.
lane_gate_runs = mkdir -p $(3); status=0; \
  for period in $(LANE_GATES_PERIODS); do for start in 0 1; do for run in $(LANE_BENCH_RUNS); do \
    log=$(3)/$$run-$$period-$$start.log; \
    $(call lane_gate_run,$(1),$(2),+test=$$run +period_ns=$$period,$$log,$$start); exit_status=$$?; \
    $(call bench_verdict,$$log,$$exit_status,$$run at $$period ns from all $$start); \
  done; done; done; exit $$status

$(LANE_GATES)/final.f: $(SIMCHECKS)/netlist/ttp_lane.v $(LANE_PACKAGE) tests/ttp_lane_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(LANE_PACKAGE) tests/ttp_lane_tb.sv $< $(BENCH_KIT) > $@

$(LANE_GATES)/synth.f: tests/ttp_lane_tb.sv FORCE
	mkdir -p $(@D)
	test -f $(LANE_SYNTH_NETLIST) || (echo "$(LANE_SYNTH_NETLIST) is missing"; false)
	printf '%s\n' $(LANE_PACKAGE) tests/ttp_lane_tb.sv $(LANE_SYNTH_NETLIST) $(BENCH_KIT) > $@

check-lane-gates: $(LANE_GATES)/final.f
	$(call lane_gate_runs,$<,$(SIMCHECKS)/netlist/ttp_lane.v,$(LANE_GATES)/final)

check-lane-gates-synth: $(LANE_GATES)/synth.f
	$(call lane_gate_runs,$<,$(LANE_SYNTH_NETLIST),$(LANE_GATES)/synth)

# A copy of the final netlist whose acknowledge register takes its D pin from a cell of another function must
# fail the access run.
check-lane-gates-bad: $(SIMCHECKS)/netlist/ttp_lane.v scripts/edit_netlist.py tests/ttp_lane_tb.sv
	rm -rf $(LANE_GATES)/bad
	mkdir -p $(LANE_GATES)/bad
	scripts/edit_netlist.py $< $(LANE_GATES)/bad/ttp_lane.v --swap-driver u_regs.cfg_ack
	printf '%s\n' $(LANE_PACKAGE) tests/ttp_lane_tb.sv $(LANE_GATES)/bad/ttp_lane.v $(BENCH_KIT) > $(LANE_GATES)/bad/files.f
	-$(call lane_gate_run,$(LANE_GATES)/bad/files.f,$(LANE_GATES)/bad/ttp_lane.v,+test=access +period_ns=7.518,$(LANE_GATES)/bad/access.log,0)
	grep -m 3 '^ERROR' $(LANE_GATES)/bad/access.log
	tail -n 1 $(LANE_GATES)/bad/access.log | grep -qx 'BENCH FAIL'
	@echo "the partition bench refused the final netlist with the acknowledge's driver swapped"
