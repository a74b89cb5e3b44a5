# Simulator command lines for the testbench of ttp_top
#
#   make bench-poppy RUN=workload        one run in Poppy (SEED=N for another start)
#   make bench-poppy                     every run in Poppy
#   make bench-verilator RUN=gaps        one run in Verilator, built as sign-off builds it
#   make bench-verilator                 every run in Verilator
#
# Logs go to build/bench/logs/RUN.<simulator>.log.

BENCH_DIR    ?= build/bench
BENCH_RUNS   := workload idle latency gaps runstop template average dark lanereset resets registers frames
BENCH_PERIOD ?= 7.518
SEED         ?= 1
RUN          ?= $(BENCH_RUNS)

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v
# The lane package goes first, since the lane's modules take LAGS from it. The six-lag derivative names
# its own (flow/lags6/variant.mk).
LANE_PACKAGE ?= rtl/ttp_lane_pkg.sv
BENCH_RTL := $(LANE_PACKAGE) $(filter-out rtl/ttp_lane_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB  := tb/ttp_model_pkg.sv tb/ttp_source_pkg.sv tb/ttp_tb_if.sv tb/ttp_bench_pkg.sv tb/ttp_tb.sv
BENCH_INC := $(wildcard tb/*.svh)

# The kit's SRAM models need FUNCTIONAL for their plain behaviour; the clock-gate cell needs the UDP file.
BENCH_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# Poppy reports a failed assertion or $error and goes on, and only its exit status tells, where Verilator
# stops at the first. Here Poppy stops too, after BENCH_ERROR_LIMIT of them. A larger limit lets a damaged
# copy's run go on, so that its log shows what the bench's own checks make of the fault.
BENCH_ERROR_LIMIT ?= 1
POPPY_STOP := --stop-after-errors $(BENCH_ERROR_LIMIT)

# Verdict of one run: $(1) log, $(2) the simulator's exit status, $(3) the name to print. It passes when the
# simulator exits with 0, the bench's last line is BENCH PASS (Verilator's closing lines start with "- "), no
# line says BENCH FAIL, and the log holds no failed assertion, $error or $fatal of either simulator. A failed
# run sets status to 1.
SIM_ERROR_LINES := ^(ERROR|FATAL): [^ ]+:[0-9]+: |%(Error|Fatal)
bench_verdict = failed=$$(grep -cE '$(SIM_ERROR_LINES)' $(1)); last=$$(grep -v '^- ' $(1) | tail -n 1); \
  if [ $(2) -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$failed -eq 0 ] && ! grep -q 'BENCH FAIL' $(1); then \
    echo "$(3): BENCH PASS"; \
  else \
    echo "$(3): BENCH FAIL, exit $(2), $$failed assertion or error messages, last line: $$last"; \
    grep -m 1 -E '$(SIM_ERROR_LINES)' $(1); status=1; \
  fi

.PHONY: bench-files bench-poppy bench-verilator

bench-files: $(BENCH_DIR)/files.f

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_TB) $(BENCH_INC)
	mkdir -p $(BENCH_DIR)/logs
	printf '%s\n' +incdir+tb $(BENCH_RTL) $(BENCH_TB) $(BENCH_KIT) > $@

bench-poppy: $(BENCH_DIR)/files.f
	@status=0; for run in $(RUN); do \
	  log=$(BENCH_DIR)/logs/$$run.poppy.log; \
	  poppy sim -f $(BENCH_DIR)/files.f $(BENCH_DEFINES) $(POPPY_STOP) --top ttp_tb --seed $(SEED) \
	    +test=$$run +seed=$(SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; exit_status=$$?; \
	  $(call bench_verdict,$$log,$$exit_status,$$run); \
	done; exit $$status

# As sign-off builds it: --binary --timing, unknown values started at random, -O1.
$(BENCH_DIR)/verilator/bench: $(BENCH_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
	  $(BENCH_DEFINES) --top-module ttp_tb --Mdir $(BENCH_DIR)/verilator -o bench -j 4 -O1 \
	  -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/logs/verilator-build.log 2>&1

bench-verilator: $(BENCH_DIR)/verilator/bench
	@status=0; for run in $(RUN); do \
	  log=$(BENCH_DIR)/logs/$$run.verilator.log; \
	  $(BENCH_DIR)/verilator/bench +verilator+seed+$(SEED) +test=$$run +seed=$(SEED) +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; exit_status=$$?; \
	  $(call bench_verdict,$$log,$$exit_status,$$run $$(grep -o 'cpu [0-9.]* s' $$log)); \
	done; exit $$status

# Partition testbench of ttp_lane, every run at both core-clock grades
#
#   make bench-lane                      in Poppy; LANE_PERIODS="7.518" for one grade
#   make bench-lane-verilator            in Verilator, built as sign-off builds it

LANE_BENCH_DIR  ?= build/bench-lane
LANE_BENCH_RUNS := access reset template history buffer window
LANE_PERIODS    ?= 7.518 6.25
# The project's own RTL runs also hold the bench's assertions on the partition's internal signals.
LANE_BENCH_DEFINES := $(BENCH_DEFINES) -DBENCH_INTERNALS
LANE_RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ttp_lane$(CONFIG_SUFFIX).json"))["files"]))')

.PHONY: bench-lane bench-lane-verilator

$(LANE_BENCH_DIR)/files.f: $(LANE_RTL) tests/ttp_lane_tb.sv
	mkdir -p $(LANE_BENCH_DIR)/logs
	printf '%s\n' $(LANE_RTL) tests/ttp_lane_tb.sv $(BENCH_KIT) > $@

bench-lane: $(LANE_BENCH_DIR)/files.f
	@status=0; for period in $(LANE_PERIODS); do for run in $(LANE_BENCH_RUNS); do \
	  log=$(LANE_BENCH_DIR)/logs/$$run-$$period.poppy.log; \
	  poppy sim -f $(LANE_BENCH_DIR)/files.f $(LANE_BENCH_DEFINES) $(POPPY_STOP) --timescale 1ns/1ps --top ttp_lane_tb \
	    --seed $(SEED) +test=$$run +period_ns=$$period > $$log 2>&1; exit_status=$$?; \
	  $(call bench_verdict,$$log,$$exit_status,$$run at $$period ns); \
	done; done; exit $$status

$(LANE_BENCH_DIR)/verilator/bench: $(LANE_BENCH_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
	  $(LANE_BENCH_DEFINES) --top-module ttp_lane_tb --Mdir $(LANE_BENCH_DIR)/verilator -o bench -j 4 -O1 \
	  -f $(LANE_BENCH_DIR)/files.f > $(LANE_BENCH_DIR)/logs/verilator-build.log 2>&1

bench-lane-verilator: $(LANE_BENCH_DIR)/verilator/bench
	@status=0; for period in $(LANE_PERIODS); do for run in $(LANE_BENCH_RUNS); do \
	  log=$(LANE_BENCH_DIR)/logs/$$run-$$period.verilator.log; \
	  $(LANE_BENCH_DIR)/verilator/bench +verilator+seed+$(SEED) +test=$$run +period_ns=$$period > $$log 2>&1; \
	  exit_status=$$?; $(call bench_verdict,$$log,$$exit_status,$$run at $$period ns $$(grep -o 'cpu [0-9.]* s' $$log)); \
	done; done; exit $$status
