# Levels placed on the 133 MHz grade's revision A floorplan: revision B (revb), and revision A and B at 150 MHz
# (a150, b150). Each places and routes its own netlist on revision A's outline, rows, tracks, pins, macros and grid.

START_LAYOUT_DIR := build/privas_scc/layout

# Every stage writes its DEF beside its database
$(START_LAYOUT_DIR)/%.def: $(START_LAYOUT_DIR)/%.odb ;

# Outline, pins, macros, regions, blockages and grid are compared shape by shape
define carried_shapes
	@env DESIGN_DIR=$(dir $(1)) THREADS=1 SHAPES_DEF=$(1) SHAPES_FILE=$(2) SHAPES_OPTIONAL="$(3)" openroad -exit -no_init -no_splash -threads 1 eco/carried_shapes.tcl \
		> $(2).log 2>&1 || { tail -n 20 $(2).log; echo "CARRIED FAIL: no listing of $(1)"; exit 1; }
endef

# Revision A's DEF $(2) against the level's $(3) in the folder $(5), as stage $(1), where the kinds of shape $(4)
# may be absent
define compare_carried
	@mkdir -p $(5)
	$(call carried_shapes,$(2),$(5)/$(1)_revision_a.txt,$(4))
	$(call carried_shapes,$(3),$(5)/$(1)_level.txt,$(4))
	@if cmp -s $(5)/$(1)_revision_a.txt $(5)/$(1)_level.txt; then \
	   echo "CARRIED PASS: $(1), $$(wc -l < $(5)/$(1)_level.txt) shapes equal"; \
	 else \
	   diff $(5)/$(1)_revision_a.txt $(5)/$(1)_level.txt > $(5)/$(1).diff; \
	   head -n 20 $(5)/$(1).diff; \
	   echo "CARRIED FAIL: $(1), $$(grep -c '^[<>]' $(5)/$(1).diff) lines differ"; exit 1; \
	 fi
endef

# Level $(1) with the target prefix $(2); its placed design is held to the utilization window $(3) and the
# placeable-density ceiling $(4) in percent, or to revision A's where these are empty. A level with settings of
# its own, $(5), builds its own floorplan, pins and grid with revision A's scripts instead of taking revision A's.
define start_level
$(2)_DIR := build/$(1)
$(2)_SETTINGS := $(5)
$(2)_NETLIST := build/$(1)/synth/privas_scc.v
$(2)_LAYOUT := build/$(1)/layout
$(2)_PERIOD := $$(shell python3 scripts/level_period.py signoff/$(1).toml)
$$(if $$($(2)_PERIOD),,$$(error no core period for $(1)))

.PHONY: $(2)-floorplan $(2)-place $(2)-global-route $(2)-route $(2)-gds $(2)-layout signoff-$(2)
$(2)-floorplan: $$($(2)_LAYOUT)/power_grid.odb
$(2)-global-route: $$($(2)_LAYOUT)/global_route.odb
$(2)-place: $$($(2)_LAYOUT)/reports/placed_metrics.txt $$($(2)_LAYOUT)/reports/choice_loop.txt
$(2)-route: $$($(2)_LAYOUT)/route.odb $$($(2)_LAYOUT)/reports/band_cuts.txt
$(2)-gds: $$($(2)_LAYOUT)/final.gds
$(2)-layout: $(2)-place $(2)-route $(2)-gds $(if $(5),,$(2)-carried-grid $(2)-carried-final) $(2)-check-floorplan $(2)-clocks

# The level's netlist, synthesized by the Makefile's own rule
$$($(2)_NETLIST): FORCE $(if $(findstring revb,$(1)),$$(REVB_SRC)/patched)
	$$(MAKE) synth RUN=$(1)

# Sign-off with the level's own checks, once revision A's layout exists
signoff-$(2): $(2)-layout
	$$(MAKE) $(2)-scan-flush
	$$(MAKE) $(2)-reset-x
	signoff run signoff/$(1).toml -j $$(THREADS) --out build/signoff/$(1) $$(SIGNOFF_ARGS)

