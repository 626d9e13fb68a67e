Run 004: clock trees, routing and the first sign-off timing
===========================================================

The first passes of ``make gds clocks`` ran on the four-engine placement of run 001, then again on the frozen
placement of run 003. They set the clock-tree, routing and ECO scripts as they stand.

Clock trees
-----------

The 13 SRAM clock pins are taken off ``core_clk`` before the tree, the register trees are built with clusters of 8,
and the SRAMs then hang on a branch of their own from the clock port. On the frozen design ``core_clk`` drives 10,558
registers behind 547 gates through 2,643 buffers and ``ring_clk`` 404 registers through 111. The SRAM branch arrives
0.820 ns ahead of the registers' mean at the slow corner and 0.356 ns at the fast one (``scripts/clock_report.tcl``),
which clears the SRAMs' input hold without delay cells (DR-11). Skew at the registers is 196 ps at the slow corner.

Routing
-------

The first global route on the four-engine placement reported 12 edges over the derated capacity, never over the
full one. The congestion map showed three places in every setting: the west channel beside the cache (51 um to the
core edge on the first outline) and the two mouths of the east street. The register names in the DEF showed why:
the placer had pulled the ingest and tokenizer registers into the window band, so their traffic to the entropy band
ran through those channels. On the frozen outline the cache channel is wider and global routing reported no overflow
at all (tightest 30 um square at 107%). Window band (DR-10): Metal3 47.9% and Metal5 48.9% of the full capacity on
average across the band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four engines, first outline
     - Frozen design
   * - global-route overflow, derated / full capacity
     - 12 edges / 0
     - 0 / 0
   * - detailed-route markers, antenna faults
     - 0, 0
     - 0, 0 (2 diodes)
   * - setup WNS slow / fast (flow extraction)
     - +0.801 / +2.224 ns
     - +0.598 / +2.114 ns
   * - hold WNS slow / fast (flow extraction)
     - +0.250 / +0.089 ns
     - +0.273 / +0.093 ns
   * - cells without fill
     - 59,829
     - 45,646

Sign-off timing on the four-engine layout
-----------------------------------------

``signoff run --only slack,electrical,clocks`` on the first routed layout failed in three ways, each fixed since:

* ``port_buffers``: 16 scan ports had no buffer, because placement's port buffering skips ports under case
  analysis. The tree stage now puts a buffer on every port that lacks one.
* hold in shift, ``scan_in[3]`` to ``u_thru.stage2_data[14]`` SCD, -0.052 ns at the fast corner: the flow read only
  the functional constraints. The tree stage now repairs hold in shift mode too.
* ``core_rst_n`` to ``fm_rsp_ready`` in shift, -12.3 ns: with ``scan_mode`` high the reset synchronizers are
  transparent, so the reset pin reached an output. The shift constraints now hold both resets inactive, as the tester
  does.

The flow's own extraction read fast-corner hold 36 ps better than sign-off (+0.057 against +0.021 ns), so the ECO
stage holds hold to 0.05 ns and setup to 0.25 ns on its own extraction. After these fixes slack, electrical and clocks
passed on that layout (func setup +0.674 ns slow, hold +0.058 ns fast; latency 1.80 ns, skew 0.198 ns).
The kit's main DRC deck found no marker on its GDS.
