# Lane latency of the testbench against a probe at the correlator input, outside sign-off
#
#   make -f flow/latency.mk latency-probe                      workload and latency, seeds 1 to 8, three periods
#   make -f flow/latency.mk latency-probe LATENCY_RTL=DIR      the same on a copy of the RTL in DIR
#   make -f flow/latency.mk latency-probe LATENCY_PKG=rtl/lags6/ttp_lane_pkg.sv LATENCY_DIR=build/latency-lags6
#                                                              the six-lag derivative
#
# The testbench is built as sign-off builds it, with tests/ttp_latency_probe.sv bound into every lane.
# Runs go LATENCY_JOBS at a time; scripts/latency_compare.py then checks every frame of every log and
# fails on a figure above the limit.

include tools/sim.mk

LATENCY_DIR     ?= build/latency
LATENCY_RTL     ?= rtl
LATENCY_SEEDS   ?= 1 2 3 4 5 6 7 8
LATENCY_PERIODS ?= 6.25 6.9 7.518
LATENCY_RUNS    ?= workload latency
LATENCY_JOBS    ?= 4

# the lane package goes first, since the lane's modules take LAGS from it
LATENCY_PKG     ?= $(LATENCY_RTL)/ttp_lane_pkg.sv
LATENCY_FILES   := $(LATENCY_PKG) $(filter-out $(LATENCY_RTL)/ttp_lane_pkg.sv,$(sort $(wildcard $(LATENCY_RTL)/*.sv)))

.PHONY: latency-probe

$(LATENCY_DIR)/files.f: $(LATENCY_FILES) $(BENCH_TB) $(BENCH_INC) tests/ttp_latency_probe.sv
	mkdir -p $(LATENCY_DIR)/logs
	printf '%s\n' +incdir+tb $(LATENCY_FILES) $(BENCH_TB) $(BENCH_KIT) tests/ttp_latency_probe.sv > $@

$(LATENCY_DIR)/verilator/bench: $(LATENCY_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
	  $(BENCH_DEFINES) --top-module ttp_tb --Mdir $(LATENCY_DIR)/verilator -o bench -j 4 -O1 \
	  -f $(LATENCY_DIR)/files.f > $(LATENCY_DIR)/logs/verilator-build.log 2>&1

latency-probe: $(LATENCY_DIR)/verilator/bench
	for seed in $(LATENCY_SEEDS); do for period in $(LATENCY_PERIODS); do for run in $(LATENCY_RUNS); do \
	  echo $$run $$seed $$period; done; done; done | \
	  xargs -P $(LATENCY_JOBS) -n 3 sh -c '$(LATENCY_DIR)/verilator/bench +verilator+seed+$$1 +test=$$0 +seed=$$1 +period_ns=$$2 \
	    +lane_notes > $(LATENCY_DIR)/logs/$$0-$$1-$$2.log 2>&1'
	python3 scripts/latency_compare.py $(foreach s,$(LATENCY_SEEDS),$(foreach p,$(LATENCY_PERIODS),\
	  $(foreach r,$(LATENCY_RUNS),$(LATENCY_DIR)/logs/$(r)-$(s)-$(p).log)))
