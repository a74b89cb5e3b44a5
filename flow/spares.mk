# Spare cell islands of both routed levels, held to their rules on the final layout and in the idle power
# check's two runs, with bad inputs that the check must refuse

.PHONY: check-spares check-spares-bad

SPARES = $(BUILD_ROOT)/spares
SPARE_RUNS = $(POWER)/idle.saif $(POWER)/workload.saif
SPARE_ACTIVITY = --saif idle=$(POWER)/idle.net.saif --saif workload=$(POWER)/workload.net.saif

# One level: level, DEF, the activity's scope, then any other argument. The status is left in $code.
spare_check = scripts/check_spares.py check $(if $(filter lane,$(1)),partition $(2) $(LANE_LEFS),top $(2) $(TOP_LEFS)) \
  --placed $(BUILD_ROOT)/$(1)/place/ttp_$(1).def --config $(FLOW_DIR)/$(1)/config.mk $(SPARE_ACTIVITY) --scope '$(3)' $(4)
SPARE_SCOPE_lane = ttp_tb/dut/u_lane*
SPARE_SCOPE_top = ttp_tb/dut

# A level with a metal-only patch is checked on the ECO stage's DEF, against the final one as its base.
SPARE_PATCH_lane ?= $(ECO_PATCH_lane)
SPARE_PATCH_top ?= $(ECO_PATCH_top)
SPARE_DEF_lane ?= $(if $(wildcard $(SPARE_PATCH_lane)),$(BUILD_ROOT)/lane/eco/ttp_lane.def,$(BUILD_ROOT)/lane/final/ttp_lane.def)
SPARE_DEF_top ?= $(if $(wildcard $(SPARE_PATCH_top)),$(BUILD_ROOT)/top/eco/ttp_top.def,$(BUILD_ROOT)/top/final/ttp_top.def)
spare_patch = $(if $(wildcard $(SPARE_PATCH_$(1))),--patch $(SPARE_PATCH_$(1)))
spare_patched = $(if $(wildcard $(SPARE_PATCH_$(1))),$(SPARE_PATCH_$(1)) $(SPARE_DEF_$(1)))

# Each level is checked whatever the other gives, and the worse status is kept.
spare_level = $(call spare_check,$(1),$(SPARE_DEF_$(1)),$(SPARE_SCOPE_$(1)),$(call spare_patch,$(1)) \
  $(if $(call spare_patch,$(1)),--base $(BUILD_ROOT)/$(1)/final/ttp_$(1).def)) > $(SPARES)/ttp_$(1).txt; \
  code=$$?; cat $(SPARES)/ttp_$(1).txt; test $$code -le $$status || status=$$code;

check-spares: $(BUILD_ROOT)/lane/final/ttp_lane.gds $(BUILD_ROOT)/top/final/ttp_top.gds $(call spare_patched,lane) $(call spare_patched,top) \
  $(SPARE_RUNS) scripts/check_spares.py
	mkdir -p $(SPARES)
	status=0; $(call spare_level,lane) $(call spare_level,top) exit $$status

# From the partition's final DEF: a copy with one island moved 400 um east, which leaves the cells around its
# place out of reach, and one with a spare input taken off its tie; then a run whose activity is missing.
SPARES_BAD = $(SPARES)/bad
SPARES_BAD_ISLAND = grid12
SPARES_BAD_INPUT = spare_regs_nand2_0/A

# The same DEF, patched by a small change that puts a spare NAND of grid09 on two design nets and its output on two
# registers' data inputs, must pass, and the cells that only grid09 reached are listed. It must be refused with one
# pin of the NAND on another net, with a patch that names a pin the NAND lacks or has a row without a net, and as the
# patched copy of the moved island, whose cells were out of reach before the change.
SPARES_PATCH = tests/cases/spares_patch
# The patch cases name nets of the four-lag partition, so the six-lag derivative leaves them out.
SPARES_PATCH_CASES ?= yes
SPARES_PATCH_STRAY = spare_grid09_nand2_0/B _09282_
patched_check = $(call spare_check,lane,$(SPARES_BAD)/$(1).def,$(SPARE_SCOPE_lane),--patch $(SPARES_PATCH)/$(2).patch \
  --base $(3))

