# Revision B layout: its own netlist on revision A's outline, rows, tracks, pins, macros and grid

REVB_RUN := privas_scc_revb
REVB_DIR := build/$(REVB_RUN)
REVB_NETLIST := $(REVB_DIR)/synth/privas_scc.v
REVB_LAYOUT_DIR := $(REVB_DIR)/layout
START_LAYOUT_DIR := build/privas_scc/layout

.PHONY: revb-floorplan revb-place revb-route revb-gds revb-layout
revb-floorplan: $(REVB_LAYOUT_DIR)/power_grid.odb
revb-place: $(REVB_LAYOUT_DIR)/reports/placed_metrics.txt $(REVB_LAYOUT_DIR)/reports/choice_loop.txt
revb-route: $(REVB_LAYOUT_DIR)/route.odb $(REVB_LAYOUT_DIR)/reports/band_cuts.txt
revb-gds: $(REVB_LAYOUT_DIR)/final.gds
revb-layout: revb-place revb-route revb-gds revb-carried-grid revb-carried-final revb-check-floorplan revb-clocks

# The layout rules are left out of the sub-make that synthesizes revision B with RUN set to it, whose own layout
# rules would name the same files
ifneq ($(RUN),$(REVB_RUN))

# Revision B's netlist, synthesized by the Makefile's own rule with the patched sources
$(REVB_NETLIST): FORCE
	$(MAKE) synth RUN=$(REVB_RUN)

# Sign-off of revision B with its own checks, after revision A's layout exists
.PHONY: signoff-revb
signoff-revb: revb-layout
	$(MAKE) revb-scan-flush
	$(MAKE) revb-reset-x
	signoff run signoff/privas_scc_revb.toml -j $(THREADS) --out build/signoff/privas_scc_revb $(SIGNOFF_ARGS)

# Every stage writes its DEF beside its database
$(START_LAYOUT_DIR)/%.def: $(START_LAYOUT_DIR)/%.odb ;

# Stages
# Floorplan and grid are read from revision A's databases by the scripts in eco/. Every later stage is revision
# A's own script on the revision B folder.
revb_floorplan_inputs := $(REVB_NETLIST) $(START_LAYOUT_DIR)/floorplan.def eco/start.tcl
revb_scan_swap_inputs := $(REVB_LAYOUT_DIR)/floorplan.odb
revb_power_grid_inputs := $(REVB_LAYOUT_DIR)/scan_swap.odb $(START_LAYOUT_DIR)/power_grid.def eco/start.tcl
revb_global_place_inputs := $(REVB_LAYOUT_DIR)/power_grid.odb $(SDC_FILES) flow/clock_plan.tcl
revb_scan_stitch_inputs := $(REVB_LAYOUT_DIR)/global_place.odb
revb_detail_place_inputs := $(REVB_LAYOUT_DIR)/scan_stitch.odb $(SDC_FILES) flow/clock_plan.tcl
revb_report_place_inputs := $(REVB_LAYOUT_DIR)/detail_place.odb $(SDC_FILES) flow/clock_plan.tcl
revb_cts_inputs := $(REVB_LAYOUT_DIR)/detail_place.odb $(SDC_FILES)
revb_route_inputs := $(REVB_LAYOUT_DIR)/cts.odb $(SDC_FILES)
revb_eco_inputs := $(REVB_LAYOUT_DIR)/route.odb $(SDC_FILES)
revb_finish_inputs := $(REVB_LAYOUT_DIR)/eco.odb $(SDC_FILES)
revb_choice_loop_inputs := $(REVB_LAYOUT_DIR)/detail_place.odb $(SDC_FILES) flow/clock_plan.tcl
revb_band_report_inputs := $(REVB_LAYOUT_DIR)/route.odb

# Stage $(1) by the script $(2), making $(3)
define revb_stage
$(REVB_LAYOUT_DIR)/$(1).stamp: $(revb_$(1)_inputs) FORCE
	$$(call stamp,$(2) $(LAYOUT_COMMON) $(revb_$(1)_inputs),threads $(THREADS))

$(3): $(REVB_LAYOUT_DIR)/$(1).stamp
	$$(call timed,revision B $(1),START_LAYOUT=$(START_LAYOUT_DIR) \
		$$(call run_layout_script,$(1),$(REVB_LAYOUT_DIR),$(2),$(REVB_NETLIST)),$(REVB_LAYOUT_DIR)/$(1).log)
endef

$(eval $(call revb_stage,floorplan,eco/floorplan.tcl,$(REVB_LAYOUT_DIR)/floorplan.odb))
$(eval $(call revb_stage,power_grid,eco/power_grid.tcl,$(REVB_LAYOUT_DIR)/power_grid.odb))
$(foreach stage,scan_swap global_place scan_stitch detail_place cts route eco,\
	$(eval $(call revb_stage,$(stage),flow/$(stage).tcl,$(REVB_LAYOUT_DIR)/$(stage).odb)))
$(eval $(call revb_stage,report_place,flow/report_place.tcl,$(REVB_LAYOUT_DIR)/reports/placed_metrics.txt))
$(eval $(call revb_stage,finish,flow/finish.tcl,$(REVB_LAYOUT_DIR)/final.odb))
$(eval $(call revb_stage,choice_loop,eco/choice_loop.tcl,$(REVB_LAYOUT_DIR)/reports/choice_loop.txt))
$(eval $(call revb_stage,band_report,eco/band_report.tcl,$(REVB_LAYOUT_DIR)/reports/band_cuts.txt))

