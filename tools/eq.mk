# Equivalence of the placed lane partition with its RTL, by eqcheck

ifndef LANE_RESULTS
include flow/flow.mk
endif

EQ_THREADS ?= 4
EQ_WALL_S ?= 900
EQ_LIBS = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
EQ_STAGES = build/lane/synth/stages
EQ_NETLIST = build/eq/netlist/ttp_lane.v
EQ_REF_RTL = $(LANE_RTL)
comma := ,
empty :=
space := $(empty) $(empty)
eq_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

.PHONY: eq-lane eq-lane-bad eq-lane-ref

# Placed netlist, after scan stitching and detailed placement
build/eq/netlist/ttp_lane.v: $(LANE_RESULTS)/3_place.odb flow/scripts/write_netlist.tcl
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(PNR_EXE) -exit -no_init -threads $(EQ_THREADS) flow/scripts/write_netlist.tcl > $(@D)/write.log 2>&1 \
	  || (tail -20 $(@D)/write.log; false)

# Job in folder $(1) on the netlist copy made with edits $(2). The RTL ties scan_out to 0 and the chains
# are stitched after synthesis, so scan_out leaves the reference and the copy, and scan_en is held at 0.
# The gated clocks are cells on core_clk, since the job takes only top inputs for clocks. With two clocks
# control_rule must be off, so crossings and pulses on clocks and clears go unchecked here.
# eqcheck refuses paths through a link and inputs in its own folder: it runs in the real folder, with
# the inputs one below.
define eq_lane_job
	rm -rf $(1)
	mkdir -p $(1)/in
	test -f $(EQ_STAGES)/ladder.txt || (echo "$(EQ_STAGES) is missing: synthesize again"; false)
	cp -r $(EQ_STAGES) $(1)/in/stages
	gatesyn ref --top ttp_lane $(addprefix --lib ,$(EQ_LIBS)) $(if $(LAGS),-G LAGS=$(LAGS)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(EQ_REF_RTL) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; false)
	scripts/edit_netlist.py $(EQ_NETLIST) $(1)/in/net.v --drop-output scan_out $(2)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ttp_lane'"; \
	  echo "verilog_design2_top: 'ttp_lane'"; \
	  echo "liberty_files: $(call eq_list,$(EQ_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'lane_clk']"; \
	  echo "clock_gates: as_cells"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'detail.log'"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; }
	grep -h 'Verdict' $(1)/run.log || tail -20 $(1)/run.log
endef

# Only exit 0 is a proof: 2, no answer, fails like a difference.
eq-lane: build/eq/netlist/ttp_lane.v
	$(call eq_lane_job,build/eq/lane)
	test "$$(cat build/eq/lane/status)" -eq 0

# A copy with one gate of another function, which the check must refuse with a difference (exit 1). The
# gate is the one ahead of a read data register, so the difference reaches a port one cycle after a read.
# The netlist's first NAND made a NOR, which fed the frame update, left the checker without an answer.
eq-lane-bad: build/eq/netlist/ttp_lane.v
	$(call eq_lane_job,build/eq/lane-bad,--swap-driver 'u_regs.cfg_rdata[0]$$')
	test "$$(cat build/eq/lane-bad/status)" -eq 1
	@echo "the equivalence check refused the damaged netlist"

# A synthesized netlist of the partition against the RTL of another commit, for an RTL change that must
# keep every register, such as an added attribute. SYNTH_DIR holds the netlist and the stages that
# synthesis wrote beside it, REF_DIR the reference commit's rtl folder.
eq-lane-ref: EQ_NETLIST = $(SYNTH_DIR)/ttp_lane.v
eq-lane-ref: EQ_STAGES = $(SYNTH_DIR)/stages
eq-lane-ref: EQ_REF_RTL = $(patsubst $(RTL_DIR)/%,$(REF_DIR)/%,$(LANE_RTL))
eq-lane-ref:
	test -n "$(SYNTH_DIR)" -a -n "$(REF_DIR)" || (echo "give SYNTH_DIR and REF_DIR"; false)
	test -f $(EQ_NETLIST) || (echo "$(EQ_NETLIST) is missing"; false)
	$(call eq_lane_job,build/eq/lane-ref)
	test "$$(cat build/eq/lane-ref/status)" -eq 0
