# The partition at other LAGS values, outside sign-off, run from the project's root
#
#   make -f flow/lags.mk lags                       LAGS 4, 6 and 8, then build/lags/summary.txt
#   make -f flow/lags.mk lags LAGS_VALUES=6         one value

include flow/flow.mk
include tools/sim.mk

LAGS_VALUES ?= 4 6 8
LAGS_PERIODS ?= 7.518 6.25
LAGS_SEED ?= 1

.PHONY: lags

# One LAGS value: $(1) is the value
define lags_value
LAGS_RTL_$(1) = $$(patsubst rtl/%,build/lags-$(1)/rtl/%,$$(BENCH_RTL))
LAGS_LANE_RTL_$(1) = $$(patsubst rtl/%,build/lags-$(1)/rtl/%,$$(LANE_RTL))

# a copy of rtl/ with the lane package edited
build/lags-$(1)/rtl/ttp_lane_pkg.sv: $$(wildcard rtl/*.sv)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp rtl/*.sv $$(@D)/
	sed -i 's/^\(  localparam int LAGS = \)[0-9]*;/\1$(1);/' $$@
	grep -qx '  localparam int LAGS = $(1);' $$@

.PHONY: lags-bench-$(1) lags-synth-$(1)

# Both testbenches at both grades. A failing run does not stop the others, since the table judges every log.
lags-bench-$(1): build/lags-$(1)/rtl/ttp_lane_pkg.sv
	for period in $(LAGS_PERIODS); do \
	  $(MAKE) --no-print-directory -f tools/sim.mk bench-verilator BENCH_DIR=build/lags-$(1)/bench-$$$$period \
	    BENCH_PERIOD=$$$$period SEED=$(LAGS_SEED) BENCH_RTL="$$(LAGS_RTL_$(1))" || true; \
	done
	$(MAKE) --no-print-directory -f tools/sim.mk bench-lane LANE_BENCH_DIR=build/lags-$(1)/lane \
	  LANE_PERIODS="$(LAGS_PERIODS)" SEED=$(LAGS_SEED) LANE_RTL="$$(LAGS_LANE_RTL_$(1))" || true

# Synthesis as the flow maps the partition
lags-synth-$(1): build/lags-$(1)/synth/ttp_lane.v

build/lags-$(1)/synth/ttp_lane.v: export DESIGN_NAME = ttp_lane
build/lags-$(1)/synth/ttp_lane.v: export SYNTH_NETLIST = build/lags-$(1)/synth/ttp_lane.v
build/lags-$(1)/synth/ttp_lane.v: export SYNTH_REPORTS = build/lags-$(1)/synth
build/lags-$(1)/synth/ttp_lane.v: export SYNTH_LIBS = $$(CELL_SLOW_LIB) $$(SRAM_SLOW_LIBS)
build/lags-$(1)/synth/ttp_lane.v: export SYNTH_LEFS = $$(TECH_LEFS) $$(SRAM_LEFS)
build/lags-$(1)/synth/ttp_lane.v: export SYNTH_RTL = $$(LAGS_LANE_RTL_$(1))
build/lags-$(1)/synth/ttp_lane.v: export SYNTH_SDC = build/lane/synth.sdc
build/lags-$(1)/synth/ttp_lane.v: export SYNTH_PARAMETERS =
build/lags-$(1)/synth/ttp_lane.v: export SYNTH_BLACKBOXES =
build/lags-$(1)/synth/ttp_lane.v: build/lags-$(1)/rtl/ttp_lane_pkg.sv build/lane/synth.sdc
	mkdir -p $$(@D)
	$$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 || (tail -30 $$(@D)/synth.log; false)
	flow/scripts/count_cells.py $$@ > $$(@D)/counts.txt
endef

$(foreach value,$(LAGS_VALUES),$(eval $(call lags_value,$(value))))

# Synthesis runs one value at a time on NUM_CORES threads, after the benches. The table fails on a failed
# run or a missing result.
lags: $(addprefix lags-bench-,$(LAGS_VALUES))
	for value in $(LAGS_VALUES); do $(MAKE) --no-print-directory -f flow/lags.mk lags-synth-$$value || exit 1; done
	mkdir -p build/lags
	flow/scripts/lags_summary.py --periods "$(LAGS_PERIODS)" --block-runs "$(BENCH_RUNS)" \
	  --lane-runs "$(LANE_BENCH_RUNS)" $(LAGS_VALUES) > build/lags/summary.txt; \
	  status=$$?; cat build/lags/summary.txt; exit $$status
