# Privas-SCC build

# Kit and flow platform, where the environment doesn't give them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

NUM_ENGINES ?= 3
THREADS ?= 8
PLANNED_ENGINES := 3

BUILD_ROOT := /var/cache/privas_build
$(shell mkdir -p $(BUILD_ROOT) && { [ -e build ] || ln -s $(BUILD_ROOT) build; })

# Levels: privas_scc and privas_scc_revb at 133 MHz, privas_scc_150 and privas_scc_revb_150 at 150 MHz
RUN ?= $(if $(filter $(PLANNED_ENGINES),$(NUM_ENGINES)),privas_scc,privas_scc_engines$(NUM_ENGINES))
LEVEL_CONFIG := $(or $(wildcard signoff/$(RUN).toml),signoff/privas_scc.toml)
REVISION_B_LEVELS := privas_scc_revb privas_scc_revb_150

# The grade's core period, which the constraints read, from the level's sign-off configuration
export CORE_PERIOD := $(shell python3 scripts/level_period.py $(LEVEL_CONFIG))
$(if $(CORE_PERIOD),,$(error no core period from $(LEVEL_CONFIG)))
DESIGN_DIR := build/$(RUN)
SYNTH_DIR := $(DESIGN_DIR)/synth
LAYOUT_DIR := $(DESIGN_DIR)/layout
NETLIST := $(SYNTH_DIR)/privas_scc.v

RTL_FILES := rtl/scc_pkg.sv $(filter-out rtl/scc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := constraints/privas_scc.sdc /opt/signoff/sdc.tcl
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Liberty of each corner, cells first, as the sign-off configuration names them
LIBRARY_SETTING := signoff/libraries.toml
$(foreach role,slow typ fast,$(eval export LIBERTY_$(role) := $(shell python3 scripts/libraries.py $(role))))
$(foreach role,slow typ fast,$(if $(LIBERTY_$(role)),,$(error no $(role) Liberty from $(LIBRARY_SETTING))))
SLOW_LIBS := $(LIBERTY_slow)
LIBERTY_FILES := $(LIBRARY_SETTING) $(LIBERTY_slow) $(LIBERTY_typ) $(LIBERTY_fast)

include tools/tools.mk
include eco/revb.mk

.PHONY: synth floorplan place FORCE
synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/reports/placed_metrics.txt

# Stamps
# A stamp holds the sums of a stage's inputs and changes only with their content, so a stage runs again when
# an input's content changes and not when only its date does.
# Levels made side by side may check one stamp at once, so each writes its own new copy.
define stamp
	@mkdir -p $(@D); new=$@.new.$$$$; \
	 { sha256sum $(1) && echo "$(2)"; } > $$new || { rm -f $$new; exit 1; }; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Wall time of a stage, kept beside its log
define timed
	@echo "$(1)"
	@start=$$(date +%s.%N); $(2) || { tail -n 20 $(3); exit 1; }; \
	 echo "$$(date +%s.%N) $$start" | awk '{ printf "%.1f\n", $$1 - $$2 }' > $(basename $(3)).seconds
endef

# Synthesis
$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(LIBERTY_FILES),engines $(NUM_ENGINES) threads $(THREADS) period $(CORE_PERIOD))

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call timed,synthesis with $(NUM_ENGINES) engines,$(call synthesize,$(NUM_ENGINES),$(SYNTH_DIR)),$(SYNTH_DIR)/synth.log)

# Layout stages, each reading the database of the one before
LAYOUT_COMMON := flow/settings.tcl flow/views.tcl tools/tools.mk tools/layout_hooks.tcl $(LIBERTY_FILES)
floorplan_inputs := $(NETLIST) $(SDC_FILES) flow/pins.txt
scan_swap_inputs := $(LAYOUT_DIR)/floorplan.odb
power_grid_inputs := $(LAYOUT_DIR)/scan_swap.odb
global_place_inputs := $(LAYOUT_DIR)/power_grid.odb $(SDC_FILES) flow/clock_plan.tcl
spare_cells_inputs := $(LAYOUT_DIR)/global_place.odb
scan_stitch_inputs := $(LAYOUT_DIR)/spare_cells.odb
detail_place_inputs := $(LAYOUT_DIR)/scan_stitch.odb $(SDC_FILES) flow/clock_plan.tcl
report_place_inputs := $(LAYOUT_DIR)/detail_place.odb $(SDC_FILES) flow/clock_plan.tcl

