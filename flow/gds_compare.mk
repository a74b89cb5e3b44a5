# A metal-only change's merged top against the base layout's, layer by layer, with a moved cell that the
# comparison must refuse

.PHONY: check-gds-compare check-gds-compare-bad

# The changed top is the ECO stage's where flow/eco/ttp_top.patch holds a change. GDS_COMPARE_NEW=file and
# GDS_COMPARE_BASE=file compare any two merged tops.
GDS_COMPARE = $(BUILD_ROOT)/gds_compare
GDS_COMPARE_NEW ?= $(if $(ECO_PATCH_top),$(BUILD_ROOT)/top/eco/ttp_top.gds)
GDS_COMPARE_BASE ?= $(BUILD_ROOT)/top/final/ttp_top.gds
GDS_COMPARE_TIMEOUT = 1800
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
gds_compare = timeout $(GDS_COMPARE_TIMEOUT) $(KLAYOUT_PYTHON) scripts/compare_gds.py \
  --layers $(KLAYOUT_TECH)/sg13g2.lyp --top ttp_top --threads 4

# The change routes on Metal2 to Metal4 and so may change Via1 to Metal4. Via4 and every layer above it
# are held as well.
GDS_COMPARE_FORBID = Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2

# Neither GDS is a prerequisite, so that the check never rebuilds the base it compares against.
check-gds-compare: scripts/compare_gds.py
ifneq ($(GDS_COMPARE_NEW),)
	mkdir -p $(GDS_COMPARE)
	$(gds_compare) --forbid $(GDS_COMPARE_FORBID) --report $(GDS_COMPARE)/ttp_top.txt $(GDS_COMPARE_BASE) $(GDS_COMPARE_NEW)
else
	$(call no_eco,top)
	@echo "no changed top GDS to compare, so nothing was compared"
endif

# A copy of the final top with the top cell's lowest inverter moved 0.48 um east must fail on Metal1 and
# the layers below it, and a missing file must stop the check.
GDS_COMPARE_BAD = $(GDS_COMPARE)/bad

check-gds-compare-bad: scripts/compare_gds.py tests/cases/gds_bad/make_case.py
	@rm -rf $(GDS_COMPARE_BAD)
	@mkdir -p $(GDS_COMPARE_BAD)
	@$(KLAYOUT_PYTHON) tests/cases/gds_bad/make_case.py $(GDS_COMPARE_BASE) $(GDS_COMPARE_BAD)/moved.gds \
	  --master sg13g2_inv_1 --move 0.48 0 > $(GDS_COMPARE_BAD)/make_case.log
	@$(gds_compare) --forbid $(GDS_COMPARE_FORBID) --report $(GDS_COMPARE_BAD)/moved.txt \
	  $(GDS_COMPARE_BASE) $(GDS_COMPARE_BAD)/moved.gds > /dev/null; \
	  test $$? -eq 1 && grep -q '^FAIL  Metal1.drawing 8/0: .*, below Via1$$' $(GDS_COMPARE_BAD)/moved.txt \
	  && grep -q '^FAIL  Activ.drawing 1/0: .*, below Via1$$' $(GDS_COMPARE_BAD)/moved.txt \
	  || { cat $(GDS_COMPARE_BAD)/moved.txt; exit 1; }
	@$(gds_compare) --report $(GDS_COMPARE_BAD)/missing.txt $(GDS_COMPARE_BASE) $(GDS_COMPARE_BAD)/missing.gds > /dev/null; \
	  test $$? -eq 2 && grep -q "^ERROR  can't be checked: .*missing.gds: no such file" $(GDS_COMPARE_BAD)/missing.txt \
	  || { cat $(GDS_COMPARE_BAD)/missing.txt; exit 1; }
	@echo "compare_gds.py refused a moved inverter on Metal1 and the device layers, and stopped on a missing file"
