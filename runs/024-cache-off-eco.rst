Run 024: CACHE_OFF as a metal-only change on both revisions at 133 MHz
======================================================================

``eco/cache_off.tcl`` makes the change on the final database of ``privas_scc`` and ``privas_scc_revb`` (run 023's
layouts) with spare cells alone, as ``privas_scc_eco1`` and ``privas_scc_revb_eco1`` (``make eco1-layout
revb-eco1-layout``). Each change took about 20 s of the router's time on four threads, and the GDS merge, the
clock report, the floorplan check and the mask check about a minute more.

The script went through four trials on revision A before the choice of leaf and flop held:

- Taking the leaf nearest the flop, within 0.04 ns of the tree's mean, found no ``ring_clk`` leaf at all:
  the mean took in the early leaves that feed only clock gates (0.61 ns against 0.95 ns for the registers).
  Leaf arrivals now count registers only.
- A tap on ``tile_start`` made nine loads on a net from a pair of inverters (``rebuffer17408``) and broke the
  fanout limit. Taps now move to a buffered or inverted copy with room, and a MUX2 select takes either
  polarity with its data inputs swapped.
- Taking the flop nearest its loads first and the nearest leaf after it left a 503 um clock stub on the tile
  bit, and taking the nearest leaf first left data wires up to 1,518 um and a capacitance miss
  (``spare_08_flop_0/Q``, 0.31 pF against 0.30). The flop and its leaf are now chosen together, by the
  distance to the loads plus twice the stub, with stubs of at most 150 um.
- Sign-off's ``frozen`` check counted three cells added: the three islands' tie-highs that the change joined
  had no connection in the base, and sign-off's netlist leaves such a cell out. The base now ties the spare
  flops' reset pins high (run 023).

With those, sign-off's ``frozen`` (``base_layers``, pins, pin order, outline and the TopMetal1 grid), ``equiv``
against the resynthesized patched RTL, ``rtl``, ``structure`` and ``crossings`` with the bank bit's own entry all
passed on revision A's change in a trial on these layouts.

Spares used
-----------

.. code-block:: text

   privas_scc_eco1
   spare_24_flop_0   sg13g2_sdfrbpq_1  at (296.9, 689.9) um, 2 loads, farthest 163 um     bank bit
   spare_24_mux2     sg13g2_mux2_1     at (290.9, 686.1) um, 1 load,  farthest 7 um
   spare_24_flop_1   sg13g2_sdfrbpq_1  at (313.7, 689.9) um, 2 loads, farthest 229 um     copy bit
   spare_34_mux2     sg13g2_mux2_1     at (290.9, 852.4) um, 1 load,  farthest 164 um
   spare_06_mux2     sg13g2_mux2_1     at (1041.1, 160.7) um, 1 load, farthest 90 um     AND on the hit
   spare_05_flop_0   sg13g2_sdfrbpq_1  at (787.9, 164.4) um, 2 loads, farthest 253 um     tile bit
   spare_05_mux2     sg13g2_mux2_1     at (781.9, 160.7) um, 1 load,  farthest 7 um
   spare_25_flop_0   sg13g2_sdfrbpq_1  at (542.6, 689.9) um, 1 load,  farthest 581 um     snapshot bit
   spare_24_andor    sg13g2_a21o_1     at (298.8, 686.1) um, 1 load,  farthest 51 um      PARAMS bit 3
   bank bit     on clknet_leaf_14_ring_clk    sg13g2_buf_4  7 sinks, 0.958 ns (mean 0.956), stub 22 um
   copy bit     on clknet_leaf_257_core_clk   sg13g2_buf_4  4 sinks, 1.759 ns (mean 1.754), stub 66 um
   tile bit     on clknet_leaf_332_core_clk   sg13g2_buf_8  5 sinks, 1.801 ns (mean 1.754), stub 143 um
   snapshot bit on clknet_leaf_12__00624_     sg13g2_buf_4  7 sinks, 1.758 ns (mean 1.749), stub 79 um

   privas_scc_revb_eco1
   spare_15_flop_1   sg13g2_sdfrbpq_1  at (804.7, 353.4) um, 2 loads, farthest 194 um     bank bit
   spare_15_mux2     sg13g2_mux2_1     at (781.9, 349.6) um, 1 load,  farthest 23 um
   spare_05_flop_1   sg13g2_sdfrbpq_1  at (804.7, 164.4) um, 2 loads, farthest 734 um     copy bit
   spare_05_mux2     sg13g2_mux2_1     at (781.9, 160.7) um, 1 load,  farthest 23 um
   spare_35_mux2     sg13g2_mux2_1     at (536.6, 852.4) um, 1 load,  farthest 99 um      AND on the hit
   spare_35_flop_0   sg13g2_sdfrbpq_1  at (542.6, 856.2) um, 2 loads, farthest 163 um     tile bit
   spare_45_mux2     sg13g2_mux2_1     at (536.6, 1018.7) um, 1 load, farthest 163 um
   spare_35_flop_1   sg13g2_sdfrbpq_1  at (559.4, 856.2) um, 1 load,  farthest 164 um     snapshot bit
   spare_15_andor    sg13g2_a21o_1     at (789.8, 349.6) um, 1 load,  farthest 102 um     PARAMS bit 3
   bank bit     on clknet_leaf_31_ring_clk    sg13g2_buf_4  6 sinks, 0.764 ns (mean 0.759), stub 69 um
   copy bit     on clknet_leaf_329_core_clk   sg13g2_buf_4  5 sinks, 1.864 ns (mean 1.825), stub 9 um
   tile bit     on clknet_leaf_257_core_clk   sg13g2_buf_2  5 sinks, 1.801 ns (mean 1.825), stub 10 um
   snapshot bit on clknet_leaf_3__00624_      sg13g2_buf_4  7 sinks, 1.837 ns (mean 1.834), stub 141 um

