# Hand-off of both levels to chip integration, collected under build/handoff with a manifest

.PHONY: handoff

HANDOFF = build/handoff
HANDOFF_CORNERS = slow typ fast

handoff: $(HANDOFF)/lane/MANIFEST.txt $(HANDOFF)/top/MANIFEST.txt

# Parasitics of each corner
# The flow extracts once, with the kit's nominal rules, while sign-off writes a SPEF for each corner,
# with the capacitance raised at the slow corner and lowered at the fast one. The hand-off takes
# sign-off's, from a run of its parasitics check alone on the final layout. That run gets a folder of
# its own, since every sign-off run empties its folder first.
EXTRACTION = $(HANDOFF)/extraction
EXTRACTION_CORNER_slow = slow_1p08V_125C
EXTRACTION_CORNER_typ = typ_1p20V_25C
EXTRACTION_CORNER_fast = fast_1p32V_m40C
extraction_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(EXTRACTION)/ttp_$(1)/parasitics/$(EXTRACTION_CORNER_$(corner)).spef)

$(HANDOFF)/stamps/extract-lane: build/lane/final/ttp_lane.gds
$(HANDOFF)/stamps/extract-top: build/top/final/ttp_top.gds build/lane/views/ttp_lane.lef

$(HANDOFF)/stamps/extract-%: FORCE
	$(STAMP) $@ build/$*/final/ttp_$*.def signoff/ttp_$*.toml $(if $(filter top,$*),build/lane/views/ttp_lane.lef)

$(call extraction_spefs,%): $(HANDOFF)/stamps/extract-%
	mkdir -p $(EXTRACTION)
	$(SIGNOFF) run signoff/ttp_$*.toml -j $(NUM_CORES) --only parasitics --out $(EXTRACTION)/ttp_$* \
	  > $(EXTRACTION)/ttp_$*.log 2>&1 || (tail -20 $(EXTRACTION)/ttp_$*.log; false)

# Files of each level: layout, abstract, timing views, netlist, parasitics and constraints
handoff_sources = build/$(1)/final/ttp_$(1).gds build/$(1)/views/ttp_$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/ttp_$(1)_$(corner).lib) \
  $(call extraction_spefs,$(1)) constraints/ttp_$(1).func.sdc constraints/ttp_$(1).shift.sdc

$(HANDOFF)/stamps/collect-lane: $(call handoff_sources,lane)
$(HANDOFF)/stamps/collect-top: $(call handoff_sources,top)

$(HANDOFF)/stamps/collect-%: FORCE
	$(STAMP) $@ $(call handoff_sources,$*) build/$*/results/ihp-sg13g2/ttp_$*/base/6_final.v flow/scripts/manifest.py

# The netlist is the one written from the final database, without the physical-only cells.
$(HANDOFF)/%/MANIFEST.txt: $(HANDOFF)/stamps/collect-%
	rm -rf $(@D)
	mkdir -p $(@D)
	cp build/$*/final/ttp_$*.gds build/$*/views/ttp_$*.lef constraints/ttp_$*.func.sdc constraints/ttp_$*.shift.sdc $(@D)
	cp build/$*/results/ihp-sg13g2/ttp_$*/base/6_final.v $(@D)/ttp_$*.v
	$(foreach corner,$(HANDOFF_CORNERS),cp build/$*/views/ttp_$*_$(corner).lib $(@D); \
	  cp $(EXTRACTION)/ttp_$*/parasitics/$(EXTRACTION_CORNER_$(corner)).spef $(@D)/ttp_$*_$(corner).spef;)
	flow/scripts/manifest.py $(@D) --title "ttp_$* for chip integration: file, bytes, SHA-256" \
	  --note "The SPEF files are sign-off's extraction of the final layout, one for each corner."
	cat $@
