Run 015: full bins at the street mouths
=======================================

Run 008's density picture showed bins at 90 to 100% at the mouths of the two streets between the bank columns,
on both sides of the lower bank rows, and nowhere else in the logic bands. The streets themselves were empty.
``scripts/cell_breakdown.tcl`` now lists the cells of such bins by unit and kind, and we ran it on the layouts
of each stage of revision A from ``make signoff`` at ``86d577b`` (release 1.0).

Cells in the full bins
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Full 20 um bins
     - Cells in the three street blockages
   * - global placement
     - 2
     - 1,187 (216, 261, 710)
   * - detailed placement
     - 166
     - 0
   * - final
     - 242
     - 0

194 of the final layout's 242 full bins lie in two rows of bins above and below each street, up to 80 um to
either side of it. The full bins hold about 5,700 cells (a cell on a bin edge counts in both). The largest groups
are window registers (687), emitter logic (679) and registers (545), engine registers (475), and window and
engine logic (330 and 320). Repair buffers, ties and clock buffers come next, at 2 to 5% each. These are the
units' own registers and logic, not repeaters of the north-south wires, so nothing asks for them at a street
mouth.

Cause
-----

The streets carry the north-south wires between the window band and the entropy band, so the floorplan puts a
partial placement blockage of 50% over each of them. Global placement honours it and places 1,187 cells there.
The legalizer in the detailed-placement stage takes a partial blockage
for a full one: on the scanned design of revision A, ``detailed_placement`` alone moved all 1,187 out of the
streets, onto the nearest free rows at their mouths, and raised the wire length by 4%. With the blockages removed
first it left 227, 280 and 738 cells in the streets, and with them made soft 226, 284 and 744, in both cases the
global placer's spread, and raised the wire length by 3%.

Fix
---

``flow/detail_place.tcl`` removes the partial blockages before the first legalization, so the cells stay where
global placement put them, at the street density it was given, and later stages add cells to the streets as they
do anywhere else. Revision B runs the same stage on its own netlist. We tried two other ways first:

* The blockages made soft with their density kept: DEF allows ``+ SOFT`` or ``+ PARTIAL`` but not both, and the
  clock report could not read the final DEF.
* The blockages made plain soft blockages: the legalizer left the cells, but repair moved most of them out again
  (82, 55 and 149 cells left after detailed placement), and revision A's final layout still had 158 full bins,
  most of them at the street mouths.

With the blockages removed, the final layouts hold none, so ``make compare`` and ``make revb-carried-final``
accept their absence there. ``make revb-carried-grid`` still compares them between the revisions, and requires
them, at the grid stage.

Result
------

Revision A with the blockages removed (commit ``4a33ae8``, the layout that run 016 signs off), on the kit's
Liberty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 012's layout)
     - After
   * - full bins after detailed placement
     - 166
     - 13
   * - full bins in the final layout
     - 242
     - 54
   * - flow's final setup slack, slow corner (kit's Liberty in both)
     - +0.333 ns
     - +0.708 ns
   * - placed cells
     - 44,511
     - 44,293
   * - clock buffers
     - 2,771
     - 2,395
   * - signal wire
     - 4.30 m
     - 4.25 m

The 54 full bins left are single bins at the pin edges (port buffers, 183 cells), along the north edge beside the
frame-memory pins, and a few scattered in the entropy band, none at a street mouth. Sign-off found no router
violation before or after.

.. image:: images/density.png
   :width: 600
   :alt: placement density of the routed revision A in 20 um bins after the fix

Revision B runs the same stage. Its final layout had 470 full bins before and has 186 after, 16 of them near a
street mouth. The rest are spread over the logic bands, the largest groups emitter registers and logic, since
revision B is denser (placeable density 66.8% before the clock tree, against revision A's 60.0%). Its final cells went from 49,997 to
50,618, 599 of the 621 more being clock buffers, and the flow's final setup slack at the slow corner from +0.354
to +0.495 ns.

The removal was run twice, before and after the soft tries, and gave the same layout both times, since the flow
repeats exactly at a fixed thread count (8).