# Stages
# Floorplan and grid are read from revision A's databases by the scripts in eco/, or made by revision A's own
# scripts with the level's settings. Every later stage is revision A's own script on the level's folder.
$(if $(5),$(2)_floorplan_inputs := $$($(2)_NETLIST) $$(SDC_FILES) $(5) $(6),\
$(2)_floorplan_inputs := $$($(2)_NETLIST) $$(START_LAYOUT_DIR)/floorplan.def eco/start.tcl)
$(2)_scan_swap_inputs := $$($(2)_LAYOUT)/floorplan.odb
$(if $(5),$(2)_power_grid_inputs := $$($(2)_LAYOUT)/scan_swap.odb,\
$(2)_power_grid_inputs := $$($(2)_LAYOUT)/scan_swap.odb $$(START_LAYOUT_DIR)/power_grid.def eco/start.tcl)
$(2)_global_place_inputs := $$($(2)_LAYOUT)/power_grid.odb $$(SDC_FILES) flow/clock_plan.tcl
$(2)_spare_cells_inputs := $$($(2)_LAYOUT)/global_place.odb
$(2)_scan_stitch_inputs := $$($(2)_LAYOUT)/spare_cells.odb
$(2)_detail_place_inputs := $$($(2)_LAYOUT)/scan_stitch.odb $$(SDC_FILES) flow/clock_plan.tcl
$(2)_report_place_inputs := $$($(2)_LAYOUT)/detail_place.odb $$(SDC_FILES) flow/clock_plan.tcl
$(2)_cts_inputs := $$($(2)_LAYOUT)/detail_place.odb $$(SDC_FILES)
$(2)_global_route_inputs := $$($(2)_LAYOUT)/cts.odb $$(SDC_FILES)
$(2)_route_inputs := $$($(2)_LAYOUT)/global_route.odb $$(SDC_FILES)
$(2)_eco_inputs := $$($(2)_LAYOUT)/route.odb $$(SDC_FILES)
$(2)_finish_inputs := $$($(2)_LAYOUT)/eco.odb $$(SDC_FILES)
$(2)_choice_loop_inputs := $$($(2)_LAYOUT)/detail_place.odb $$(SDC_FILES) flow/clock_plan.tcl
$(2)_band_report_inputs := $$($(2)_LAYOUT)/route.odb

$$(eval $$(call level_stage,$(2),floorplan,$(if $(5),flow,eco)/floorplan.tcl,$$($(2)_LAYOUT)/floorplan.odb))
$$(eval $$(call level_stage,$(2),power_grid,$(if $(5),flow,eco)/power_grid.tcl,$$($(2)_LAYOUT)/power_grid.odb))
$$(foreach stage,scan_swap global_place spare_cells scan_stitch detail_place cts global_route route eco,\
	$$(eval $$(call level_stage,$(2),$$(stage),flow/$$(stage).tcl,$$($(2)_LAYOUT)/$$(stage).odb)))
$$(eval $$(call level_stage,$(2),report_place,flow/report_place.tcl,$$($(2)_LAYOUT)/reports/placed_metrics.txt))
$$(eval $$(call level_stage,$(2),finish,flow/finish.tcl,$$($(2)_LAYOUT)/final.odb))
$$(eval $$(call level_stage,$(2),choice_loop,eco/choice_loop.tcl,$$($(2)_LAYOUT)/reports/choice_loop.txt))
$$(eval $$(call level_stage,$(2),band_report,eco/band_report.tcl,$$($(2)_LAYOUT)/reports/band_cuts.txt))

# GDS, merged as for revision A
$$($(2)_LAYOUT)/final.gds: $$($(2)_LAYOUT)/final.odb scripts/merge_gds.py
	$$(call timed,$(1) gds,klayout -zz -r scripts/merge_gds.py -rd def=$$($(2)_LAYOUT)/final.def -rd gds=$$@ \
		-rd lefs="$$(GDS_LEFS)" -rd cells="$$(GDS_CELLS)" -rd layer_map=$$(PLATFORM_DIR)/sg13g2.map \
		-rd allow_empty='$$(GDS_ALLOW_EMPTY)' > $$($(2)_LAYOUT)/gds.log 2>&1,$$($(2)_LAYOUT)/gds.log)

# Revision A's grid stage is compared before placement starts, its final layout after fill
.PHONY: $(2)-carried-grid $(2)-carried-final
$(2)-carried-grid: $$(START_LAYOUT_DIR)/power_grid.def $$($(2)_LAYOUT)/power_grid.odb eco/carried_shapes.tcl
	$$(call compare_carried,power_grid,$$(START_LAYOUT_DIR)/power_grid.def,$$($(2)_LAYOUT)/power_grid.def,,$$($(2)_LAYOUT)/carried)

