Run 023: spare cells in the base of all four levels
===================================================

Release 1.4 puts 55 islands of spare cells into every level (``flow/spare_cells.tcl``, a stage of its own
between global placement and the scan stitch). Each island holds 13 cells, 228.6 um2, so the base takes 715
cells and 12,574 um2 more, 1.2% of the standard cells. The islands are ``FIRM`` from their stage on, so
legalization, repair and the tree place the logic around them. The four levels were rebuilt from the
floorplan with ``THREADS=4`` and judged at global route before they were routed.

The first rebuild gave three faults, each fixed before the figures below were taken:

- Revision A's clock report failed: the SRAM branch's advance read 0.956 ns on the extracted layout against
  the plan's 0.80 +- 0.15 ns. The tree's advance loop had stopped at 0.891 ns, inside its 0.1 ns tolerance,
  and the extracted wires added 0.065 ns. The islands changed the placement enough to land the loop there.
  ``flow/cts.tcl`` now goes on to within 0.05 ns and takes back a buffer that overshoots: 0.789 ns at the tree
  and 0.855 ns extracted (f7450c4).
- The spare flops' reset pins were tied low with their other inputs, which left each island's tie-high
  without a connection. The netlist that sign-off reads leaves such a cell out, so a change that used three
  tie-highs counted three cells added. The flops' reset pins now take the island's tie-high.
- The floorplan check, which so far read placed designs only, failed on the final layouts: it took every
  Via1's Metal1 start for a Metal1 wire, and it stopped at delay cells named ``dlygate4sd1`` inside revision
  B's chains. It now judges a via by its top layer, reads a wire as two points or more, and follows delay
  cells of every name. It failed on a final layout with one Metal2 segment turned into Metal1.

The floorplan check counts the islands and their mix, the pitch between neighbours and the reach from every
other cell. With island 8 taken out of revision A's placed layout it failed:

.. code-block:: text

   FAIL spare_islands  54 islands (55 expected), each of the full mix, nearest-neighbour pitch up to 246 um
                       (limit 260), every cell within 274 um (limit 180; farthest u_thru.stage2_valid$_DFF_P_
                       at (1560.72, 9.45)), 207 cells beyond the limit

(The limit was 180 um in that trial and is 190 um in the check as committed.) On the four layouts:

.. code-block:: text

   ok   spare_islands  55 islands (55 expected), each of the full mix, nearest-neighbour pitch up to 189 um
                       (limit 260), every cell within 174 um (limit 190; farthest _42860_ at (870.24, 519.75))

The farthest cells stand in the streets beside the middle rows, where no island goes. The coverage was
worked out before the islands were placed, from run 022's placed cells: 50 islands on a 10 x 5 grid left
cells up to 184 um away, the five islands in the edge columns took the cells outside the streets to 170 um,
and moving the entropy band's rows inwards gave the street cells 195 um.

Before and after
----------------

Placed figures are the floorplan check's on the detail-placed layout, timing at global route is the flow's
estimate after repair, and the edges are those over the global router's adjusted capacity at the first route
and after the repair's route.

.. list-table::
   :header-rows: 1

   * - Figure (run 022 -> run 023)
     - A, 133 MHz
     - B, 133 MHz
     - A, 150 MHz
     - B, 150 MHz
   * - cells placed before the tree, spares apart
     - 40,242 -> 40,254 + 715
     - 45,619 -> 45,608 + 715
     - 39,703 -> 39,714 + 715
     - 45,507 -> 45,549 + 715
   * - placed utilization, density
     - 51.2%, 59.0% -> 51.8%, 59.8%
     - 57.0%, 65.8% -> 57.7%, 66.5%
     - 51.0%, 58.8% -> 51.6%, 59.6%
     - 56.8%, 65.5% -> 57.5%, 66.3%
   * - setup / hold at global route (ns)
     - +1.090 / +0.046 -> +0.978 / +0.032
     - +1.263 / +0.046 -> +1.156 / +0.038
     - +0.528 / +0.010 -> +0.899 / +0.008
     - +0.330 / +0.007 -> +0.564 / +0.014
   * - gcell edges over capacity, first / after repair
     - 0 / 0 -> 0 / 1
     - 5 / 7 -> 7 / 5
     - 4 / 7 -> 1 / 1
     - 1 / 1 -> 2 / 5
   * - SRAM advance, slow, extracted (ns)
     - 0.825 -> 0.855
     - 0.894 -> 0.784
     - 0.829 -> 0.732
     - 0.861 -> 0.867

Revision B stays under its ceilings of 58.5% and 67.5% at both grades (MO-05). The edges over capacity are
in the same places as before: the street between the cache and bank 6, and the south-west corner of bank 7.
At 150 MHz revision A went from 7 to 1 and revision B from 1 to 5, each one track over with free tracks
beside it. The detailed routes ended with no marker on all four, and ``signoff/pending`` gives the new
figures. Sign-off of the four layouts is in run 025.
