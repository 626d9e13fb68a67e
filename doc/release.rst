==========================
Privas-SCC release 1.4
==========================

Release 1.4 puts spare cells into the base layers of all four levels of release 1.3 and makes the first
metal-only change of function, ``CACHE_OFF``, on both revisions of the 133 MHz grade. It hands six levels to chip
integration: ``privas_scc`` and ``privas_scc_revb`` at 133 MHz, ``privas_scc_150`` and ``privas_scc_revb_150`` at
150 MHz, and the changed ``privas_scc_eco1`` (revision A) and ``privas_scc_revb_eco1`` (revision B) at 133 MHz. The
changed levels keep their base's cells, places and every layer below Via1, so the change costs the eight masks
from Via1 to Metal5. The 150 MHz grade carries the same islands and no change.

Release commit
==============

The release commit is the one that lands this file with the full record of run 025 (``runs/025-release.rst``).
Its design sources, flow scripts and sign-off configurations are those of commit ``8576b17``, from which run 025
rebuilt all six levels. The commits after it add the recorded figures, take revision A's changed design into CI
through lock, design and bench alone (``6b3fea1``), make the change script stop on a miss that would need a repair
(``811a045``, which leaves both changed layouts as they were), and change documents and run records. Release 1.3 is commit ``bb110f4``
(sources ``7cf45f7``, run 022), release 1.2 ``003ba8d``, release 1.1 ``c1410f0`` and release 1.0 ``6815144``.

What changed from 1.3
=====================

* Spare cells: ``flow/spare_cells.tcl`` places 55 islands of 13 cells (two ``sg13g2_sdfrbpq_1``, MUX2, XOR2,
  AND-OR, NAND2, NOR2, inverter, buffer, three tie-lows and a tie-high; 12,574 um2) after global placement, on the
  edges of the logic bands and between them and in the edge columns, with every input tied and every output open.
  The scan stitch, the scan flush's chain count and the floorplan check leave them out by one name query, and the
  floorplan check holds their count, mix, pitch and reach (run 023). The layouts of all four levels change
  accordingly, but not their outline, pins, SRAM places or grid.
* Base flow: the tree's SRAM advance loop now aims within half its tolerance and takes back a buffer that
  overshoots (revision A read 0.956 ns against the clock report's 0.95 ns with the islands in place and the old
  loop); the floorplan check reads routed layouts and follows delay cells of every name (run 023).
* ``CACHE_OFF``: specified in ``doc/interface.rst`` (Cache off); RTL, testbench and model patches per revision in
  ``eco/`` (``cache_off_rtl.patch``, ``cache_off_revb_rtl.patch``, ``cache_off_tb.patch``,
  ``cache_off_revb_tb.patch``), new cases ``cache_off_frames`` and ``revb_cache_off_frames``, and the assertion
  ``cache_off_settled_at_choice``.
* The metal-only change: ``eco/cache_off.tcl`` on the base's final database, ``scripts/eco_nets.py`` for the taps
  that synthesis left unnamed, ``scripts/mask_layers.py`` for the layers that differ, ``eco/eco1_layout.mk`` and
  the two levels' configurations with ``[frozen]``, their targets and the bank bit's crossing (run 024).
* Testbench: the base case ``cut_frame`` covers a ``pix_sof`` pixel that cuts a frame short, on revision A.
* ``doc/integration.rst`` gives the spare islands, the changed designs' views, ``PARAMS`` values and masks, and the
  four buses whose bits are not in order along their edges.
* ``doc/design_review.rst`` has the rows MO-01 to MO-05, ``doc/plan.rst`` the section Spare cells and the first
  metal-only change.

Verdicts
========

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean checkout of ``8576b17``, with an empty build folder
and an empty home, rebuilt all six levels and signed them off, then the comparison and the hand-off views with
their model check (run 025). Then ``signoff run signoff/LEVEL.toml --release`` ran for each level on that build.

