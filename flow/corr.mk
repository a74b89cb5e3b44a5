# Correlation of the flow's timing with sign-off's, endpoint by endpoint, on the final layouts of both levels

.PHONY: corr corr-bad corr-stages

# At GRADE: sign-off's runs of that grade's configurations, and the flow's sessions with its constraint
# variables, so that at 133 MHz the flow's timing is taken at 7.518 ns too.
CORR ?= $(BUILD_ROOT)/corr$(GRADE_SUFFIX)
CORR_SIGNOFF ?= build/signoff
CORR_LIMIT ?= 0.05
CORR_COUNT ?= 200
CORR_LEVELS = lane top
CORR_CORNERS = slow fast
CORR_RC ?= flow/scripts/layer_rc.tcl

corr corr-bad corr-stages: NUM_CORES = 4

# Sign-off's folders of a level and corner (the stem LEVEL.CORNER): timing facts, constraints as read,
# parasitics. The flow's results and constraints of the level.
corr_level = $(word 1,$(subst ., ,$(1)))
corr_corner = $(word 2,$(subst ., ,$(1)))
corr_run = $(CORR_SIGNOFF)/ttp_$(call corr_level,$(1))$(GRADE_SUFFIX)
corr_timing = $(call corr_run,$(1))/timing/func/$(SPEF_CORNER_$(call corr_corner,$(1)))
corr_spef = $(call corr_run,$(1))/parasitics/$(SPEF_CORNER_$(call corr_corner,$(1))).spef
corr_results = $(BUILD_ROOT)/$(call corr_level,$(1))/results/ihp-sg13g2/ttp_$(call corr_level,$(1))/base
corr_sdc = constraints/ttp_$(call corr_level,$(1)).func.sdc

# A session of flow/scripts/corr_paths.tcl: stem, database, parasitics, constraints, output, more settings
corr_session = $(call grade_vars,$(call corr_level,$(1)),func) \
  LIBS="$(call $(call corr_level,$(1))_libs,$(call corr_corner,$(1)))" ODB=$(call corr_results,$(1))/$(2).odb \
  CORNER=$(call corr_corner,$(1)) PARASITICS=$(3) SDC="$(4)" COUNT=$(CORR_COUNT) ENDPOINTS=$(CORR)/$(1).endpoints \
  TSV=$(5).new $(6) \
  $(PNR_RUN) flow/scripts/corr_paths.tcl > $(5).log 2>&1 || (tail -20 $(5).log; false); mv $(5).new $(5)

# Sign-off's worst endpoints, which every session traces besides its own
$(CORR)/%.endpoints: FORCE
	mkdir -p $(@D)
	scripts/compare_timing.py endpoints $(call corr_timing,$*)/sta.tsv --count $(CORR_COUNT) > $@

# The flow's timing of the final layout: its own extraction and constraints, as in the stage reports
$(CORR)/%.flow.tsv: $(CORR)/%.endpoints FORCE
	$(call corr_session,$*,6_final,$(call corr_results,$*)/6_final_$(call corr_corner,$*).spef,$(call corr_sdc,$*),$@)

# The flow's timer on sign-off's parasitics and its constraints as read, for the stage-by-stage trace.
# Sign-off writes them in ns and fF.
$(CORR)/%.signoff.tsv: $(CORR)/%.endpoints FORCE
	$(call corr_session,$*,6_final,$(call corr_spef,$*),$(call corr_timing,$*)/effective.sdc,$@,$(CORR_UNITS))

CORR_UNITS = SDC_UNITS="-time ns -capacitance fF -resistance kohm"

# Where repair decides: after the tree on placement estimates, and at global routing on its estimates,
# with the level's own layer values
$(CORR)/%.cts.tsv: $(CORR)/%.endpoints FORCE
	$(call corr_session,$*,4_cts,placement,$(call corr_sdc,$*),$@,RC_TCL=$(CORR_RC))

$(CORR)/%.grt.tsv: $(CORR)/%.endpoints FORCE
	$(call corr_session,$*,5_1_grt,global_routing,$(call corr_sdc,$*),$@,RC_TCL=$(CORR_RC))

corr_pairs = $(foreach level,$(CORR_LEVELS),$(foreach corner,$(CORR_CORNERS),$(level).$(corner)))

# One comparison: pair, run, more options. Its status is kept in status when it is worse.
corr_compare = scripts/compare_timing.py compare $(CORR)/$(1).$(2).tsv $(call corr_timing,$(1))/sta.tsv \
  --detail $(CORR)/$(1).signoff.tsv \
  --count $(CORR_COUNT) --label "ttp_$(call corr_level,$(1))$(GRADE_SUFFIX) $(call corr_corner,$(1)) $(2)" $(3) \
  > $(CORR)/$(1).$(2).txt; code=$$?; cat $(CORR)/$(1).$(2).txt; test $$code -le $$status || status=$$code;

# Final layouts of both levels at both corners, failing where a worst slack is more than CORR_LIMIT ns
# from sign-off's
corr: $(foreach pair,$(corr_pairs),$(CORR)/$(pair).flow.tsv $(CORR)/$(pair).signoff.tsv)
	@rm -f $(CORR)/summary.tsv; status=0; \
	$(foreach pair,$(corr_pairs),$(call corr_compare,$(pair),flow,--limit $(CORR_LIMIT) --summary $(CORR)/summary.tsv)) \
	exit $$status

# The estimates that repair decides on, against sign-off's final figures: a table, with no limit
corr-stages: $(foreach pair,$(corr_pairs),$(CORR)/$(pair).cts.tsv $(CORR)/$(pair).grt.tsv $(CORR)/$(pair).signoff.tsv)
	@rm -f $(CORR)/stages.tsv; status=0; \
	$(foreach pair,$(corr_pairs),$(foreach stage,cts grt,$(call corr_compare,$(pair),$(stage),--summary $(CORR)/stages.tsv))) \
	exit $$status

# The comparison must refuse a copy of the flow's file whose worst setup slack is 100 ps lower, and a
# copy cut short. A limit of 1 ps no longer serves as a bad input, since the flow's timing of the merged
# layout came within 0.2 ps of sign-off's on the partition at the slow corner.
corr-bad: $(CORR)/lane.slow.flow.tsv $(CORR)/lane.slow.signoff.tsv
	mkdir -p $(CORR)/bad
	awk -F '\t' -v OFS='\t' '$$1 == "worst" && $$2 == "max" {$$3 = sprintf("%.4f", $$3 - 0.1)} 1' \
	  $(CORR)/lane.slow.flow.tsv > $(CORR)/bad/lane.slow.worse.tsv
	! cmp -s $(CORR)/lane.slow.flow.tsv $(CORR)/bad/lane.slow.worse.tsv
	scripts/compare_timing.py compare $(CORR)/bad/lane.slow.worse.tsv $(call corr_timing,lane.slow)/sta.tsv \
	  --limit $(CORR_LIMIT) > $(CORR)/bad/worse.txt; test $$? -eq 1
	grep '^FAIL ' $(CORR)/bad/worse.txt
	head -n 3000 $(CORR)/lane.slow.flow.tsv > $(CORR)/bad/lane.slow.cut.tsv
	scripts/compare_timing.py compare $(CORR)/bad/lane.slow.cut.tsv $(call corr_timing,lane.slow)/sta.tsv \
	  --limit $(CORR_LIMIT) 2> $(CORR)/bad/cut.txt; test $$? -eq 2
	grep -q 'cut short' $(CORR)/bad/cut.txt
	@echo "compare_timing.py refused a worst setup slack 100 ps from sign-off's and a file cut short"
