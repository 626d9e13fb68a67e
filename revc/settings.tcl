# Layout settings of privas_scc_revc, the next spin on a smaller outline
# Read after flow/settings.tcl (LEVEL_SETTINGS), so only what differs from the base is set here. doc/plan.rst,
# section "Revision C", derives each figure from the base's measured demand.

# Outline: 4,707 sites by 305 rows, core 2,259.36 x 1,152.90 um, die 2,268.96 x 1,160.46 um = 2,633,037 um2,
# 16,963 um2 under the limit of 2,650,000 um2 (about two rows of the die's width)
set core_width [expr {4707 * 0.48}]
set core_height [expr {305 * 3.78}]

# Edge columns of 85 um and the window band of 324 um; the streets take the rest of the width, about 150 um (the
# west street beside the cache about 97 um). Halos stay at 20 um on the pin edge and are 5 um elsewhere: the
# first floorplan, with 10 um, placed the entropy band at 79.9% and the window band at 78.8%. The rows step in
# from the core edges and close up by the halo, so the entropy band gains about 23 um of height and the gaps
# and edge columns 5 um on each side of an SRAM, while the window band keeps its 324 um.
set edge_column 85.0
set window_band 324.0
set macro_halo 5.0

# Pins by rule: every bus in bit order along its edge (scripts/pin_rule.py)
set pin_map_file ../revc/pins.txt

# Global placement spreads the cells to a target above the base's, since the bands and edge columns end near
# 75% of their placeable area. The first floorplan's 0.80 left the bands at 79% to 80% after repair, so the
# target is 0.74, which the larger entropy band leaves room for.
set place_density 0.74

# Columns of the outer rows held during global placement (flow/floorplan.tcl). The second floorplan left the edge
# columns beside the token buffers at 88% once the pass-through's 290 port buffers came in, and the north row's
# frame-memory gap, which takes the 166 frame-memory port buffers, and its west edge column at 83% and 79%.
# Global placement fills a partial blockage to about the target times its density. At 88% the token row's edge
# columns still ended at 80%, about 15 points over their fill at global placement, and the north row's columns at
# 67% to 75%; at 78% for both, the north row's columns ended at 60% to 67% and pushed the window band to 77.6%.
# So the south row's columns are held at 78% and the north row's at 88%.
set column_density {south 78 north 88}
# The streets' blockage stays at 50%, below the ceiling of 50% it is held to

# Held by the floorplan check: the placed cells over the core less the SRAMs at most 65%, and the placeable
# density of each logic band and edge column at most 78% and of each street at most 50%
set utilization_window {44 65}
set region_density_ceilings {band 78 edge 78 column 78 street 50}
