==========================
Privas-SCC release 1.3
==========================

Release 1.3 adds a 150 MHz grade (6.66 ns) of both revisions for a 1920x1200 display at 60 Hz, on the same outline,
pins, SRAM places and supply grid as the 133 MHz grade, and hands all four levels to chip integration:
``privas_scc`` and ``privas_scc_revb`` at 133 MHz, ``privas_scc_150`` and ``privas_scc_revb_150`` at 150 MHz.
Both grades are built from one RTL, so the 133 MHz grade was rebuilt and signed off again on the changed RTL, at
its own limits and with release 1.2's power goals. Revision B is still the patch ``eco/palette_rtl.patch`` on a
copy of revision A's RTL, placed and routed on revision A's floorplan database, and so is each level of the new
grade.

Release commit
==============

The release commit is the one that lands this file with the full record of run 021 (``runs/021-release.rst``).
Its design sources, flow scripts and sign-off configurations are those of commit ``244853d``, from which run 021
rebuilt all four levels. The commits after it add the recorded figures and change only documents and run records.
Release 1.2 is commit ``003ba8d`` (sources ``c693195``, run 018), release 1.1 ``c1410f0`` and release 1.0
``6815144``.

What changed from 1.2
=====================

* Limits and levels: ``signoff/privas_scc_150.limits.toml`` (6.66 ns, every port budget in ns as at 133 MHz), the
  two new levels' configurations and design descriptions, and ``CORE_PERIOD`` in the constraints, which each
  level's configuration sets and make reads from there (``851cdd0``). The levels on revision A's floorplan come
  from one template (``eco/levels.mk``), and ``make signoff`` builds the four side by side.
* RTL, each change named with its path and slack at 6.66 ns (runs 019 and 020): each engine selects its reference
  pixel a stage earlier (``a00c598``); the emitter selects the residual at its queue's head a cycle earlier
  (``67d0c20``); the frame-memory response is registered at the pins with ``fm_rsp_ready`` from a flop
  (``d78c869``, ``93453cb``, ``b38f830``); and two assertions check the emitter's head registers (``d31fb51``).
  The streams are release 1.2's. At the ports, a response beat owed from before a core reset is taken one edge
  later, and ``fm_rsp_ready`` is now a register (``doc/interface.rst``).
* Layout: the tied pins of one SRAM share a tie cell (``f2f1f9d``, 1,749 cells fewer); the east edge column beside
  the middle rows is kept as sparse as the streets and the channel beside the cache holds no cells (``b4e72d7``,
  ``2abea55``); the whole design is routed again after the repair at global route, which is a stage of its own.
