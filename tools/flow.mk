# Synthesis and place-and-route programs, included by flow/flow.mk

SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME

# Synthesis runs tools/synth.tcl on the SYNTH_* variables of the target.
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp \
  sg13g2_fill_* sg13g2_decap_*
SYNTH_EFFORT ?= medium
export SYNTH_DONT_USE SYNTH_EFFORT
SYNTHESIZE = gatesyn tools/synth.tcl

# Options of the place-and-route program's own tree builder, which the levels' CTS_ARGS take in: the skew
# bound leaves room for routing within the 0.3 ns planned inside the partition, and the clock slew aimed at
# the slow corner (0.15 ns) keeps the typical corner well under sign-off's 150 ps, with leaves small enough
# that they cost little while the block is idle.
export CTS_TOOL_ARGS = -max_skew 0.25 -max_slew 0.15

# The stock flow runs on the place-and-route program, one stage a call; PNR_RUN runs one script of our own.
PNR_EXE := $(shell command -v laypnr)
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES)
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# Versions of the programs, for tools/README.rst
.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

# The partition's synthesized area by module, at UNITS_PERIOD_NS and from the RTL in RTL_DIR, under
# build/lane/units. Logic is optimised over the module borders as in synth-lane, so the total can be
# held against synth-lane's at the same period.
UNITS_PERIOD_NS ?= $(SYNTH_CORE_PERIOD_NS)
UNITS_OUT = build/lane/units/$(subst /,_,$(RTL_DIR))_$(UNITS_PERIOD_NS)
# The simulator's include fixes LANE_RTL to rtl/, so the files are taken by name from RTL_DIR.
UNITS_RTL = $(addprefix $(RTL_DIR)/,$(notdir $(LANE_RTL)))

.PHONY: synth-units
synth-units: export DESIGN_NAME = ttp_lane
synth-units: export SYNTH_REPORTS = $(UNITS_OUT)
synth-units: export SYNTH_LIBS = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
synth-units: export SYNTH_LEFS = $(TECH_LEFS) $(SRAM_LEFS)
synth-units: export SYNTH_RTL = $(UNITS_RTL)
synth-units: export SYNTH_SDC = $(UNITS_OUT)/synth.sdc
synth-units: export SYNTH_PARAMETERS = $(if $(LAGS),LAGS=$(LAGS))
synth-units:
	mkdir -p $(UNITS_OUT)
	{ echo '# Functional constraints for synthesis by module, written by tools/flow.mk'; \
	  echo 'set ::env(CORE_PERIOD_NS) $(UNITS_PERIOD_NS)'; cat constraints/ttp_lane.func.sdc; } > $(UNITS_OUT)/synth.sdc
	gatesyn tools/synth_units.tcl > $(UNITS_OUT)/synth.log 2>&1 || (tail -30 $(UNITS_OUT)/synth.log; false)
	grep -iE '^ *(area|cells|wns|tns)' $(UNITS_OUT)/results.txt || cat $(UNITS_OUT)/results.txt