define layout_stage
$(LAYOUT_DIR)/$(1).stamp: $($(1)_inputs) FORCE
	$$(call stamp,flow/$(1).tcl $(LAYOUT_COMMON) $($(1)_inputs),threads $(THREADS) period $(CORE_PERIOD))

$(2): $(LAYOUT_DIR)/$(1).stamp
	$$(call timed,$(1),$$(call run_layout,$(1),$(LAYOUT_DIR)),$(LAYOUT_DIR)/$(1).log)
endef

$(foreach stage,floorplan scan_swap power_grid global_place spare_cells scan_stitch detail_place,\
	$(eval $(call layout_stage,$(stage),$(LAYOUT_DIR)/$(stage).odb)))
$(eval $(call layout_stage,report_place,$(LAYOUT_DIR)/reports/placed_metrics.txt))

# Clock trees, routing and fill
.PHONY: cts global-route route eco finish gds clocks
cts: $(LAYOUT_DIR)/cts.odb
global-route: $(LAYOUT_DIR)/global_route.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
finish: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
clocks: $(LAYOUT_DIR)/reports/clock_report.txt

cts_inputs := $(LAYOUT_DIR)/detail_place.odb $(SDC_FILES)
global_route_inputs := $(LAYOUT_DIR)/cts.odb $(SDC_FILES)
route_inputs := $(LAYOUT_DIR)/global_route.odb $(SDC_FILES)
eco_inputs := $(LAYOUT_DIR)/route.odb $(SDC_FILES)
finish_inputs := $(LAYOUT_DIR)/eco.odb $(SDC_FILES)
$(foreach stage,cts global_route route eco,$(eval $(call layout_stage,$(stage),$(LAYOUT_DIR)/$(stage).odb)))
$(eval $(call layout_stage,finish,$(LAYOUT_DIR)/final.odb))

# GDS: the final DEF with the kit's cell and SRAM layouts, streamed by KLayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	$(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GDS_CELLS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds \
	$(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
# The SRAMs' bit-cell kit holds these cells empty on purpose.
GDS_ALLOW_EMPTY := ^RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb scripts/merge_gds.py
	$(call timed,gds,klayout -zz -r scripts/merge_gds.py -rd def=$(LAYOUT_DIR)/final.def -rd gds=$@ \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(LAYOUT_DIR)/gds.log 2>&1,$(LAYOUT_DIR)/gds.log)

# Skew, insertion delay and the SRAM branch's advance at both corners
$(LAYOUT_DIR)/reports/clock_report.txt: $(LAYOUT_DIR)/final.odb scripts/clock_report.tcl $(SDC_FILES) flow/settings.tcl
	$(call timed,clock report,env DESIGN_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) DEF_FILE=$(LAYOUT_DIR)/final.def \
		REPORT_FILE=$@.new openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl \
		> $(LAYOUT_DIR)/clock_report.log 2>&1 && mv $@.new $@,$(LAYOUT_DIR)/clock_report.log)

# Equivalence of the placed netlist with the RTL
# A plain synthesis without clock gates is proved equal to the RTL, and the placed netlist equal to it. Both sides
# leave out the scan outputs, which the RTL ties low.
EQUIV_DIR := $(DESIGN_DIR)/equiv
.PHONY: equiv
equiv: $(LAYOUT_DIR)/detail_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs/plain
	$(call timed,plain synthesis,$(call synthesize_plain,$(NUM_ENGINES),$(EQUIV_DIR)/inputs/plain),$(EQUIV_DIR)/inputs/plain/synth.log)
	$(call write_reference,$(EQUIV_DIR)/inputs/reference.v,$(NUM_ENGINES),scan_out)
	python3 scripts/remove_outputs.py $(LAYOUT_DIR)/detail_place.v $(EQUIV_DIR)/inputs/netlist.v scan_out
	$(call write_equivalence_jobs,$(EQUIV_DIR))
	$(call timed,equivalence of the plain netlist and the RTL,$(call prove_equivalence,$(EQUIV_DIR)/rtl.yaml),$(EQUIV_DIR)/rtl.log)
	$(call timed,equivalence of the placed and the plain netlist,$(call prove_equivalence,$(EQUIV_DIR)/layout.yaml),$(EQUIV_DIR)/layout.log)

# Early sign-off of the constraints on the placed design, of revision A at each grade
.PHONY: early early-a150
early: $(LAYOUT_DIR)/detail_place.odb
	signoff run signoff/privas_scc.toml --early $(LAYOUT_DIR)/detail_place.def --out build/signoff/early

