# Privas-SCC revision A with CACHE_OFF (release 1.4), flat block
include = ["signoff/privas_scc.limits.toml", "signoff/libraries.toml"]
design = "design_eco1.json"
patience = 2

[files]
synth = "build/privas_scc_eco1/synth/privas_scc.v"
def = "build/privas_scc_eco1/layout/final.def"
gds = "build/privas_scc_eco1/layout/final.gds"

# The base level's final layout. The change rewires spare cells that the base already holds, so every cell keeps
# its place and every layer below Via1 stays as it is, with the pins and the TopMetal1 grid.
[frozen]
start = "build/privas_scc/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change: spare cells of the base are rewired by new wires on Metal2 to Metal5 and their vias, and the base's cells, places, pins and grid are kept"

# The change's own targets (doc/plan.rst, the first metal-only change): no cell added, removed, resized or moved,
# and no more nets rerouted than planned
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# The base's power target, release 1.2's
[[goal]]
figure = "power_mw"
max = 67.14

# Modes
[[mode]]
name = "func"
sdc = ["constraints/privas_scc.sdc"]
vars = { CORE_PERIOD = "7.52" }

[[mode]]
name = "shift"
sdc = ["constraints/privas_scc.sdc"]
vars = { CORE_PERIOD = "7.52" }

# The kit's extra DRC rules run on one core and take hours at this size; a release leaves them out as well
[decks]
extra_rules = false

# Every request is one whole tile of 48 beats, so the length port is constant; the frame-memory controller's
# port keeps its width
[[allow]]
what = "constant_output"
names = ["fm_req_len"]
reason = "every frame-memory request is one tile of 48 beats"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after global placement and ordered by the clock tree once it is built; scan_out is tied low in the RTL"

# Clock-domain crossings and asynchronous inputs
# Reset pins: asserted asynchronously, they reach only the clear pins of the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset.f1", "u_core_reset.f2", "u_core_reset.f3", "u_ring_reset.f1", "u_ring_reset.f2", "u_ring_reset.f3", "u_guard_reset.f1", "u_guard_reset.f2"]
reason = "each domain's reset is asserted asynchronously and released through its own two-flop synchronizer; the core and guard synchronizers also sample core_rst_n as data, so a core reset alone asserts on a core_clk edge"

# Configuration publish toggle, ring_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.publish_toggle"]
to = ["u_ring.u_publish_sync.sync_stage1"]
gated_by = ["u_core_reset.f3"]
reason = "toggle that announces a new configuration bank"

# Configuration bank, ring_clk to core_clk, captured on an edge of the synchronized toggle
[[crossing]]
scheme = "qualified"
from = ["u_ring.publish_bank"]
to = ["u_ring.core_config"]
reason = "held at least two ring cycles (80 ns) after every toggle edge, which the assertion publish_bank_held in rtl/scc_ring.sv checks in every bench run; the core captures it within four core cycles (30 ns)"

# CACHE_OFF's bit of the held bank, ring_clk to core_clk, held by spare_04_flop_1 and captured into the copy by
# spare_02_flop_1 (named in the change's record, build/*/layout/reports/eco_change.txt)
[[crossing]]
scheme = "qualified"
from = ["spare_04_flop_1"]
to = ["spare_02_flop_1"]
reason = "loaded with the rest of the bank by publish_load and held at least two ring cycles after every toggle edge (assertion publish_bank_held); the copy takes it on the same capture as the rest of the bank"

# Core copy flag, core_clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_present"]
to = ["u_ring.u_present_sync.sync_stage1"]
gated_by = ["u_ring_reset.f3"]
reason = "level: while it is low the ring side publishes the bank again, and STATUS bit 1 reads it"

# Status toggle, core_clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_status_toggle"]
to = ["u_ring.u_status_sync.sync_stage1"]
gated_by = ["u_ring_reset.f3"]
reason = "toggle that announces a new status bank, flipped every 32 core cycles"

# Status bank (frame counter and previous-frame bit), core_clk to ring_clk
[[crossing]]
scheme = "qualified"
from = ["u_ring.status_bank"]
to = ["u_ring.status_copy"]
reason = "held 32 core cycles (240 ns) after every toggle edge, which the assertions status_bank_held in rtl/scc_ring.sv check in every bench run; the ring side captures it within four ring cycles (160 ns)"

# Scan control in the functional mode
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_mode", "scan_en", "scan_in"]
reason = "held at 0 by case analysis in the functional mode; timed against the shift clock in the shift mode"
