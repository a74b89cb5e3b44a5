# Simulator command lines of the scan, unknown-value and activity checks in flow/simchecks.mk

SIM_THREADS ?= 4
SIM_CELL_DEFINES = -DFUNCTIONAL -DUNIT_DELAY=

# One run from an all-X start: $(1) file list, $(2) top module, $(3) defines, $(4) plusargs, $(5) log.
# Gate netlists run with the cells' specify blocks off.
sim_rtl = poppy sim -f $(1) --timescale 1ns/1ps $(SIM_CELL_DEFINES) $(addprefix -D,$(3)) --top $(2) --seed 1 \
  --threads $(SIM_THREADS) $(4) > $(5) 2>&1
sim_gates = poppy sim -f $(1) --timescale 1ns/1ps -nospecify $(SIM_CELL_DEFINES) $(addprefix -D,$(3)) --top $(2) \
  --seed 1 --threads $(SIM_THREADS) $(4) > $(5) 2>&1

# A netlist run from a known start: the modules named in $(7), a list that the shell expands, run in two states
# from $(6) (0 or 1), so that their flip-flops, latches and memory words start at that value instead of X.
# The simulator's start value for sequential tables covers no memory, and it cannot be combined with this.
sim_gates_from = poppy sim -f $(1) --timescale 1ns/1ps -nospecify $(SIM_CELL_DEFINES) $(addprefix -D,$(3)) --top $(2) \
  --seed 1 --threads $(SIM_THREADS) --two-state=$(6) $$(for module in $(7); do printf ' --two-state-module %s' $$module; done) \
  $(4) > $(5) 2>&1

# A bench run on the netlists that writes the activity of ttp_tb.dut from $(4) to $(5) ns into the SAIF $(6)
# and stops at $(5): $(1) file list, $(2) plusargs, $(3) log, $(7) status. The stop exits 1, so the status
# file tells how the run ended.
sim_activity = poppy sim -f $(1) --timescale 1ns/1ps -nospecify $(SIM_CELL_DEFINES) --top ttp_tb --seed 1 \
  --threads $(SIM_THREADS) $(2) --activity $(6) --activity-scope ttp_tb.dut --activity-from $(4)000 -timeout $(5)000 \
  --status $(7) --status-ended > $(3) 2>&1

# Passes if the run of status file $(1) was stopped by its time limit within 1 ns of $(2) ns.
sim_reached = awk -v end=$(2) '$$1 == "timeout" && $$2 >= end * 1000 - 1000 { reached = 1 } END { exit !reached }' $(1)