early-a150: build/privas_scc_150/layout/detail_place.odb
	signoff run signoff/privas_scc_150.toml --early $(<:.odb=.def) --out build/signoff/early_150

FORCE:

# Worst path of each class on the layout of stage PATH_STAGE (detail_place unless given), in the layout folder $(1)
# with the core period $(2) and the level settings $(3), if any
PATH_STAGE ?= detail_place
define path_classes
	@mkdir -p $(1)/reports
	$(call timed,path classes of $(1)/$(PATH_STAGE),env DESIGN_DIR=$(1) THREADS=$(THREADS) CORE_PERIOD=$(2) LEVEL_SETTINGS=$(3) \
		DEF_FILE=$(1)/$(PATH_STAGE).def REPORT_FILE=$(1)/reports/path_classes_$(PATH_STAGE).txt \
		openroad -exit -no_splash -threads $(THREADS) scripts/path_classes.tcl > $(1)/path_classes.log 2>&1,$(1)/path_classes.log)
endef

.PHONY: path-classes
path-classes: $(LAYOUT_DIR)/$(PATH_STAGE).odb scripts/path_classes.tcl
	$(call path_classes,$(LAYOUT_DIR),$(CORE_PERIOD))

# Floorplan and scan targets on the placed design
.PHONY: check-floorplan
check-floorplan: $(LAYOUT_DIR)/detail_place.odb
	env DESIGN_DIR=$(LAYOUT_DIR) THREADS=1 CHECK_DEF=$(LAYOUT_DIR)/detail_place.def \
		openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Function sign-off from the sources alone
.PHONY: function
function:
	signoff run signoff/privas_scc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Further runs of the bench, beside the twelve of each level's sign-off: the cases of MORE_RUNS on the sources of
# revision A, revision B, the two changed designs and revision C (the 150 MHz levels share A's and B's), each
# compiled once with the kit's SRAM models, tb/scc_tb_cells.sv and the frame-memory request monitor
# tb/scc_tb_fetch_monitor.sv. A run passes only with the line BENCH PASS and no ERROR line, failed assertion or
# crash. MORE_MISSES are listed misses: they run and are reported, and do not stop the target. publish_test_mode
# is publish_ring_reset followed by the bench's test-mode checks; here its last stream word, which the sink holds in
# test mode, differs from the expected one, while the bench as sign-off compiles it passes the same case.
include tools/bench.mk
MORE_RUNS := window_handover window_timing fetch_cut fetch_stop fetch_stop_commit publish_ring_reset
MORE_MISSES := publish_test_mode
MORE_LEVELS := privas_scc privas_scc_revb privas_scc_eco1 privas_scc_revb_eco1 privas_scc_revc
MORE_DIR := build/bench_more
SRAM_MODELS = $(filter $(KIT_LIBS)/sg13g2_sram/%,$(CELL_MODELS))
design_of = $(shell sed -n 's/^design = "\(.*\)"/\1/p' signoff/$(1).toml)

.PHONY: bench-more $(addprefix bench-more-,$(MORE_LEVELS))
bench-more: $(addprefix bench-more-,$(MORE_LEVELS))

bench-more-privas_scc_revb: revb-src
bench-more-privas_scc_eco1: eco1-src
bench-more-privas_scc_revb_eco1: revb-eco1-src
bench-more-privas_scc_revc: revc-src

