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