.. list-table::
   :header-rows: 1

   * - Check
     - A, 133 MHz
     - B, 133 MHz
     - A, 150 MHz
     - B, 150 MHz
     - A changed
     - B changed
   * - sign-off with ``--record``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``--release``
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (31 passed)
     - SIGNOFF PASS (31 passed)
     - SIGNOFF PASS (31 passed)
     - SIGNOFF PASS (31 passed)
     - SIGNOFF PASS (31 passed)
   * - comparison (``make compare``)
     - reference
     - COMPARE PASS
     - COMPARE PASS
     - COMPARE PASS
     - COMPARE PASS
     - COMPARE PASS
   * - scan flush, four-state reset, floorplan check, clock report
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - mask layers against the base (``make masks-LEVEL``)
     - none
     - none
     - none
     - none
     - MASKS PASS, 8 layers
     - MASKS PASS, 8 layers
   * - timing model (``make check-model``), largest difference slow / fast
     - MODEL PASS, 8.9 / 2.5 ps
     - MODEL PASS, 5.0 / 2.1 ps
     - MODEL PASS, 3.6 / 1.3 ps
     - MODEL PASS, 4.3 / 1.5 ps
     - MODEL PASS, 8.9 / 2.5 ps
     - MODEL PASS, 5.0 / 4.2 ps

Figures
=======

Worst slack in ns at the slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup
     - Hold
   * - A 133 MHz, func
     - +0.934 / +1.815 / +2.311
     - +0.211 / +0.103 / +0.034
   * - A 133 MHz, shift
     - +6.469 / +6.870 / +7.110
     - +0.194 / +0.100 / +0.032
   * - B 133 MHz, func
     - +0.978 / +2.024 / +2.431
     - +0.172 / +0.072 / +0.033
   * - B 133 MHz, shift
     - +6.451 / +6.889 / +7.120
     - +0.172 / +0.072 / +0.033
   * - A 150 MHz, func
     - +0.527 / +1.408 / +1.708
     - +0.067 / +0.065 / +0.032
   * - A 150 MHz, shift
     - +5.642 / +6.064 / +6.282
     - +0.067 / +0.065 / +0.032
   * - B 150 MHz, func
     - +0.301 / +1.204 / +1.573
     - +0.245 / +0.119 / +0.041
   * - B 150 MHz, shift
     - +5.672 / +6.057 / +6.276
     - +0.235 / +0.119 / +0.041
   * - A changed, func
     - +0.935 / +1.813 / +2.313
     - +0.210 / +0.103 / +0.037
   * - A changed, shift
     - +6.156 / +6.706 / +7.012
     - +0.194 / +0.099 / +0.035
   * - B changed, func
     - +0.978 / +2.027 / +2.429
     - +0.175 / +0.074 / +0.034
   * - B changed, shift
     - +6.308 / +6.789 / +7.060
     - +0.175 / +0.074 / +0.034