$(addprefix bench-more-,$(MORE_LEVELS)): bench-more-%:
	@rm -rf $(MORE_DIR)/$* && mkdir -p $(MORE_DIR)/$*
	@{ printf '%s\n' $(SRAM_MODELS) tb/scc_tb_cells.sv tb/scc_tb_fetch_monitor.sv; \
	   python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	     $(call design_of,$*); } > $(MORE_DIR)/$*/files.f
	@$(call build_bench,$(MORE_DIR)/$*,$(MORE_DIR)/$*/files.f) || \
	   { tail -n 20 $(MORE_DIR)/$*/build.log; echo "BENCH-MORE FAIL: $* does not build"; exit 1; }
	@failed=0; for run in $(MORE_RUNS); do \
	   status=0; $(call run_bench,$(MORE_DIR)/$*,+test=$$run +period_ns=$(CORE_PERIOD),$(MORE_DIR)/$*/$$run.log) || status=$$?; \
	   if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(MORE_DIR)/$*/$$run.log \
	      && ! grep -q '^ERROR\|BENCH FAIL\|%Error\|Assertion failed' $(MORE_DIR)/$*/$$run.log; then \
	     echo "BENCH-MORE PASS: $* $$run, $$(sed -n 's/^FIGURE cycles //p' $(MORE_DIR)/$*/$$run.log) cycles"; \
	   else \
	     grep -m 5 '^ERROR\|%Error\|Assertion failed' $(MORE_DIR)/$*/$$run.log; \
	     echo "BENCH-MORE FAIL: $* $$run (status $$status)"; failed=1; \
	   fi; \
	 done; \
	 for run in $(MORE_MISSES); do \
	   status=0; $(call run_bench,$(MORE_DIR)/$*,+test=$$run +period_ns=$(CORE_PERIOD),$(MORE_DIR)/$*/$$run.log) || status=$$?; \
	   if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(MORE_DIR)/$*/$$run.log \
	      && ! grep -q '^ERROR\|BENCH FAIL\|%Error\|Assertion failed' $(MORE_DIR)/$*/$$run.log; then \
	     echo "BENCH-MORE NOTE: $* $$run passes, so it is no longer a miss"; \
	   else \
	     echo "BENCH-MORE MISS: $* $$run fails as listed: $$(grep -m 1 '^ERROR\|%Error' $(MORE_DIR)/$*/$$run.log | cut -c 1-120)"; \
	   fi; \
	 done; exit $$failed

# Landing test
.PHONY: ci
ci: function function-revb place equiv early check-floorplan a150-place early-a150 bench-more