* ``scripts/path_classes.tcl`` (worst path by class) and ``make extra-rules`` (the kit's extra DRC rules on each
  level's final layout).
* The plan's review of the RTL change (CR-01 to CR-08) and the refill figures it corrected, in
  ``doc/design_review.rst`` and ``doc/plan.rst``.

Verdicts
========

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean checkout of ``244853d``, with an empty build folder
and an empty home, rebuilt all four levels and signed them off, then the comparison and the hand-off views with
their model check (run 021). Revision B's two recording runs were stopped by the machine's memory limit and ran
again on the same build. Then ``signoff run signoff/LEVEL.toml --release`` ran for each level on that build.

.. list-table::
   :header-rows: 1

   * - Check
     - A, 133 MHz
     - B, 133 MHz
     - A, 150 MHz
     - B, 150 MHz
   * - sign-off with ``--record``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``--release``
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (31 passed)
     - SIGNOFF PASS (31 passed)
     - SIGNOFF PASS (31 passed)
   * - comparison (``make compare``)
     - reference
     - COMPARE PASS
     - COMPARE PASS
     - COMPARE PASS
   * - scan flush, four-state reset, floorplan check, clock report
     - pass
     - pass
     - pass
     - pass
   * - timing model (``make check-model``), largest difference slow / fast
     - MODEL PASS, 2.4 / 1.5 ps
     - MODEL PASS, 3.9 / 2.4 ps
     - MODEL PASS, 4.2 / 2.4 ps
     - MODEL PASS, 5.8 / 1.1 ps
   * - the kit's extra DRC rules (``make extra-rules``)
     - 0 markers (292 rules), drc PASS
     - not finished: stopped by the memory limit after 2 h of CPU
     - 0 markers, drc PASS
     - 0 markers, drc PASS

Figures
=======

Worst slack in ns at the slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup
     - Hold
   * - A 133 MHz, func
     - +1.359 / +2.132 / +2.493
     - +0.222 / +0.144 / +0.063
   * - A 133 MHz, shift
     - +6.559 / +6.952 / +7.159
     - +0.222 / +0.144 / +0.056
   * - B 133 MHz, func
     - +1.131 / +2.019 / +2.427
     - +0.213 / +0.105 / +0.037
   * - B 133 MHz, shift
     - +6.351 / +6.806 / +7.071
     - +0.213 / +0.105 / +0.037
   * - A 150 MHz, func
     - +0.335 / +1.304 / +1.639
     - +0.165 / +0.116 / +0.039
   * - A 150 MHz, shift
     - +5.559 / +5.982 / +6.234
     - +0.165 / +0.116 / +0.039
   * - B 150 MHz, func
     - +0.390 / +1.150 / +1.536
     - +0.195 / +0.108 / +0.037
   * - B 150 MHz, shift
     - +5.525 / +6.004 / +6.253
     - +0.195 / +0.108 / +0.037

Workload power at the typical corner by kind, mW (``make power-breakdown``):

.. list-table::
   :header-rows: 1

   * - Kind
     - A, 133 MHz
     - B, 133 MHz
     - A, 150 MHz
     - B, 150 MHz
   * - SRAM
     - 24.974
     - 24.853
     - 28.146
     - 28.007
   * - registers
     - 21.659
     - 23.618
     - 24.389
     - 26.882
   * - clock
     - 14.917
     - 15.978
     - 16.405
     - 18.606
   * - other logic
     - 3.292
     - 4.054
     - 3.808
     - 4.373
   * - total
     - 64.842
     - 68.503
     - 72.748
     - 77.868

Release 1.2's goals hold at 133 MHz (at most 67.14 mW for A and 70.13 mW for B). The 150 MHz grade has no power
goal.

Cells synthesized, placed before the tree and final, with the choice loop's share of the period at placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed before the tree
     - Final
     - Choice loop
   * - A, 133 MHz
     - 34,507
     - 40,337
     - 43,109
     - 36.7%
   * - B, 133 MHz
     - 38,723
     - 45,484
     - 48,528
     - 40.5% (palette 38.2%)
   * - A, 150 MHz
     - 33,762
     - 39,826
     - 42,607
     - 36.5%
   * - B, 150 MHz
     - 38,721
     - 45,403
     - 48,599
     - 44.9% (palette 46.7%)

Hand-off views
==============

``make views`` with ``RUN=`` each of the four levels (all run by ``make signoff``) writes each level's views to
``build/<level>/views/``: the merged GDS, the final netlist with and without supply pins, a standalone SDC for each
mode, the abstract (LEF), the timing model at the slow, typical and fast corners (Liberty), and SPEF at each
corner. ``doc/integration.rst`` says what each view is, and gives the grade's port budgets and each level's clock
arrivals. The views are build products and are not kept in the repository.

Open items
==========

* The pins of release 1.3 are not release 1.2's. The floorplan places the pins by their nets, and the changed
  RTL moved 589 of the 598 pins within their edge regions, while outline, rows, SRAM places and grid stayed
  release 1.2's (``scripts/compare_layouts.py`` against release 1.2's grid stage, rebuilt from ``003ba8d``). The
  four levels of release 1.3 share one pin map, so either grade drops into the same place, but a chip top built
  on release 1.2's abstract must take release 1.3's. Placing the pins from release 1.2's floorplan would keep
  them; it was not done in this release.
* The 150 MHz grade went into detailed routing with 8 (A) and 19 (B) gcell edges over the global router's
  adjusted capacity, each by one or two tracks with free tracks, where none was asked for. Runs 019 and 020 give
  the cause (the narrow channels beside the lower macro row) and the four changes judged. Every detailed route
  ended with no marker.
* Revision B at 150 MHz has 3 ps left under the clock report's skew bound at the slow corner (run 020).
* With four or five engines the window's gearbox absorbs much less read latency than the plan used to say, and
  five engines fall below one pixel a cycle; the shipped three engines absorb 99 cycles (review CR-03).
* In test mode, a core-reset pulse must span a ``core_clk`` edge while response beats are owed (review CR-06).
* The kit's extra DRC rules did not finish on revision B at 133 MHz. The kernel stopped that run for memory after
  2 hours of CPU, while the release runs shared the machine, and a run takes about 3.5 hours on one core. On the
  three other levels the 292 rules gave no marker (run 021).
* Sign-off's ``rtl`` check on revision B rests one compare point on random simulation, as in releases 1.1 and
  1.2.
* Not run: the kit's density deck, since the block carries no metal fill. The chip top fills the whole die and
  checks density there.
* The surviving mutants of both revisions and the reason for each are in runs 007, 010 and 017; the draw and the
  survivors are unchanged.