Each change uses nine spares: four flops, four MUX2 and one AND-OR. The change's record lists the 30 nets it
rerouted on each revision: 11 new nets, the tapped signals (``CTRL`` bit 2, ``publish_load``, ``config_capture``,
``tile_start``, the cache hit, ``read_hit``, the ``PARAMS`` decode, the response bit's old next value, the core
reset), four clock leaves and the tie nets of the used islands. The long wire in each revision runs between the
snapshot's leaves in the ingest and the copy or the choice (581 and 734 um).

Masks
-----

``make masks-privas_scc_eco1 BASE_LEVEL=privas_scc`` and its revision B twin compare the two GDS files. Every
placed cell is the same on both revisions (106,559 placements in A), and the layers that differ are:

.. list-table::
   :header-rows: 1

   * - Layer
     - A: base shapes, only base / only changed
     - B: base shapes, only base / only changed
   * - Via1 (19/0)
     - 215,962, 8 / 17
     - 238,145, 5 / 14
   * - Metal2 (10/0)
     - 583,756, 117 / 170
     - 650,097, 124 / 189
   * - Via2 (29/0)
     - 212,474, 39 / 65
     - 222,394, 34 / 64
   * - Metal3 (30/0)
     - 362,652, 94 / 207
     - 375,887, 75 / 185
   * - Via3 (49/0)
     - 92,244, 7 / 46
     - 91,966, 3 / 47
   * - Metal4 (50/0)
     - 127,284, 47 / 163
     - 122,009, 8 / 156
   * - Via4 (66/0)
     - 196,441, 20 / 39
     - 193,628, 2 / 46
   * - Metal5 (67/0)
     - 71,844, 32 / 66
     - 65,885, 4 / 75

Metal1's routing shapes differ too (8 / 17 in A): they are the Metal1 landings of the added and removed Via1,
which lie on the cells' own Metal1 pins, so the merged Metal1 layer, cells included, is the same around every
one of them and the Metal1 mask does not change. The check says so and passes:

.. code-block:: text

   Same mask: the differing shapes of Metal1.drawing 8/0 lie inside the merged shapes of both layouts, cells included
   MASKS PASS: 8 layers differ, all metal or via, and the routing shapes of 1 more change no mask

It failed on a copy of revision A's base GDS with one ``sg13g2_inv_1`` moved by one site (``placed cells differ,
1 only in the base and 1 only in the changed layout``) and on one with a single extra Metal1 square. The change
thus costs eight masks, Via1 to Metal5.

Timing and checks
-----------------

The flow's own timing on the extracted layout did not move: revision A setup +0.897 ns and hold +0.215 / +0.033 ns
(slow / fast) before and after, revision B setup +0.905 ns, hold +0.182 / +0.036 ns before and +0.184 / +0.037 ns
after. The router left no marker and no antenna fault. The clock report after the change passed on both: revision
A's core registers arrive at most 0.105 ns off their mean at the slow corner (0.150 ns allowed), revision B's
0.117 ns. The floorplan check passed on both final layouts, the scan flush traced every chain with the four new
registers out of them (A: 11,096 flops; B: 12,136), and the four-state reset run passed. Sign-off of both changed
levels is in run 025.

No repair was needed: the change left no hold miss and no slew, capacitance or fanout miss on either revision.
The script has no repair of its own with spare buffers. It stops when the change leaves such a miss
(``811a045``), which it did on a trial copy with the fanout limit raised to 9 (three nets of nine loads), and the
layouts of run 025 are the same with that stop in place (final DEF).