Workload power at the typical corner by kind, mW (sign-off's power check):

.. list-table::
   :header-rows: 1

   * - Kind
     - A, 133 MHz
     - B, 133 MHz
     - A, 150 MHz
     - B, 150 MHz
     - A changed
     - B changed
   * - SRAM
     - 24.958
     - 24.867
     - 28.151
     - 28.020
     - 24.958
     - 24.867
   * - registers
     - 21.768
     - 23.545
     - 24.388
     - 26.950
     - 21.780
     - 23.558
   * - clock
     - 14.465
     - 16.408
     - 17.964
     - 18.460
     - 14.472
     - 16.413
   * - other logic
     - 3.196
     - 3.983
     - 3.676
     - 4.004
     - 3.197
     - 3.984
   * - total
     - 64.387
     - 68.803
     - 74.178
     - 77.434
     - 64.407
     - 68.821

Release 1.2's goals hold at 133 MHz (at most 67.14 mW for A and 70.13 mW for B), on the changed levels too. The
150 MHz grade has no power goal.

Cells synthesized, placed before the tree and final, with the 715 spare cells apart, and the choice loop's share
of the period at placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed before the tree
     - Final
     - Choice loop
   * - A, 133 MHz
     - 34,507
     - 40,254
     - 42,943
     - 37.3%
   * - B, 133 MHz
     - 38,723
     - 45,608
     - 48,881
     - 39.7% (palette 37.8%)
   * - A, 150 MHz
     - 33,762
     - 39,714
     - 42,900
     - 38.8%
   * - B, 150 MHz
     - 38,721
     - 45,549
     - 48,382
     - 42.8% (palette 40.8%)
   * - A changed
     - 33,729 (resynthesized)
     - as A, 133 MHz
     - 42,943
     - as A, 133 MHz
   * - B changed
     - 39,629 (resynthesized)
     - as B, 133 MHz
     - 48,881
     - as B, 133 MHz

The changed levels place no cell: their final cells are their bases', with nine spares of each taken into use
(run 024).

Hand-off views
==============

``make views`` with ``RUN=`` each of the six levels (all run by ``make signoff``) writes each level's views to
``build/<level>/views/``: the merged GDS, the final netlist with and without supply pins, a standalone SDC for each
mode, the abstract (LEF), the timing model at the slow, typical and fast corners (Liberty), and SPEF at each
corner. ``doc/integration.rst`` says what each view is, and gives the grades' port budgets, each level's clock
arrivals, the spare islands and the changed designs' masks. The views are build products and are not kept in the
repository.

Open items
==========

* The 150 MHz grade went into detailed routing with 1 (A) and 5 (B) gcell edges over the global router's adjusted
  capacity, each by one track with free tracks beside it, where none was asked for (7 and 1 in release 1.3). A's
  edge sits at the cache's south-east corner in the lower row's street; B's at the south-west corner of bank 7,
  where wires to the SRAM's corner pins cross into the gcell row that the SRAM covers. Five changes were judged
  (runs 019, 020, 022). ``signoff/pending`` lists the figures under ``flow:overflow:*``. Every detailed route ended
  with no marker.
* Each change has one wire of 581 um (A) or 734 um (B) between the snapshot's leaves in the ingest and the copy
  or the choice, against the plan's 150 um from a spare to its loads. It carries a bit that changes only at a
  frame start or a capture, with the whole period (run 024).
* The four new registers of each changed design are in no scan chain.
* ``eco/cache_off.tcl`` repairs nothing with spares: the change needed no hold, slew, capacitance or fanout repair,
  and the script stops if a change leaves such a miss (added after run 025, with the same layouts).
* Revision B's bench runs are at sign-off's limit of 12, so the base case ``cut_frame`` runs on revision A only
  (it passed on revision B from a scratch configuration), and the changed designs' lists leave out the second
  seed of ``test=stalls`` for their ``CACHE_OFF`` case.
* The locked bench can't express a cut frame whose cut tiles refill from frame memory, or one in the last session
  with complete tiles; ``cut_frame`` avoids both. A ``COMMIT`` inside the window where the interface allows either
  outcome is not tested, only its two edges, since the bench has one expected stream.
* With four or five engines the window's gearbox absorbs much less read latency than the plan used to say, and
  five engines fall below one pixel a cycle; the shipped three engines absorb 99 cycles (review CR-03).
* In test mode, a core-reset pulse must span a ``core_clk`` edge while response beats are owed (review CR-06).
* Sign-off's ``rtl`` check on revision B rests one compare point on random simulation, as in earlier releases.
* Not run: the kit's density deck, since the block carries no metal fill, and the kit's extra DRC rules on release
  1.4's layouts (they ran on release 1.3's, run 022).
* The surviving mutants of both revisions and the reason for each are in runs 007, 010 and 017; the draw and the
  survivors are unchanged, and none was drawn in the changed logic.
