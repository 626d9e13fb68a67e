# Tool command lines for the bench's further runs (make bench-more). Kept apart from tools.mk, which the synthesis
# and layout stages take as an input.

# The bench compiled in the simulator's Verilator mode: $(1) build folder, $(2) file list. Its build folder holds
# the simulator's own files and is never committed.
build_bench = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j $(THREADS) \
	--Mdir $(1) --top-module privas_scc_tb -o bench -f $(2) > $(1)/build.log 2>&1

# One run of the bench built in the folder $(1), with the plusargs $(2) and the log $(3)
run_bench = $(1)/bench +verilator+seed+1 $(2) > $(3) 2>&1
