# Tool command lines for the Makefile, which names no tool itself

# Synthesis: $(1) engines, $(2) output folder
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(THREADS) $(RTL_FILES) > $(2)/synth.log 2>&1

# One layout stage, flow/$(1).tcl, in the layout folder $(2)
run_layout = env DESIGN_DIR=$(2) NETLIST=$(NETLIST) THREADS=$(THREADS) \
	laypnr -exit -no_splash -threads $(THREADS) -log $(2)/$(1).log flow/$(1).tcl > /dev/null

# Four-state simulation: $(1) file list, $(2) top module, $(3) seed
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Equivalence: $(1) reference to write from the RTL with $(2) engines, then the proof of the job file $(3)
write_reference = gatesyn ref --top privas_scc $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G NUM_ENGINES=$(2) -o $(1) $(RTL_FILES)
prove_equivalence = cd $(dir $(3)) && eqcheck --config $(notdir $(3))