# Scan flush and four-state reset of a netlist, the final one unless NETLIST is given on the command line
SIM_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(LAYOUT_DIR)/final.v)
SIM_THREADS := 4
SIM_SECONDS := 600
CELL_MODELS := $(addprefix $(KIT_LIBS)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
	$(addprefix $(KIT_LIBS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)

# Testbench $(1) on the netlist in folder $(2), passed only on the line "$(3) PASS"; $(4) adds to its file list
define netlist_check
	@printf '%s\n' $(CELL_MODELS) $(SIM_NETLIST) tb/$(1).sv $(4) > $(2)/files.f
	@start=$$(date +%s.%N); status=0; \
	 timeout $(SIM_SECONDS) $(call simulate_netlist,$(2)/files.f,$(1),$(2)/$(1).log) || status=$$?; \
	 cat $(2)/$(1).log; \
	 echo "$$(date +%s.%N) $$start" | awk '{ printf "%.1f\n", $$1 - $$2 }' > $(2)/$(1).seconds; \
	 if [ $$status -eq 124 ]; then echo "$(3) FAIL: no result within $(SIM_SECONDS) s"; exit 1; fi; \
	 if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(2)/$(1).log; then \
	   grep -q '$(3) FAIL' $(2)/$(1).log || echo "$(3) FAIL: the simulation ended with status $$status"; exit 1; \
	 fi
endef

SCAN_FLUSH_DIR := $(DESIGN_DIR)/scan_flush
RESET_X_DIR := $(DESIGN_DIR)/reset_x

.PHONY: scan-flush reset-x
scan-flush:
	@test -r $(SIM_NETLIST) || { echo "SCAN FAIL: cannot read $(SIM_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_FLUSH_DIR)
	@python3 scripts/scan_chains.py $(SIM_NETLIST) $(SCAN_FLUSH_DIR)/chains.f || { echo "SCAN FAIL: no chain trace"; exit 1; }
	$(call netlist_check,scan_flush_tb,$(SCAN_FLUSH_DIR),SCAN,-f $(SCAN_FLUSH_DIR)/chains.f)

reset-x:
	@test -r $(SIM_NETLIST) || { echo "RESET FAIL: cannot read $(SIM_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_X_DIR)
	$(call netlist_check,reset_x_tb,$(RESET_X_DIR),RESET)

# Levels held to revision A's layout
include scripts/compare.mk
include scripts/library.mk

# Sign-off of both revisions at both grades from the sources to GDS, of the two changed levels on their bases and
# of revision C on its own outline, with the project's own checks, the comparison of the layouts and the hand-off
# views of each
# Revision A's grid stage and the patched sources come first. The four base levels are then made side by side,
# each with THREADS threads, and the two changed levels and revision C after them, so that no more than four
# sign-off runs share the machine.
LEVELS := privas_scc privas_scc_revb privas_scc_150 privas_scc_revb_150 privas_scc_eco1 privas_scc_revb_eco1 \
	privas_scc_revc
LEVEL_SIGNOFFS := signoff-reva signoff-revb signoff-a150 signoff-b150
CHANGED_SIGNOFFS := signoff-eco1 signoff-revb-eco1 signoff-revc

.PHONY: signoff signoff-reva $(addprefix views-,$(LEVELS))
signoff:
	$(MAKE) $(LAYOUT_DIR)/power_grid.odb revb-src eco1-src revb-eco1-src revc-src
	$(MAKE) -j4 $(LEVEL_SIGNOFFS)
	$(MAKE) -j3 $(CHANGED_SIGNOFFS)
	$(MAKE) compare
	$(MAKE) -j4 $(addprefix views-,$(LEVELS))

$(addprefix views-,$(LEVELS)): views-%:
	$(MAKE) views check-model RUN=$*

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the recorded figures
SIGNOFF_ARGS ?=
signoff-reva: gds clocks check-floorplan equiv
	$(MAKE) scan-flush
	$(MAKE) reset-x
	signoff run signoff/privas_scc.toml -j $(THREADS) --out build/signoff/privas_scc $(SIGNOFF_ARGS)

# The kit's extra DRC rules on a level's final layout
# A release of this size leaves them out, so a copy of the level's configuration with them on is written under
# build/ and only its drc check runs, on one core, each level into a folder of its own.
.PHONY: extra-rules $(addprefix extra-rules-,$(LEVELS))
extra-rules: $(addprefix extra-rules-,$(LEVELS))

$(addprefix extra-rules-,$(LEVELS)): extra-rules-%:
	@mkdir -p build/extra_rules
	@grep -qx 'extra_rules = false' signoff/$*.toml || { echo "signoff/$*.toml has no line extra_rules = false"; exit 1; }
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$*.toml > build/extra_rules/$*.toml
	signoff run build/extra_rules/$*.toml --only drc -j 1 --out build/signoff/extra_rules_$* \
		> build/extra_rules/$*.log 2>&1 || { tail -n 20 build/extra_rules/$*.log; exit 1; }
	@tail -n 3 build/extra_rules/$*.log

# Workload power by kind and unit from each revision's sign-off run (after make signoff, or a run of the power
# check with --out build/signoff/NAME)
.PHONY: power-breakdown
power-breakdown: scripts/power_breakdown.py
	@for run in $(LEVELS); do \
	   test -f build/signoff/$$run/power/instances.tsv || { echo "no sign-off power table of $$run"; exit 1; }; \
	   python3 scripts/power_breakdown.py build/signoff/$$run --out build/signoff/$$run/power_breakdown.txt \
	     > /dev/null || exit 1; \
	   echo "build/signoff/$$run/power_breakdown.txt"; \
	 done

# Pictures (generated, committed): the routed layout for the README, metal from the GDS with the SRAMs outlined and
# named and the pass-through streets marked, and the placement density in 20 um bins with the window band outlined
# for the run record
.PHONY: picture
picture: $(LAYOUT_DIR)/final.gds scripts/layout_picture.py scripts/density_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$(LAYOUT_DIR)/final.gds \
		-rd def=$(LAYOUT_DIR)/final.def -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$(CURDIR)/doc/images/layout.png \
		> $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 5 $(LAYOUT_DIR)/picture.log; exit 1; }
	@band=$$(awk 'NR == 1 { print $$4, $$6 }' $(LAYOUT_DIR)/reports/window_band_usage.txt); \
	 test -n "$$band" || { echo "no window band in $(LAYOUT_DIR)/reports/window_band_usage.txt"; exit 1; }; \
	 set -- $$band; mkdir -p runs/images; \
	 QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/density_picture.py -rd gds=$(LAYOUT_DIR)/final.gds \
		-rd png=$(CURDIR)/runs/images/density.png -rd band="0 $$1 100000 $$2" \
		> $(LAYOUT_DIR)/density_picture.log 2>&1 || { tail -n 5 $(LAYOUT_DIR)/density_picture.log; exit 1; }; \
	 tail -n 1 $(LAYOUT_DIR)/density_picture.log

# Hand-off views
include views.mk

# Levels on revision A's floorplan
include eco/levels.mk

# Release 1.4's change of function on both revisions: sources, and the metal-only change of the layouts
include eco/eco1.mk
include eco/eco1_layout.mk

# Mask layers of the metal-only levels
include eco/masks.mk

# Release 1.5's revision C on its own outline
include revc/revc.mk
