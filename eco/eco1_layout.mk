# Changed levels of release 1.4: CACHE_OFF made with spare cells and metal alone on the routed database of the
# 133 MHz grade's revision A (privas_scc_eco1) and revision B (privas_scc_revb_eco1)

ECO1_LEVELS := privas_scc_eco1 privas_scc_revb_eco1

# Cell functions for the search of the tapped nets
ECO1_CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Level $(1) on base level $(2), with the target prefix $(3)
# The floorplan check runs on the final layout with revision A's utilization window. Revision B's ceilings judge
# the placed design before the tree, which the change leaves as its base's check found it.
define eco1_level
$(3)_LAYOUT := build/$(1)/layout
$(3)_BASE := build/$(2)/layout

.PHONY: $(3)-layout $(3)-check-floorplan $(3)-clocks $(3)-scan-flush $(3)-reset-x signoff-$(3)

# Nets that the change taps, found by function in the base netlist
$$($(3)_LAYOUT)/eco_nets.txt: $$($(3)_BASE)/final.odb scripts/eco_nets.py
	@mkdir -p $$(@D)
	python3 scripts/eco_nets.py $$($(3)_BASE)/final.v $$(ECO1_CELL_LIBERTY) $$@.new > $$(@D)/eco_nets.log 2>&1 \
		|| { cat $$(@D)/eco_nets.log; exit 1; }
	@cat $$(@D)/eco_nets.log
	mv $$@.new $$@

# The change on the base's final database
$$($(3)_LAYOUT)/eco_change.stamp: $$($(3)_BASE)/final.odb $$($(3)_LAYOUT)/eco_nets.txt FORCE
	$$(call stamp,eco/cache_off.tcl $$(LAYOUT_COMMON) $$($(3)_BASE)/final.odb $$($(3)_LAYOUT)/eco_nets.txt,threads $$(THREADS))

$$($(3)_LAYOUT)/final.odb: $$($(3)_LAYOUT)/eco_change.stamp
	$$(call timed,$(1) change,BASE_LAYOUT=$$($(3)_BASE) ECO_NETS=$$($(3)_LAYOUT)/eco_nets.txt CORE_PERIOD=7.52 \
		$$(call run_layout_script,eco_change,$$($(3)_LAYOUT),eco/cache_off.tcl,$$($(3)_BASE)/final.v),$$($(3)_LAYOUT)/eco_change.log)
	@cat $$($(3)_LAYOUT)/reports/eco_change.txt

$$($(3)_LAYOUT)/final.gds: $$($(3)_LAYOUT)/final.odb scripts/merge_gds.py
	$$(call timed,$(1) gds,klayout -zz -r scripts/merge_gds.py -rd def=$$($(3)_LAYOUT)/final.def -rd gds=$$@ \
		-rd lefs="$$(GDS_LEFS)" -rd cells="$$(GDS_CELLS)" -rd layer_map=$$(PLATFORM_DIR)/sg13g2.map \
		-rd allow_empty='$$(GDS_ALLOW_EMPTY)' > $$($(3)_LAYOUT)/gds.log 2>&1,$$($(3)_LAYOUT)/gds.log)

# Project checks on the changed layout: floorplan and scan targets, the clock report at 2% of 7.52 ns, and the
# masks that the change costs against its base
$(3)-check-floorplan: $$($(3)_LAYOUT)/final.odb
	env DESIGN_DIR=$$($(3)_LAYOUT) THREADS=1 CHECK_DEF=$$($(3)_LAYOUT)/final.def CORE_PERIOD=7.52 \
		FLOORPLAN_DEF=$$($(3)_BASE)/floorplan.def openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

$(3)-clocks: $$($(3)_LAYOUT)/reports/clock_report.txt
$$($(3)_LAYOUT)/reports/clock_report.txt: $$($(3)_LAYOUT)/final.odb scripts/clock_report.tcl $$(SDC_FILES) flow/settings.tcl
	$$(call timed,$(1) clock report,env DESIGN_DIR=$$($(3)_LAYOUT) THREADS=$$(THREADS) CORE_PERIOD=7.52 \
		DEF_FILE=$$($(3)_LAYOUT)/final.def REPORT_FILE=$$@.new \
		openroad -exit -no_splash -threads $$(THREADS) scripts/clock_report.tcl \
		> $$($(3)_LAYOUT)/clock_report.log 2>&1 && mv $$@.new $$@,$$($(3)_LAYOUT)/clock_report.log)

$(3)-layout: $$($(3)_LAYOUT)/final.gds $(3)-clocks $(3)-check-floorplan
	$$(MAKE) masks-$(1) BASE_LEVEL=$(2)

# Scan flush and four-state reset on the changed netlist
$(3)-scan-flush $(3)-reset-x: SIM_NETLIST = $$($(3)_LAYOUT)/final.v
$(3)-scan-flush: SCAN_FLUSH_DIR = build/$(1)/scan_flush
$(3)-reset-x: RESET_X_DIR = build/$(1)/reset_x
$(3)-scan-flush: scan-flush
$(3)-reset-x: reset-x

# Sign-off, with the resynthesized patched RTL for the equivalence proof
signoff-$(3): $(3)-layout
	$$(MAKE) synth RUN=$(1)
	$$(MAKE) $(3)-scan-flush
	$$(MAKE) $(3)-reset-x
	signoff run signoff/$(1).toml -j $$(THREADS) --out build/signoff/$(1) $$(SIGNOFF_ARGS)
endef

# A sub-make with RUN set to a changed level, for its synthesis or views, leaves its layout rules out
$(if $(filter-out privas_scc_eco1,$(RUN)),$(eval $(call eco1_level,privas_scc_eco1,privas_scc,eco1)))
$(if $(filter-out privas_scc_revb_eco1,$(RUN)),$(eval $(call eco1_level,privas_scc_revb_eco1,privas_scc_revb,revb-eco1)))
