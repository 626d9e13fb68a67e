Run 020: closure of the 150 MHz grade, and the 133 MHz grade on the same RTL
===========================================================================

Run 019 left three classes that the plan takes to the RTL, and one of them, the frame-memory input, missed with the
clock tree built. This run changed the RTL for all three, kept revision B under its density ceilings, and then built
and signed off all four levels with ``make signoff THREADS=4`` on commit ``b38f830`` plus the plan's new section
(uncommitted at the time, ``5ee6245``). Run 021 rebuilt the same sources from a clean checkout, with the same
final layouts line by line.

RTL changes
-----------

Each change is its own commit, named with its path and its slack at the first placement at 6.66 ns (run 019). The
locked testbench passed on both revisions after each, and ``make function`` and ``make function-revb`` gave the same
coverage and mutant scores as release 1.2 (A 27 of 30 and 18 or 19 of 20 in control, B 27 of 30 and 19 of 20).

.. list-table::
   :header-rows: 1

   * - Commit
     - Path and change
     - Flops
   * - ``a00c598``
     - engines' compare to ``hit``: the reference pixel is selected by column and parity a stage earlier, so the
       hit stage holds only the 24-bit compare
     - +57
   * - ``67d0c20``
     - emitter's select of extra bits: the residual at the queue's head is kept in a register a cycle earlier
     - +25
   * - ``d78c869``, ``93453cb``
     - frame-memory response: pin flops and a two-entry skid buffer in the guard, and the gather registers load
       only with a beat taken
     - +263
   * - ``b38f830``
     - frame-memory response without the skid buffer: ``fm_rsp_valid`` into a pin flop, ``fm_rsp_data`` into the
       window's gather registers, ``fm_rsp_ready`` from a flop set a cycle ahead
     - +3 in place of +263
   * - ``d31fb51``
     - two assertions on the emitter's head registers (review CR-05); synthesis gives the same netlist
     - 0

The skid buffer was replaced because its 256 data flops copied what the gather registers already hold at the pins.
With it revision B placed at 68.2% of its row area at both grades (about 66.9% of the placeable area that
``scripts/check_floorplan.tcl`` holds to the 67.5% ceiling), and the flops would have loaded on every beat against
release 1.2's power goals. Without it revision B checks at 65.7% (133 MHz) and 65.6% (150 MHz). Sharing the tie
cells at the SRAM pins (``f2f1f9d``) took 1,749 tie cells out of each level (0.8 points of row density). The change
went through the plan's review again (CR-01 to CR-08 in ``doc/design_review.rst``).

Paths by class after the change
-------------------------------

``make a150-path-classes b150-path-classes`` on the placed design (ideal clocks) and on the global route stage (tree
built), slack in ns at the slow corner:

.. list-table::
   :header-rows: 1

   * - Class
     - A, run 019 placement
     - A, placement
     - A, global route
     - B, run 019 placement
     - B, placement
     - B, global route
   * - engines' compare to ``hit``
     - +0.304 (16 cells)
     - +1.824 (6 cells)
     - +1.176
     - +0.481 (16 cells)
     - +2.116 (5 cells)
     - +1.746
   * - emitter's select of extra bits
     - +0.471 (18 cells)
     - +1.419 (14 cells)
     - +0.908
     - +0.725 (22 cells)
     - +1.507 (17 cells)
     - +1.272
   * - ``fm_`` ports
     - +0.251 (12 cells)
     - +1.324 (1 cell)
     - +0.292
     - +0.113 (13 cells)
     - +1.197 (1 cell)
     - +0.252
   * - builder's code length
     - +0.813
     - +1.320
     - +0.981
     - +0.793
     - +1.210
     - +1.137
   * - SRAM read to capture
     - -0.157
     - +0.278
     - +1.107
     - -0.217
     - +0.248
     - +0.682
   * - choice loop
     - +3.153
     - +3.626
     - +2.621
     - +3.002
     - +3.143
     - +2.745

The worst ``fm_`` path with the tree is now from ``fm_rsp_valid`` to the enables of the gather registers' clock gates
(review CR-04). Sign-off timed it at +0.715 ns at the slow corner in revision A. The choice loop took 36.5% of the
period at placement in revision A and 44.9% in revision B, whose palette loop took 46.7%, all under 70%.

Global route and detailed route
-------------------------------

With the settings of run 019 the four levels went into detailed routing with these gcell edges over the adjusted
capacity (first route / after the repair on global routes), every one of them with free tracks:

.. list-table::
   :header-rows: 1

   * - Level
     - Overflow
     - Setup WNS after repair, slow (ns)
     - Hold WNS after repair, fast (ns)
   * - A, 133 MHz
     - 0 / 0
     - +1.260
     - +0.036
   * - B, 133 MHz
     - 13 / 11
     - +1.035
     - +0.035
   * - A, 150 MHz
     - 8 / 8
     - +0.737
     - +0.046
   * - B, 150 MHz
     - 6 / 19
     - +0.509
     - +0.046

With the channel beside the cache empty, what is left sits in the two streets of the lower macro row, on gcell
columns of 7 to 10 tracks, each edge over by one or two tracks. The grade's detailed routes therefore did not start
with none, which the job asked for. Four well-founded changes were judged (run 019), and this is listed as open.
Every detailed route ended with 0 markers, and sign-off's routing check passed.

The ECO stage found setup and hold met on extracted wires at both corners and in both modes. It inserted 1 or 2
hold buffers in three levels, moved one late clock gate in revision B at 133 MHz and two at 150 MHz, and delayed
one early gate at 150 MHz.

Checks
------

Every level passed the floorplan and scan check (placed utilization and density in the table below), the scan
flush through its 8 chains (11,096 flops in A, 12,136 in B), the four-state reset run, the clock report
(every register within 2% of the period of the mean), the carried grid and final shapes against the 133 MHz
revision A (35,633 and 35,629 shapes equal), and sign-off's checks other than ``record``, which had no rows for the
new levels yet and the 133 MHz grade's old figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed utilization, density (check)
     - Clock spread slow / fast (ns)
     - Worst off the mean, slow (bound)
     - SRAM advance slow / fast (ns)
   * - A, 133 MHz
     - 51.3%, 59.1%
     - 0.155 / 0.116
     - 0.083 (0.150)
     - 0.889 / 0.378
   * - B, 133 MHz
     - 57.0%, 65.7% (ceilings 58.5%, 67.5%)
     - 0.187 / 0.115
     - 0.102 (0.150)
     - 0.857 / 0.367
   * - A, 150 MHz
     - 51.0%, 58.8%
     - 0.176 / 0.102
     - 0.106 (0.133)
     - 0.834 / 0.391
   * - B, 150 MHz
     - 56.8%, 65.6% (ceilings 58.5%, 67.5%)
     - 0.251 / 0.173
     - 0.130 (0.133)
     - 0.897 / 0.448

Revision B at 150 MHz is 3 ps inside the clock report's bound, the thinnest margin of the four. Its gated branches
were the ones the ECO stage moved. Sign-off figures are in run 021.
