# dromedary-ttp: build, layout and checks, run from the project's root

SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 8
SIGNOFF ?= signoff

include flow/flow.mk
include tools/sim.mk
include tools/eq.mk
include flow/checks.mk
include flow/corr.mk
include flow/simchecks.mk
include flow/spares.mk
include flow/handoff.mk
include flow/eco.mk
include flow/gds_compare.mk

.PHONY: help ci signoff bench-signoff early-lane early-top lock clean

help:
	@echo "make ci          the CI gate (the test command)"
	@echo "make layout      both levels to GDS, with the partition's views"
	@echo "make views-top   the top's abstract and Liberty views"
	@echo "make handoff     every level's views for integration, under build/handoff"
	@echo "make signoff     every level from a clean build through sign-off"
	@echo "make corr        the flow's timing against a sign-off run, endpoint by endpoint (CORR_SIGNOFF=folder)"

ci:
	scripts/ci.sh

# Every level from a clean build through the sign-off command and the own checks; outside CI
signoff:
	scripts/signoff.sh

# Sign-off checks that need only the sources: coverage and mutants included from RTL freeze on
bench-signoff:
	$(SIGNOFF) run signoff/ttp_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-ci/ttp_top

lock:
	$(SIGNOFF) lock

# Constraints and taps on each level's placed design
early-lane: place-lane
	$(SIGNOFF) run signoff/ttp_lane.toml -j $(JOBS) --early build/lane/place/ttp_lane.def --out build/signoff-early/ttp_lane

early-top: place-top
	$(SIGNOFF) run signoff/ttp_top.toml -j $(JOBS) --early build/top/place/ttp_top.def --out build/signoff-early/ttp_top

clean:
	rm -rf build/*
