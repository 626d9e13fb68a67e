# Revision C (release 1.5): revision B's changed design's function on a smaller outline, one level at 133 MHz.
# Its sources are made as revision B's changed design's are, it is synthesized with revision A's rules, and its
# floorplan, pins and grid are built by revision A's own scripts with the settings in revc/settings.tcl.

REVC_RUN := privas_scc_revc
REVC_SRC := build/$(REVC_RUN)/src
REVC_SETTINGS := revc/settings.tcl
REVC_PIN_MAP := revc/pins.txt
REVC_LAYOUT := build/$(REVC_RUN)/layout

REVC_RTL_FILES := $(REVC_SRC)/rtl/scc_pkg.sv \
	$(filter-out $(REVC_SRC)/rtl/scc_pkg.sv,$(addprefix $(REVC_SRC)/rtl/,$(REVB_RTL_NAMES)))

.PHONY: revc-src revc-synth function-revc
revc-src: $(REVC_SRC)/patched

revc-synth:
	$(MAKE) synth RUN=$(REVC_RUN)

# Function sign-off of revision C from its patched sources alone
function-revc: revc-src
	signoff run signoff/$(REVC_RUN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out build/signoff/function_revc

# Patched copy: revision B's copy patched by revision B's CACHE_OFF patches, exactly as revision B's changed design
$(REVC_SRC)/inputs.stamp: FORCE
	$(call stamp,$(ECO1_SOURCES) $(REVB_PATCHES) $(REVB_ECO1_PATCHES),patches $(REVB_PATCHES) $(REVB_ECO1_PATCHES))

$(REVC_SRC)/patched: $(REVC_SRC)/inputs.stamp $(REVB_SRC)/patched
	$(call patched_copy,$(REVC_SRC),$(REVB_SRC)/rtl $(REVB_SRC)/tb,$(REVB_ECO1_RTL_PATCH),$(REVB_ECO1_TB_PATCH))

ifeq ($(RUN),$(REVC_RUN))
RTL_FILES := $(REVC_RTL_FILES)
$(SYNTH_DIR)/inputs.stamp: $(REVC_SRC)/patched
export LEVEL_SETTINGS := $(REVC_SETTINGS)
endif

# Layout: the level's rules from eco/levels.mk, with its own settings and pin map
$(if $(filter-out $(REVC_RUN),$(RUN)),$(eval $(call start_level,$(REVC_RUN),revc,,,$(REVC_SETTINGS),$(REVC_PIN_MAP))))
build/$(REVC_RUN)/synth/privas_scc.v: $(REVC_SRC)/patched

# Pin map by rule
# The floorplan writes each interface's edge, range and ports and stops (PIN_REGIONS_ONLY); scripts/pin_rule.py
# places every bus in bit order on the edge's two layers from them. make revc-pin-map writes revc/pins.txt anew,
# and make revc-check-pin-map holds the committed map to what the rule gives on the current floorplan.
REVC_REGIONS_DIR := build/$(REVC_RUN)/pin_regions
.PHONY: revc-pin-map revc-check-pin-map revc-check-pins
$(REVC_REGIONS_DIR)/pin_regions.txt: build/$(REVC_RUN)/synth/privas_scc.v $(REVC_SETTINGS) flow/floorplan.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(call timed,$(REVC_RUN) pin regions,PIN_REGIONS_ONLY=1 LEVEL_SETTINGS=$(REVC_SETTINGS) CORE_PERIOD=$(revc_PERIOD) \
		$(call run_layout_script,floorplan,$(REVC_REGIONS_DIR),flow/floorplan.tcl,build/$(REVC_RUN)/synth/privas_scc.v),$(REVC_REGIONS_DIR)/floorplan.log)

revc-pin-map: $(REVC_REGIONS_DIR)/pin_regions.txt scripts/pin_rule.py
	python3 scripts/pin_rule.py $< $(REVC_PIN_MAP)

revc-check-pin-map: $(REVC_REGIONS_DIR)/pin_regions.txt scripts/pin_rule.py
	python3 scripts/pin_rule.py $< $(REVC_REGIONS_DIR)/pins.txt
	@if cmp -s $(REVC_REGIONS_DIR)/pins.txt $(REVC_PIN_MAP); then echo "PIN MAP PASS: $(REVC_PIN_MAP) is the rule's"; \
	 else diff $(REVC_PIN_MAP) $(REVC_REGIONS_DIR)/pins.txt | head -n 10; echo "PIN MAP FAIL: $(REVC_PIN_MAP) differs from the rule's"; exit 1; fi

# Placed pins against the map and the bit order
revc-check-pins: $(REVC_LAYOUT)/floorplan.odb scripts/check_pins.py
	python3 scripts/check_pins.py $(REVC_LAYOUT)/floorplan.def $(REVC_PIN_MAP)

revc-layout: revc-check-pins

# North-south demand across the middle rows' streets, from the global routes of a level's global_route stage, for
# revision C and, for comparison, revision B at 133 MHz on the base's outline
define street_cuts
$(1)/reports/street_cuts.txt: $(1)/global_route.odb scripts/street_cuts.tcl
	$$(call timed,street cuts of $(1),LEVEL_SETTINGS=$(2) $$(call run_layout_script,street_cuts,$(1),scripts/street_cuts.tcl,),$(1)/street_cuts.log)
endef
$(eval $(call street_cuts,$(REVC_LAYOUT),$(REVC_SETTINGS)))
$(eval $(call street_cuts,build/privas_scc_revb/layout,))

.PHONY: revc-street-cuts street-cuts-revb
revc-street-cuts: $(REVC_LAYOUT)/reports/street_cuts.txt
street-cuts-revb: build/privas_scc_revb/layout/reports/street_cuts.txt
revc-route: revc-street-cuts

# Landing test: revision C through detailed placement, with its pin map against the rule, its placed pins against
# the map and bit order, and the floorplan check with its ceilings
.PHONY: revc-ci
revc-ci: revc-check-pin-map revc-check-pins revc-check-floorplan

ci: revc-ci

# Pictures (generated, committed): revision C's routed layout beside revision A's, and its placement density
.PHONY: revc-picture
revc-picture: $(REVC_LAYOUT)/final.gds scripts/layout_picture.py scripts/density_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$(REVC_LAYOUT)/final.gds \
		-rd def=$(REVC_LAYOUT)/final.def -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$(CURDIR)/doc/images/layout_revc.png \
		> $(REVC_LAYOUT)/picture.log 2>&1 || { tail -n 5 $(REVC_LAYOUT)/picture.log; exit 1; }
	@band=$$(awk 'NR == 1 { print $$4, $$6 }' $(REVC_LAYOUT)/reports/window_band_usage.txt); \
	 test -n "$$band" || { echo "no window band in $(REVC_LAYOUT)/reports/window_band_usage.txt"; exit 1; }; \
	 set -- $$band; mkdir -p runs/images; \
	 QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/density_picture.py -rd gds=$(REVC_LAYOUT)/final.gds \
		-rd png=$(CURDIR)/runs/images/density_revc.png -rd band="0 $$1 100000 $$2" \
		> $(REVC_LAYOUT)/density_picture.log 2>&1 || { tail -n 5 $(REVC_LAYOUT)/density_picture.log; exit 1; }; \
	 tail -n 1 $(REVC_LAYOUT)/density_picture.log
