# Tool command lines for the Makefile, which names no tool itself

# Synthesis: $(1) engines, $(2) output folder
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(THREADS) gated $(RTL_FILES) > $(2)/synth.log 2>&1

# The same without clock gates and scan outputs, for the equivalence proof
synthesize_plain = gatesyn tools/synth.tcl $(1) $(2) $(THREADS) plain $(RTL_FILES) > $(2)/synth.log 2>&1

# One layout stage, flow/$(1).tcl, in the layout folder $(2)
run_layout = env DESIGN_DIR=$(2) NETLIST=$(NETLIST) THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	laypnr -exit -no_splash -threads $(THREADS) -log $(2)/$(1).log flow/$(1).tcl > /dev/null

# One hand-off view: flow/$(1).tcl reads the finished layout in the folder $(2) and writes into the folder $(3),
# with the log $(4) and the further settings $(5)
write_view = env $(5) DESIGN_DIR=$(2) VIEWS_DIR=$(3) THREADS=$(THREADS) VIEW_HOOKS=tools/view_hooks.tcl \
	laypnr -exit -no_splash -threads $(THREADS) -log $(4) flow/$(1).tcl > /dev/null

# Layout stage $(1) in the layout folder $(2) by the script $(3), on the netlist $(4)
run_layout_script = env DESIGN_DIR=$(2) NETLIST=$(4) THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	laypnr -exit -no_splash -threads $(THREADS) -log $(2)/$(1).log $(3) > /dev/null

# Four-state simulation: $(1) file list, $(2) top module, $(3) seed
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Equivalence
# Reference $(1) from the RTL with $(2) engines and without the outputs $(3)
write_reference = gatesyn ref --top privas_scc $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G NUM_ENGINES=$(2) -I rtl \
	$(foreach port,$(3),--remove-port $(port)) --findings $(1).findings -o $(1) $(RTL_FILES) > $(1).log 2>&1

# Job files in the folder $(1), whose inputs folder holds the reference, the plain netlist with its synthesis
# stages, and the netlist to prove
# rtl.yaml proves the plain netlist equal to the RTL. The reference holds x where the RTL reads past the end of an
# array, so an x there may take any value. layout.yaml then proves the netlist equal to the plain one, register by
# register, with the clock gates taken as enables. A direct proof of the gated netlist gave no answer within
# 5 min once the RTL held clock gates of its own. Both hold scan off, and with two clocks the check of pulses on
# clocks and resets is off.
equivalence_common = \
	echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]"; \
	echo "verilog_design1_top: 'privas_scc'"; \
	echo "verilog_design2_top: 'privas_scc'"; \
	echo "clock: ['core_clk', 'ring_clk']"; \
	echo "control_rule: off"; \
	echo "constants: {scan_en: 0, scan_mode: 0}"; \
	echo "clock_gates: as_enables"; \
	echo "budget_wall_s: 300"; \
	echo "threads: $(THREADS)"
write_equivalence_jobs = { \
	echo "input_paths:"; \
	echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	echo "  - ['inputs/plain/privas_scc.v', 'inputs/reference.v.boxes']"; \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "hints: ['inputs/plain/stages']"; \
	echo "report_json: 'rtl.json'"; \
	$(equivalence_common); \
	} > $(1)/rtl.yaml && { \
	echo "input_paths: ['inputs/plain/privas_scc.v', 'inputs/netlist.v']"; \
	echo "registers: paired"; \
	echo "report_json: 'layout.json'"; \
	$(equivalence_common); \
	} > $(1)/layout.yaml
comma := ,
space := $(subst ,, )

# Proof of the job file $(1), in the real folder that holds it; only exit 0 passes
prove_equivalence = (cd "$$(realpath $(dir $(1)))" && eqcheck --config $(notdir $(1))) > $(basename $(1)).log 2>&1

# Gate-level run of a netlist in four states: $(1) file list, $(2) testbench top, $(3) log. Cell timing is off and
# the SRAM models take their functional form.
simulate_netlist = poppy sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) -nospecify -DFUNCTIONAL > $(3) 2>&1