check-spares-bad: $(BUILD_ROOT)/lane/final/ttp_lane.gds $(SPARE_RUNS) scripts/check_spares.py tests/cases/spares_bad/make_case.py \
  $(SPARES_PATCH)/make_case.py $(wildcard $(SPARES_PATCH)/*.patch)
	rm -rf $(SPARES_BAD)
	mkdir -p $(SPARES_BAD)
	tests/cases/spares_bad/make_case.py $(BUILD_ROOT)/lane/final/ttp_lane.def $(SPARES_BAD) --island $(SPARES_BAD_ISLAND) \
	  --move 400 0 --input $(SPARES_BAD_INPUT)
	$(call spare_check,lane,$(SPARES_BAD)/moved.def,$(SPARE_SCOPE_lane)) > $(SPARES_BAD)/moved.txt; test $$? -eq 1
	grep '^FAIL  reach: ' $(SPARES_BAD)/moved.txt
	$(call spare_check,lane,$(SPARES_BAD)/floating.def,$(SPARE_SCOPE_lane)) > $(SPARES_BAD)/floating.txt; test $$? -eq 1
	grep '^FAIL  inputs tied: .* 1 left floating, .*input A of spare_regs_nand2_0' $(SPARES_BAD)/floating.txt
	$(call spare_check,lane,$(BUILD_ROOT)/lane/final/ttp_lane.def,$(SPARE_SCOPE_lane),--saif idle=$(SPARES_BAD)/missing.saif) \
	  > $(SPARES_BAD)/missing.txt; test $$? -eq 2
	grep "^ERROR .*can't be checked: .*missing.saif" $(SPARES_BAD)/missing.txt
ifeq ($(SPARES_PATCH_CASES),yes)
	$(SPARES_PATCH)/make_case.py $(BUILD_ROOT)/lane/final/ttp_lane.def $(SPARES_PATCH)/good.patch $(SPARES_BAD)/patched.def
	$(SPARES_PATCH)/make_case.py $(BUILD_ROOT)/lane/final/ttp_lane.def $(SPARES_PATCH)/good.patch $(SPARES_BAD)/stray.def \
	  --stray $(SPARES_PATCH_STRAY)
	$(SPARES_PATCH)/make_case.py $(SPARES_BAD)/moved.def $(SPARES_PATCH)/good.patch $(SPARES_BAD)/moved_patched.def
	$(call patched_check,patched,good,$(BUILD_ROOT)/lane/final/ttp_lane.def) > $(SPARES_BAD)/patched.txt; test $$? -eq 0
	grep -A2 '^PASS  reach: ' $(SPARES_BAD)/patched.txt
	grep '^      beyond 200 um since the change, [0-9]* registers and gates that only islands grid09 covered' \
	  $(SPARES_BAD)/patched.txt
	$(call patched_check,stray,good,$(BUILD_ROOT)/lane/final/ttp_lane.def) > $(SPARES_BAD)/stray.txt; test $$? -eq 1
	grep '^FAIL  patch: ' $(SPARES_BAD)/stray.txt
	grep '^      not as patched: line 5: spare_grid09_nand2_0 pin B on _09282_, expected _09284_$$' $(SPARES_BAD)/stray.txt
	$(call patched_check,patched,no_pin,$(BUILD_ROOT)/lane/final/ttp_lane.def) > $(SPARES_BAD)/no_pin.txt; test $$? -eq 1
	grep '^      not as patched: line 5: spare_grid09_nand2_0 (sg13g2_nand2_1) has no pin C$$' $(SPARES_BAD)/no_pin.txt
	$(call patched_check,patched,unparsed,$(BUILD_ROOT)/lane/final/ttp_lane.def) > $(SPARES_BAD)/unparsed.txt; test $$? -eq 2
	grep "^ERROR .*can't be checked: .*unparsed.patch:4: not a row of instance, pin and net" $(SPARES_BAD)/unparsed.txt
	$(call patched_check,moved_patched,good,$(SPARES_BAD)/moved.def) > $(SPARES_BAD)/moved_patched.txt; test $$? -eq 1
	grep '^FAIL  reach: .* [0-9]* beyond it, [0-9]* beyond it only since the change' $(SPARES_BAD)/moved_patched.txt
	@echo "check_spares.py refused a moved island, a floating spare input and a missing activity file, passed a"
	@echo "correct patch, and refused a pin off the patch's net, a pin that the cell lacks, a short row in the patch"
	@echo "and a patched layout with cells out of reach before the change"
else
	@echo "check_spares.py refused a moved island, a floating spare input and a missing activity file; the patch"
	@echo "cases name the four-lag partition's nets and run in its make signoff"
endif
