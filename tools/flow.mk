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
