==========================
Privas-SCC release 1.2
==========================

Release 1.2 hands both revisions of the encoder block to chip integration with the workload power at least 10%
below release 1.1 by sign-off's figure, at unchanged function, throughput, outline, pins, SRAM places and supply
grid. Revision A is the encoder without palette mode. Revision B adds palette mode as an ECO: the RTL patch
``eco/palette_rtl.patch`` on a copy of revision A's RTL, placed and routed on revision A's floorplan database.
The patch and the testbench are those of release 1.1; the patch applies unchanged to the changed RTL.

Release commit
==============

The release commit is the one that lands this file with the full record of run 018 (``runs/018-release.rst``).
Its design sources, flow scripts and sign-off configurations are those of commit ``c693195``, from which run 018
rebuilt both revisions. The commits after it add the recorded figures (``12217e2``, on which the release runs
ran) and change only documents, the layout picture and run records. Release 1.1 is commit ``c1410f0`` (sources
``d6cf1c9``, run 016) and release 1.0 commit ``6815144`` (sources ``13e1a2f``, run 012).

What changed from 1.1
=====================

* RTL, each change from the power breakdown of release 1.1 (run 017):

  * the SRAM wrappers' capture flops load only in the cycle after a read (``c5641b9``);
  * the window's rows to the rotator load only with a read tag (``882ae4d``);
  * a pixel whose frame tag and color repeat the previous pixel's neither reads nor writes the color cache's
    SRAM, and is a hit by construction (``734edef``).

  The streams are those of release 1.1, and revision B's patch applies to the changed RTL without change.
* Clock tree: the register tree is built to the clock report's skew bound of 2% of the period (``157d159``,
  ``a9d0885``), since the unbounded builder hung gated branches up to 0.167 ns off the registers' mean. The ECO gives a
  buffer to a clock gate whose branch ends over 0.12 ns early (``c693195``); run 018 needed none.
* Each revision's sign-off configuration carries release 1.2's power target as a goal on ``power_mw`` (at most
  67.14 mW for A and 70.13 mW for B).
* ``scripts/power_breakdown.py`` and ``make power-breakdown`` give the workload power by kind and unit from
  sign-off's per-instance table.
* The layouts of both revisions are new. Figures below.

Verdicts
========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of ``c693195``, with an empty build folder
and an empty home, rebuilt both revisions from the RTL and ran the sign-off of each, recording its figures in
``runs/signoff.csv``, then the comparison and the hand-off views with their model check (run 018). Then ``signoff
run signoff/privas_scc.toml --release`` and ``signoff run signoff/privas_scc_revb.toml --release`` ran on the same
build.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A (``privas_scc``)
     - Revision B (``privas_scc_revb``)
   * - ``make signoff``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - comparison (``make compare``)
     - reference
     - COMPARE PASS
   * - scan flush, four-state reset, floorplan check, clock report
     - pass
     - pass
   * - timing model against the flat layout (``make check-model``)
     - MODEL PASS (6.8 ps)
     - MODEL PASS (6.9 ps)

Figures
=======

Workload power at the typical corner by kind, mW (``make power-breakdown``):

.. list-table::
   :header-rows: 1

   * - Kind
     - A, 1.2 (run 018)
     - A, 1.1 (run 016)
     - B, 1.2 (run 018)
     - B, 1.1 (run 016)
   * - SRAM
     - 24.968
     - 31.238
     - 24.863
     - 31.052
   * - registers
     - 21.837
     - 24.921
     - 23.698
     - 26.981
   * - clock
     - 14.991
     - 14.929
     - 16.477
     - 15.808
   * - other logic
     - 3.431
     - 3.512
     - 3.782
     - 4.081
   * - total
     - 65.227 (-12.6%)
     - 74.600
     - 68.820 (-11.7%)
     - 77.922

Worst slack in ns at the slow, typical and fast corners (run 018, against release 1.1's run 016):

.. list-table::
   :header-rows: 1

   * - Revision, mode
     - Setup, 1.2
     - Setup, 1.1
     - Hold, 1.2
     - Hold, 1.1
   * - A, func
     - +1.297 / +1.991 / +2.400
     - +0.748 / +1.763 / +2.237
     - +0.143 / +0.080 / +0.029
     - +0.187 / +0.129 / +0.062
   * - A, shift
     - +6.468 / +6.869 / +7.110
     - +6.159 / +6.717 / +7.016
     - +0.143 / +0.080 / +0.029
     - +0.187 / +0.128 / +0.062
   * - B, func
     - +0.799 / +1.779 / +2.242
     - +0.573 / +1.540 / +2.075
     - +0.156 / +0.109 / +0.061
     - +0.209 / +0.103 / +0.039
   * - B, shift
     - +6.434 / +6.888 / +7.124
     - +6.212 / +6.760 / +7.059
     - +0.156 / +0.109 / +0.061
     - +0.209 / +0.103 / +0.039

Cells synthesized, placed before the tree and final: A 34,781, 42,287 and 44,729 (1.1: 33,606, 41,524 and
44,293); B 38,735, 46,975 and 50,042 (38,384, 46,945 and 50,618). Mean clock latency at the registers at the
slow corner: A 1.952 ns (1.664), B 1.741 ns (1.636).

Hand-off views
==============

``make views RUN=privas_scc`` and ``make views RUN=privas_scc_revb`` (both run by ``make signoff``) write each
revision's views to ``build/<run>/views/``: the merged GDS, the final netlist with and without supply pins, a
standalone SDC for each mode, the abstract (LEF), the timing model at the slow, typical and fast corners
(Liberty), and SPEF at each corner. ``doc/integration.rst`` says what each view is and how it was made. The chip
top must take the new clock arrivals: revision A's registers are clocked 0.31 ns later at the slow corner than
in release 1.1, and the standalone SDC's port budgets move with them. The views are build products and are not
kept in the repository.

Open items
==========

* The power target is met on sign-off's figure. Counted per access, the cache's SRAM saves about 1.7 mW less
  than sign-off reads, and revision B's drop is then 9.6%, short of 10% (run 017).
* Revision A's hold at the fast corner is +0.029 ns, the thinnest of any release (run 018).
* Global routing left 35 (A) and 12 (B) tracks of overflow before detailed routing, against 1 and 8 in release
  1.1; detailed routing cleared them (run 018).
* Sign-off's ``rtl`` check on revision B rests one compare point on random simulation, as in release 1.1 (run
  018).
* Not run: the kit's extra DRC rules, which a release of this size leaves out, and the density deck, since the
  block carries no metal fill. The chip top fills the whole die and checks density there.
* Revision B's utilization is 53.6% against the sheet's "near 52%", and its 46,975 cells as placed exceed the
  corrected plan's 44,600. Both are the measured size of the function, with nothing cut or padded.
* The surviving mutants of both revisions, and the reason for each, are in runs 007, 010 and 017.
