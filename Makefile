# dromedary-ttp: build, layout and checks, run from the project's root

SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 8
SIGNOFF ?= signoff

include flow/flow.mk
include tools/sim.mk
include tools/eq.mk
include flow/eco.mk
include flow/checks.mk
include flow/corr.mk
include flow/simchecks.mk
include flow/spares.mk
include flow/handoff.mk
include flow/gds_compare.mk

.PHONY: help ci signoff bench-signoff early-lane early-top lock clean

help:
	@echo "make ci                the CI gate (the test command)"
	@echo "make layout            both levels to GDS, with the partition's views"
	@echo "make views-top         the top's abstract and Liberty views"
	@echo "make handoff           every level's views for integration, with plain SDC of both grades, under build/handoff"
	@echo "make signoff           every level from a clean build through sign-off at both grades"
	@echo "make corr              the flow's timing against a sign-off run, endpoint by endpoint (CORR_SIGNOFF=folder)"
	@echo "make corr-160          the same at the 160 MHz grade, against the ttp_LEVEL_160 runs"
	@echo "make check-flat-timing-160, check-idle-power-160"
	@echo "                       the core-clock checks at the 160 MHz grade, reported in folders ending in _160"
	@echo "make layout-lags6, signoff-lags6, handoff-lags6"
	@echo "                       the same for the six-lag derivative, under build/lags6"
	@echo "make eco               a metal-only change from flow/eco/ttp_LEVEL.patch, where one holds a change"

# The six-lag derivative: each target ending in -lags6 is the target of that name on the derivative
# (flow/lags6/variant.mk), such as layout-lags6, signoff-lags6 and handoff-lags6.
%-lags6:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $* VARIANT=lags6

# The checks that depend on the core period, at the 160 MHz grade
GRADED_TARGETS = check-flat-timing check-flat-timing-bad check-idle-power check-idle-power-bad corr corr-bad corr-stages \
  early-lane early-top bench-signoff
.PHONY: $(addsuffix -160,$(GRADED_TARGETS))
$(addsuffix -160,$(GRADED_TARGETS)):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(@:-160=) GRADE=160

ci:
	scripts/ci.sh

# Every level from a clean build through the sign-off command and the own checks; outside CI
signoff:
	scripts/signoff.sh

# Sign-off checks that need only the sources: coverage and mutants included from RTL freeze on
BENCH_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
bench-signoff:
	$(SIGNOFF) run signoff/ttp_top$(GRADE_SUFFIX).toml -j $(JOBS) --only $(BENCH_SIGNOFF_CHECKS) \
	  --out build/signoff-ci/ttp_top$(GRADE_SUFFIX)

lock:
	$(SIGNOFF) lock

# Constraints and taps on each level's placed design, at GRADE
early-lane: place-lane
	$(SIGNOFF) run signoff/ttp_lane$(GRADE_SUFFIX).toml -j $(JOBS) --early $(BUILD_ROOT)/lane/place/ttp_lane.def \
	  --out build/signoff-early/ttp_lane$(GRADE_SUFFIX)

early-top: place-top
	$(SIGNOFF) run signoff/ttp_top$(GRADE_SUFFIX).toml -j $(JOBS) --early $(BUILD_ROOT)/top/place/ttp_top.def \
	  --out build/signoff-early/ttp_top$(GRADE_SUFFIX)

clean:
	rm -rf build/*
