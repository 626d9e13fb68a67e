# Privas-SCC build

NUM_ENGINES ?= 3
THREADS ?= 8
PLANNED_ENGINES := 3

BUILD_ROOT := /var/cache/privas_build
$(shell mkdir -p $(BUILD_ROOT) && { [ -e build ] || ln -s $(BUILD_ROOT) build; })

RUN ?= $(if $(filter $(PLANNED_ENGINES),$(NUM_ENGINES)),privas_scc,privas_scc_engines$(NUM_ENGINES))
DESIGN_DIR := build/$(RUN)
SYNTH_DIR := $(DESIGN_DIR)/synth
LAYOUT_DIR := $(DESIGN_DIR)/layout
NETLIST := $(SYNTH_DIR)/privas_scc.v

RTL_FILES := rtl/scc_pkg.sv $(filter-out rtl/scc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := constraints/privas_scc.sdc /opt/signoff/sdc.tcl
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

include tools/tools.mk

.PHONY: synth floorplan place FORCE
synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/reports/placed_metrics.txt

# Stamps
# A stamp holds the sums of a stage's inputs and changes only with their content, so a stage runs again when
# an input's content changes and not when only its date does.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Wall time of a stage, kept beside its log
define timed
	@echo "$(1)"
	@start=$$(date +%s.%N); $(2) || { tail -n 20 $(3); exit 1; }; \
	 echo "$$(date +%s.%N) $$start" | awk '{ printf "%.1f\n", $$1 - $$2 }' > $(basename $(3)).seconds
endef

# Synthesis
$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES),engines $(NUM_ENGINES) threads $(THREADS))

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call timed,synthesis with $(NUM_ENGINES) engines,$(call synthesize,$(NUM_ENGINES),$(SYNTH_DIR)),$(SYNTH_DIR)/synth.log)

# Layout stages, each reading the database of the one before
LAYOUT_COMMON := flow/settings.tcl flow/views.tcl tools/tools.mk
floorplan_inputs := $(NETLIST) $(SDC_FILES)
scan_swap_inputs := $(LAYOUT_DIR)/floorplan.odb
power_grid_inputs := $(LAYOUT_DIR)/scan_swap.odb
global_place_inputs := $(LAYOUT_DIR)/power_grid.odb $(SDC_FILES) flow/clock_plan.tcl
scan_stitch_inputs := $(LAYOUT_DIR)/global_place.odb
detail_place_inputs := $(LAYOUT_DIR)/scan_stitch.odb $(SDC_FILES) flow/clock_plan.tcl
report_place_inputs := $(LAYOUT_DIR)/detail_place.odb $(SDC_FILES) flow/clock_plan.tcl

define layout_stage
$(LAYOUT_DIR)/$(1).stamp: $($(1)_inputs) FORCE
	$$(call stamp,flow/$(1).tcl $(LAYOUT_COMMON) $($(1)_inputs),threads $(THREADS))

$(2): $(LAYOUT_DIR)/$(1).stamp
	$$(call timed,$(1),$$(call run_layout,$(1),$(LAYOUT_DIR)),$(LAYOUT_DIR)/$(1).log)
endef

$(foreach stage,floorplan scan_swap power_grid global_place scan_stitch detail_place,\
	$(eval $(call layout_stage,$(stage),$(LAYOUT_DIR)/$(stage).odb)))
$(eval $(call layout_stage,report_place,$(LAYOUT_DIR)/reports/placed_metrics.txt))

FORCE:
