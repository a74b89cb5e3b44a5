# Spare cell islands of both routed levels, held to their rules on the final layout and in the idle power
# check's two runs, with bad inputs that the check must refuse

.PHONY: check-spares check-spares-bad

SPARES = build/spares
SPARE_RUNS = $(POWER)/idle.saif $(POWER)/workload.saif
SPARE_ACTIVITY = --saif idle=$(POWER)/idle.net.saif --saif workload=$(POWER)/workload.net.saif

# One level: level, DEF, the activity's scope, then any other argument. The status is left in $code.
spare_check = scripts/check_spares.py check $(if $(filter lane,$(1)),partition $(2) $(LANE_LEFS),top $(2) $(TOP_LEFS)) \
  --placed build/$(1)/place/ttp_$(1).def --config flow/$(1)/config.mk $(SPARE_ACTIVITY) --scope '$(3)' $(4)
SPARE_SCOPE_lane = ttp_tb/dut/u_lane*
SPARE_SCOPE_top = ttp_tb/dut

# Each level is checked whatever the other gives, and the worse status is kept.
spare_level = $(call spare_check,$(1),build/$(1)/final/ttp_$(1).def,$(SPARE_SCOPE_$(1))) > $(SPARES)/ttp_$(1).txt; \
  code=$$?; cat $(SPARES)/ttp_$(1).txt; test $$code -le $$status || status=$$code;

check-spares: build/lane/final/ttp_lane.gds build/top/final/ttp_top.gds $(SPARE_RUNS) scripts/check_spares.py
	mkdir -p $(SPARES)
	status=0; $(call spare_level,lane) $(call spare_level,top) exit $$status

# From the partition's final DEF: a copy with one island moved 400 um east, which leaves the cells around its
# place out of reach, and one with a spare input taken off its tie; then a run whose activity is missing.
SPARES_BAD = $(SPARES)/bad
SPARES_BAD_ISLAND = grid12
SPARES_BAD_INPUT = spare_regs_nand2_0/A

check-spares-bad: build/lane/final/ttp_lane.gds $(SPARE_RUNS) scripts/check_spares.py tests/cases/spares_bad/make_case.py
	rm -rf $(SPARES_BAD)
	mkdir -p $(SPARES_BAD)
	tests/cases/spares_bad/make_case.py build/lane/final/ttp_lane.def $(SPARES_BAD) --island $(SPARES_BAD_ISLAND) \
	  --move 400 0 --input $(SPARES_BAD_INPUT)
	$(call spare_check,lane,$(SPARES_BAD)/moved.def,$(SPARE_SCOPE_lane)) > $(SPARES_BAD)/moved.txt; test $$? -eq 1
	grep '^FAIL  reach: ' $(SPARES_BAD)/moved.txt
	$(call spare_check,lane,$(SPARES_BAD)/floating.def,$(SPARE_SCOPE_lane)) > $(SPARES_BAD)/floating.txt; test $$? -eq 1
	grep '^FAIL  inputs tied: .* 1 left floating, .*input A of spare_regs_nand2_0' $(SPARES_BAD)/floating.txt
	$(call spare_check,lane,build/lane/final/ttp_lane.def,$(SPARE_SCOPE_lane),--saif idle=$(SPARES_BAD)/missing.saif) \
	  > $(SPARES_BAD)/missing.txt; test $$? -eq 2
	grep "^ERROR .*can't be checked: .*missing.saif" $(SPARES_BAD)/missing.txt
	@echo "check_spares.py refused a moved island, a floating spare input and a missing activity file"