$(2)-carried-final: $$(START_LAYOUT_DIR)/final.odb $$($(2)_LAYOUT)/final.odb eco/carried_shapes.tcl
	$$(call compare_carried,final,$$(START_LAYOUT_DIR)/final.def,$$($(2)_LAYOUT)/final.def,blockage,$$($(2)_LAYOUT)/carried)

# Floorplan and scan check, clock report and netlist checks, as for revision A
.PHONY: $(2)-check-floorplan $(2)-clocks $(2)-scan-flush $(2)-reset-x
$(2)-check-floorplan: $$($(2)_LAYOUT)/detail_place.odb
	env DESIGN_DIR=$$($(2)_LAYOUT) THREADS=1 CHECK_DEF=$$($(2)_LAYOUT)/detail_place.def CORE_PERIOD=$$($(2)_PERIOD) \
		LEVEL_SETTINGS=$(5) $(if $(5),SYNTH_SUMMARY=$$($(2)_DIR)/synth/summary.txt) \
		$(if $(3),UTILIZATION_WINDOW="$(3)" DENSITY_CEILING=$(4)) \
		openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

$(2)-clocks: $$($(2)_LAYOUT)/reports/clock_report.txt
$$($(2)_LAYOUT)/reports/clock_report.txt: $$($(2)_LAYOUT)/final.odb scripts/clock_report.tcl $$(SDC_FILES) flow/settings.tcl
	$$(call timed,$(1) clock report,env DESIGN_DIR=$$($(2)_LAYOUT) THREADS=$$(THREADS) CORE_PERIOD=$$($(2)_PERIOD) LEVEL_SETTINGS=$(5) \
		DEF_FILE=$$($(2)_LAYOUT)/final.def REPORT_FILE=$$@.new \
		openroad -exit -no_splash -threads $$(THREADS) scripts/clock_report.tcl \
		> $$($(2)_LAYOUT)/clock_report.log 2>&1 && mv $$@.new $$@,$$($(2)_LAYOUT)/clock_report.log)

# Worst path of each class
.PHONY: $(2)-path-classes
$(2)-path-classes: $$($(2)_LAYOUT)/$$(PATH_STAGE).odb scripts/path_classes.tcl
	$$(call path_classes,$$($(2)_LAYOUT),$$($(2)_PERIOD),$(5))

# The netlist targets run on the level's final netlist and write into its own folders
$(2)-scan-flush $(2)-reset-x: SIM_NETLIST = $$($(2)_LAYOUT)/final.v
$(2)-scan-flush: SCAN_FLUSH_DIR = $$($(2)_DIR)/scan_flush
$(2)-reset-x: RESET_X_DIR = $$($(2)_DIR)/reset_x
$(2)-scan-flush: scan-flush
$(2)-reset-x: reset-x
endef

# Stage $(2) of the level with prefix $(1) by the script $(3), making $(4)
define level_stage
$$($(1)_LAYOUT)/$(2).stamp: $$($(1)_$(2)_inputs) FORCE
	$$(call stamp,$(3) $$(LAYOUT_COMMON) $$($(1)_SETTINGS) $$($(1)_$(2)_inputs),threads $$(THREADS) period $$($(1)_PERIOD))

$(4): $$($(1)_LAYOUT)/$(2).stamp
	$$(call timed,$(1) $(2),START_LAYOUT=$$(START_LAYOUT_DIR) CORE_PERIOD=$$($(1)_PERIOD) LEVEL_SETTINGS=$$($(1)_SETTINGS) \
		$$(call run_layout_script,$(2),$$($(1)_LAYOUT),$(3),$$($(1)_NETLIST)),$$($(1)_LAYOUT)/$(2).log)
endef

# The layout rules of a level are left out of the sub-make that synthesizes it with RUN set to it, whose own
# layout rules would name the same files
$(if $(filter-out privas_scc_revb,$(RUN)),$(eval $(call start_level,privas_scc_revb,revb,44 58.5,67.5)))
$(if $(filter-out privas_scc_150,$(RUN)),$(eval $(call start_level,privas_scc_150,a150)))
$(if $(filter-out privas_scc_revb_150,$(RUN)),$(eval $(call start_level,privas_scc_revb_150,b150,44 58.5,67.5)))
