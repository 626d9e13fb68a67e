Run 008: hold cells, scan order and the flow's extraction
=========================================================

Run 006 placed 48,205 cells, of which about 2,550 came from the ECO's hold repair. We counted the cells of its
final layout by kind and followed every chain of hold cells to the pin it pads (``scripts/cell_breakdown.tcl``,
which takes a cell's kind from its master and the prefix that each flow stage gives new cells).

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 006
     - Run 008
   * - logic
     - 19,398
     - 19,358
   * - registers
     - 10,962
     - 10,962
   * - clock buffers
     - 2,771
     - 2,771
   * - clock gates
     - 547
     - 547
   * - setup, slew and fanout repair buffers
     - 6,711
     - 6,784
   * - hold delay cells
     - 3,841
     - 117
   * - port buffers
     - 570
     - 570
   * - tie cells
     - 3,402
     - 3,402
   * - antenna diodes
     - 0
     - 0
   * - placed, without fill
     - 48,202
     - 44,511

.. list-table::
   :header-rows: 1

   * - Hold cells by the pin they pad
     - Run 006
     - Run 008
   * - scan input of a register (chain hops, shift mode)
     - 2,974
     - 6
   * - data pin of a core_clk register
     - 462
     - 14
   * - SRAM input
     - 214
     - 85
   * - output port, or input port to register
     - 170
     - 7
   * - other (clock gate enables, logic)
     - 21
     - 5

The scan hops held 2,974 of the 3,841 cells. A second count over run 006's layout split the 10,954 hops by the
clock leaves of their two registers: 3,353 hops on one leaf and 1,366 on sibling leaves had no hold cell, and
6,235 hops between further branches had 2,941. The chains were stitched by location after global placement,
before the tree existed, so a hop often joined two branches whose arrivals differ by up to the tree's 0.2 ns of
skew. The ECO then repaired every hold end to 0.1 ns, a margin that covered the flow's nominal extraction
against sign-off's RC corners, and the router's hold repair also padded ends that already met the margin.

Three changes followed, all in the layout scripts:

* ``flow/cts.tcl`` orders each chain by the tree once it is built: the chain keeps its registers and visits them
  leaf by leaf, the leaves in groups under one parent, each group where its registers stood on average. No chain
  ends on a synchronizer's first stage, as before.
* The flow extracts as sign-off does: the kit's pattern rules at nominal RC with the capacitance scaled by 1.12 at
  the slow corner and 0.88 at the fast one, and the same cut resistances (``read_extracted_wires`` in
  ``flow/views.tcl``, used by the ECO and the final reports).
* The ECO keeps 0.03 ns of hold margin, and hold repair pads no end that already meets it (``tools/layout_hooks.tcl``).

With these the ECO found nothing to repair (setup +0.333 ns and hold +0.032 ns by the flow's own timing, against
its targets of 0.25 and 0.03 ns). Sign-off on the new layout (``make signoff THREADS=8`` at commit ``a3b1221``,
25 minutes, build folder of the working copy) passed every check but ``record``, whose cell area and wire length
had moved, and the mutants, which were still open:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008
   * - hold, func, slow / typical / fast (ns)
     - +0.344 / +0.204 / +0.112
     - +0.165 / +0.095 / +0.055
   * - hold, shift, slow / typical / fast (ns)
     - +0.344 / +0.204 / +0.112
     - +0.165 / +0.096 / +0.055
   * - setup, func, slow / typical / fast (ns)
     - +0.473 / +1.687 / +2.218
     - +0.446 / +1.690 / +2.223
   * - setup, shift, slow (ns)
     - +6.539
     - +6.179
   * - placed cells, cell area
     - 48,205, 1,047,809 um2
     - 44,511, 1,020,585 um2
   * - signal wire
     - 4.07 m
     - 4.30 m
   * - power, workload, typical corner
     - 73.8 mW
     - 73.9 mW
   * - clock skew, slow corner
     - 0.219 ns
     - 0.230 ns

Hold is met at every corner in both modes, and the flow's final hold at the fast corner (+0.030 ns) now lies
25 ps under sign-off's instead of 36 ps over it. The rest of the difference is the SRAM Liberty: sign-off reads
the flow platform's copy of the single-port SRAM view and the flow the kit's. Power did not fall with the cells:
the 3,700 delay cells were small and switched only with the scan and data pins they padded, and ordering the
chains by leaf added 0.23 m of scan wire.

The density picture of this layout (``make picture``) shows the placed cells in 20 um bins, with the window band
outlined, in steps of 10% from blue (empty) to red (90 to 100%) and with the SRAMs grey. Most bins of both bands
lie between 50 and 80%. The only full bins sit at the mouths of the two streets between the bank columns, on both
sides of the lower bank rows, beside the streets that a density limit keeps sparse. We did not look further into
them: global routing had no overflow and the router left no marker there.

.. image:: images/density_008.png
   :width: 600
   :alt: placement density of the routed revision A in 20 um bins

Not checked here: the flow still reads the kit's SRAM Liberty, and the extra DRC rules and density deck were not
run (the layout carries no metal fill, which the chip top adds and checks over the whole die).
