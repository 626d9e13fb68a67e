Run 003: frozen RTL, three engines, fixed outline, through placement
====================================================================

RTL freeze with NUM_ENGINES = 3. The synthesized netlist (33,606 cells, 547 clock gates of its own and inferred)
covers 918,400 um2 with every flop at scan size, so the core became 2,361.6 x 1,179.4 um for 48.1% utilization
by the plan's definition. ``make place`` at commit ``ceeef14``, slow and fast corners, ideal clocks with the SRAM
clock pins 0.8 ns early, placement-estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells as placed (before the clock tree, no fill)
     - 41,496
   * - registers, buffers, inverters, ties
     - 10,962, 4,969, 4,983, about 3,400
   * - setup WNS slow, TNS
     - +0.823 ns, 0
   * - hold WNS fast, slow
     - +0.087 ns, +0.197 ns
   * - choice loop
     - 2.92 ns, 38.8% of the period
   * - utilization of the placed cells
     - 51.0%
   * - placeable density, by the placement report (rows left after the halos)
     - 60.0%
   * - placeable density, by scripts/check_floorplan.tcl (core less SRAMs and halos)
     - 58.8%
   * - window band, worst vertical cut (DR-10)
     - 1,059 of 1,864 tracks

The equivalence proof (two steps through the ungated build), ``signoff --early`` on the placed DEF and
``scripts/check_floorplan.tcl`` passed. Placeable density by the placement report fell from 66.6% on the first outline to 60.0%, the DR-13
figure for revision A.
