Run 019: the 150 MHz grade's first placement and global route, and the overflow before detailed routing
=====================================================================================================

Both revisions of the 150 MHz grade (``privas_scc_150``, ``privas_scc_revb_150``) were built at 6.66 ns with
release 1.2's RTL and layout scripts (the flow of commit ``b1bf8ad``, which only adds the levels, the split of the
global route into a stage of its own and ``scripts/path_classes.tcl``), each placed on the 133 MHz grade's
revision A database from the grid stage, through global route (``make a150-global-route b150-global-route
THREADS=4``). ``scripts/path_classes.tcl`` then took the worst path of each class at the slow corner and the worst
hold end at the fast corner, with scan flops, clock gates, 5% OCV and the specification's uncertainty, once on the
placed design (ideal clocks) and once on the global route stage (clock tree built).

Worst setup path by class
-------------------------

Slack in ns at the slow corner, with the logic depth in cells and the share of wire delay. Placement is before
the tree, with ideal clocks. Global route has the tree, with the SRAM branch 0.8 ns early, and placement
estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - A, placement
     - A, global route
     - B, placement
     - B, global route
   * - SRAM read to capture
     - -0.157 (1 cell, 9%)
     - +0.311
     - -0.217 (1 cell, 22%)
     - +0.213
   * - engines' compare to ``hit``
     - +0.304 (16 cells, 2%)
     - +0.472
     - +0.481 (16 cells, 1%)
     - +0.135
   * - choice loop
     - +3.153 (8 cells, 9%)
     - +2.849
     - +3.002 (8 cells, 10%)
     - +2.789
   * - palette term
     - 
     - 
     - +3.474 (7 cells, 12%)
     - +3.281
   * - builder's code length
     - +0.813 (29 cells, 0%)
     - +0.786
     - +0.793 (31 cells, 0%)
     - +0.551
   * - emitter's select of extra bits
     - +0.471 (18 cells, 2%)
     - +0.873
     - +0.725 (22 cells, 5%)
     - +0.580
   * - ``fm_`` ports
     - +0.251 (12 cells, 5%)
     - -0.061
     - +0.113 (13 cells, 4%)
     - -0.269
   * - ``pix_`` ports
     - +0.669 (13 cells, 6%)
     - +0.696
     - +0.434 (11 cells, 9%)
     - +0.278
   * - ``cs_`` ports
     - +0.802 (9 cells, 1%)
     - +0.767
     - +0.856 (7 cells, 3%)
     - +0.503
   * - ``thru_`` ports
     - +1.566 (2 cells, 26%)
     - +1.229
     - +1.552 (2 cells, 28%)
     - +1.142

The choice loop took 2.935 ns (44.1% of the period) in revision A and 3.053 ns (45.8%) in revision B at
placement, and the palette term 2.603 ns (39.1%), all under the 70% bar. Placement put revision A at 42,070 cells
(51.6% placed utilization, 60.7% placeable density) and revision B at 47,483 (57.2%, 67.3%).

The SRAM reads miss only with ideal clocks, and the early SRAM branch turns them into +0.2 to +0.3 ns once the
tree is built, as the plan expects. The frame-memory input is the one class that misses with the tree. Its path
runs from ``fm_rsp_valid`` through 12 or 13 cells, almost no wire, into the refill queue's count (``queue_count``)
and the guard's owed count, and at 6.66 ns the 4.1 ns outside budget leaves 2.335 ns inside. The engines' compare
and the emitter's select are almost all gates too (1 to 5% wire), and the release 1.0 and 1.1 layouts that the
plan's review worked from missed on them by up to 0.41 ns. All three are taken to the RTL, as the plan says
(``a00c598``, ``67d0c20``, ``d78c869``). The builder's code length has 0.55 ns or more, and the port paths of the
pixel, stream and pass-through interfaces keep what the 133 MHz grade gave them.

Hold at the fast corner, with the tree and placement estimates, was worst into the token buffers' and the
banks' data pins (+0.054 ns, A) and the pixel inputs (+0.068 ns). The global route stage's own report, after its
hold repair on routed estimates, gave +0.051 ns (A) and +0.050 ns (B).

Overflow before the detailed route
----------------------------------

Release 1.2 started its detailed routes with 35 (A) and 12 (B) gcell edges over the global router's adjusted
capacity, where release 1.1 had 1 and 8. This run had 0 and 3 (A) and 26 and 55 (B), at the first global route and
after the repair on global routes. Every edge still had free tracks, which is why the detailed routes of 1.2 were
clean. The congestion reports place all of them in three spots:

- the channel between the cache and the west edge, about 40 um wide because the cache is wider than a bank and is
  centred on its column. It carries every north-south wire of the west side, mostly the tokenizer's, which places
  on both sides of the cache, and the pixel pins enter just below it. Some of its gcells sit under the TopMetal1
  straps, where the via stacks leave 7 to 9 tracks;
- the east edge column beside banks 5 and 7, where the builder's tables cross to the emitter's (``build_code``,
  ``build_len``) beside the gated clock roots of the emitter (revision B);
- the south mouth of the street between the cache and bank 6.

The count swings widely with small changes of placement (revision B at 133 MHz gave 12, 108, 213 and 476 edges in
runs of the same flow on slightly different netlists), so the fixes were judged on all four levels at once. The
repair on global routes made it worse because the moved and added cells were routed incrementally around the
crowded gcells.

.. list-table::
   :header-rows: 1

   * - Layout setting, at global route (first route / after repair)
     - A 133 MHz
     - B 133 MHz
     - A 150 MHz
     - B 150 MHz
   * - release 1.2's scripts
     - 39 / 32
     - 
     - 0 / 3
     - 26 / 55
   * - routability-driven global placement
     - 
     - 
     - 
     - 20 / 65
   * - whole design routed again after the repair
     - 39 / 31
     - 
     - 0 / 1
     - 26 / 31
   * - both edge columns at the streets' density, incremental route
     - 34 / 35
     - 
     - 105 / 88
     - 3 / 2
   * - east edge column only, routed again after the repair (``b4e72d7``)
     - 
     - 
     - 2 / 1
     - 6 / 5
   * - the same with the engine, emitter and tie changes
     - 
     - 210 / 213
     - 1 / 2
     - 3 / 1
   * - and the channel beside the cache holding no cells (``2abea55``), skid-buffer RTL
     - 0 / 0
     - 11 / 14
     - 1 / 21
     - 1 / 2

Routability-driven placement did not help and was left out. Routing the whole design again after the repair, the
sparse east column and the empty channel beside the cache are kept. The 21 edges left after repair in revision A
at 150 MHz were one net over by one track along the gcell column under a TopMetal1 strap inside the channel. A
region adjustment of the global router only takes capacity away, so it could not give the empty channel back the
tracks kept for pin access. What remains after the final RTL is in run 020.

Not run here: detailed routing and sign-off, which follow in run 020 on the changed RTL.
