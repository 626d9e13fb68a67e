# Both layouts timed on the flow platform's Liberty (cells 0.1.3) and on the kit's (0.1.4), with sign-off's
# parasitics and effective constraints of each mode and corner: make library-timing, after make signoff

LIBRARY_DIR := build/library_timing
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIBRARY_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBRARY_RUNS := privas_scc privas_scc_revb
corner_role = $(if $(findstring slow,$(1)),slow,$(if $(findstring fast,$(1)),fast,typ))
sram_corner = $(subst m40C,m55C,$(1))

# The platform has no two-port SRAM, so both sets take the kit's view of it
platform_liberty = $(PLATFORM_LIBS)/sg13g2_stdcell_$(1).lib \
	$(PLATFORM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_$(call sram_corner,$(1)).lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(call sram_corner,$(1)).lib

# $(1) run, $(2) mode, $(3) corner, $(4) release name, $(5) Liberty files
define library_session
$(LIBRARY_DIR)/$(1)/$(2)_$(3)_$(4).txt: scripts/library_timing.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	@test -f build/signoff/$(1)/timing/$(2)/$(3)/effective.sdc || { echo "no sign-off run of $(1) in build/signoff"; exit 1; }
	env DESIGN_DIR=build/$(1) THREADS=2 LIBERTY_FILES="$(5)" DEF_FILE=build/$(1)/layout/final.def \
	  SPEF=build/signoff/$(1)/parasitics/$(3).spef SDC=build/signoff/$(1)/timing/$(2)/$(3)/effective.sdc OUTPUT=$$@.new PATHS=$$@ \
	  openroad -exit -no_splash -threads 2 scripts/library_timing.tcl > $$@.log 2>&1 \
	  && grep -q "^summary hold" $$@.new && mv $$@.new $$@ || { tail -n 5 $$@.log; exit 1; }
LIBRARY_RESULTS += $(LIBRARY_DIR)/$(1)/$(2)_$(3)_$(4).txt
endef
$(foreach run,$(LIBRARY_RUNS),$(foreach mode,func shift,$(foreach corner,$(LIBRARY_CORNERS),\
	$(eval $(call library_session,$(run),$(mode),$(corner),platform,$(call platform_liberty,$(corner)))) \
	$(eval $(call library_session,$(run),$(mode),$(corner),kit,$(LIBERTY_$(call corner_role,$(corner))))))))

.PHONY: library-timing
library-timing: $(LIBRARY_RESULTS) scripts/library_report.py
	python3 scripts/library_report.py $(LIBRARY_DIR) | tee $(LIBRARY_DIR)/report.txt