# GDS, merged as for revision A
$(REVB_LAYOUT_DIR)/final.gds: $(REVB_LAYOUT_DIR)/final.odb scripts/merge_gds.py
	$(call timed,revision B gds,klayout -zz -r scripts/merge_gds.py -rd def=$(REVB_LAYOUT_DIR)/final.def -rd gds=$@ \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(REVB_LAYOUT_DIR)/gds.log 2>&1,$(REVB_LAYOUT_DIR)/gds.log)

# Outline, pins, macros, regions, blockages and grid against revision A, shape by shape
# The grid stage is compared before placement starts, the final layout after fill.
CARRIED_DIR := $(REVB_LAYOUT_DIR)/carried

# Listing of the DEF $(1) into $(2)
define carried_shapes
	@env DESIGN_DIR=$(dir $(1)) THREADS=1 SHAPES_DEF=$(1) SHAPES_FILE=$(2) SHAPES_OPTIONAL="$(3)" openroad -exit -no_init -no_splash -threads 1 eco/carried_shapes.tcl \
		> $(2).log 2>&1 || { tail -n 20 $(2).log; echo "CARRIED FAIL: no listing of $(1)"; exit 1; }
endef

# Revision A's DEF $(2) against revision B's $(3), as stage $(1), where the kinds of shape $(4) may be absent
define compare_carried
	@mkdir -p $(CARRIED_DIR)
	$(call carried_shapes,$(2),$(CARRIED_DIR)/$(1)_revision_a.txt,$(4))
	$(call carried_shapes,$(3),$(CARRIED_DIR)/$(1)_revision_b.txt,$(4))
	@if cmp -s $(CARRIED_DIR)/$(1)_revision_a.txt $(CARRIED_DIR)/$(1)_revision_b.txt; then \
	   echo "CARRIED PASS: $(1), $$(wc -l < $(CARRIED_DIR)/$(1)_revision_b.txt) shapes equal"; \
	 else \
	   diff $(CARRIED_DIR)/$(1)_revision_a.txt $(CARRIED_DIR)/$(1)_revision_b.txt > $(CARRIED_DIR)/$(1).diff; \
	   head -n 20 $(CARRIED_DIR)/$(1).diff; \
	   echo "CARRIED FAIL: $(1), $$(grep -c '^[<>]' $(CARRIED_DIR)/$(1).diff) lines differ"; exit 1; \
	 fi
endef

.PHONY: revb-carried-grid revb-carried-final
revb-carried-grid: $(START_LAYOUT_DIR)/power_grid.def $(REVB_LAYOUT_DIR)/power_grid.odb eco/carried_shapes.tcl
	$(call compare_carried,power_grid,$(START_LAYOUT_DIR)/power_grid.def,$(REVB_LAYOUT_DIR)/power_grid.def)

revb-carried-final: $(START_LAYOUT_DIR)/final.odb $(REVB_LAYOUT_DIR)/final.odb eco/carried_shapes.tcl
	$(call compare_carried,final,$(START_LAYOUT_DIR)/final.def,$(REVB_LAYOUT_DIR)/final.def,blockage)

# Floorplan and scan check, clock report and netlist checks, as for revision A
.PHONY: revb-check-floorplan revb-clocks revb-scan-flush revb-reset-x
# The placed design is held to revision B's ceilings of placed utilization and placeable density, in percent.
REVB_UTILIZATION_WINDOW := 44 58.5
REVB_DENSITY_CEILING := 67.5

revb-check-floorplan: $(REVB_LAYOUT_DIR)/detail_place.odb
	env DESIGN_DIR=$(REVB_LAYOUT_DIR) THREADS=1 CHECK_DEF=$(REVB_LAYOUT_DIR)/detail_place.def \
		UTILIZATION_WINDOW="$(REVB_UTILIZATION_WINDOW)" DENSITY_CEILING=$(REVB_DENSITY_CEILING) \
		openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

revb-clocks: $(REVB_LAYOUT_DIR)/reports/clock_report.txt
$(REVB_LAYOUT_DIR)/reports/clock_report.txt: $(REVB_LAYOUT_DIR)/final.odb scripts/clock_report.tcl $(SDC_FILES) flow/settings.tcl
	$(call timed,revision B clock report,env DESIGN_DIR=$(REVB_LAYOUT_DIR) THREADS=$(THREADS) \
		DEF_FILE=$(REVB_LAYOUT_DIR)/final.def REPORT_FILE=$@.new \
		openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl \
		> $(REVB_LAYOUT_DIR)/clock_report.log 2>&1 && mv $@.new $@,$(REVB_LAYOUT_DIR)/clock_report.log)

# The netlist targets run on revision B's final netlist and write into its own folders
revb-scan-flush revb-reset-x: SIM_NETLIST = $(REVB_LAYOUT_DIR)/final.v
revb-scan-flush: SCAN_FLUSH_DIR = $(REVB_DIR)/scan_flush
revb-reset-x: RESET_X_DIR = $(REVB_DIR)/reset_x
revb-scan-flush: scan-flush
revb-reset-x: reset-x

endif
