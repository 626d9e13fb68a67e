Run 016: release 1.1 from a clean checkout, and the release runs
================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``d6cf1c9``, with an empty
build folder and an empty home, rebuilt revision A and revision B from the RTL on the kit's Liberty, signed each
off while recording its figures in ``runs/signoff.csv``, compared the two layouts, and built and checked the
hand-off views of both. The checkout was then moved to ``aa7883b``, which adds the recorded figures. The commits
between the two change the Makefile's ``signoff`` target (revision B's model check may no longer fail), remove
``signoff/pending``, and add documents, pictures and run records. They change no design source, flow script or
sign-off configuration. ``signoff run signoff/privas_scc.toml --release`` and ``signoff run
signoff/privas_scc_revb.toml --release`` then ran on the same build, side by side.

.. code-block:: text

   SIGNOFF PASS privas_scc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS privas_scc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   COMPARE PASS
   MODEL PASS (A slow 4.1 ps, A fast 1.8 ps, B slow 5.9 ps, B fast 2.2 ps)
   --release, revision A: SIGNOFF PASS privas_scc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release, revision B: SIGNOFF PASS privas_scc_revb: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks passed on both layouts: floorplan and scan check, scan flush of every chain, the
four-state reset run, the clock report and the timing-model comparison. Both ``--release`` runs checked the lock
and the recorded figures (``record``, 17 and 18 items). ``make signoff`` took 62 minutes and the two release runs
28 and 31 minutes side by side. CI (``.ci/run`` on a clean clone of ``aa7883b`` with an empty home) passed in
30 minutes, at low priority beside the two release runs.

Timing
------

Worst slack in ns, release 1.1 (this run, kit's Liberty) against release 1.0 (run 012, the platform's):

.. list-table::
   :header-rows: 1

   * - Revision, mode
     - Setup, 1.1
     - Setup, 1.0
     - Hold, 1.1
     - Hold, 1.0
   * - A, func
     - +0.748 / +1.763 / +2.237
     - +0.446 / +1.690 / +2.223
     - +0.187 / +0.129 / +0.062
     - +0.165 / +0.095 / +0.055
   * - A, shift
     - +6.159 / +6.717 / +7.016
     - +6.179 / +6.738 / +7.046
     - +0.187 / +0.128 / +0.062
     - +0.165 / +0.095 / +0.055
   * - B, func
     - +0.573 / +1.540 / +2.075
     - +0.549 / +1.645 / +2.178
     - +0.209 / +0.103 / +0.039
     - +0.250 / +0.142 / +0.081
   * - B, shift
     - +6.212 / +6.760 / +7.059
     - +6.367 / +6.817 / +7.079
     - +0.209 / +0.103 / +0.039
     - +0.250 / +0.142 / +0.077

TNS is zero in every mode and corner of both revisions. Nothing missed, so no ECO was needed for the change of
library. Setup improved over release 1.0 at the slow corner in both revisions, because the street cells no longer
sit at the street mouths (run 015), and more than made up for the library's loss (run 013). Revision B's setup at
the typical and fast corners and its hold came out lower than in release 1.0. Its hold at the fast corner is
+0.039 ns, against +0.081 ns on the platform's Liberty and +0.056 ns on the kit's for release 1.0's layout, so the
new placement took 17 ps of it. Revision A's is +0.062 ns.

Size and power
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.1
     - A, 1.0
     - B, 1.1
     - B, 1.0
   * - cells synthesized
     - 33,606
     - 33,606
     - 38,384
     - 38,384
   * - cells as placed, before the clock tree
     - 41,524
     - 41,496 (run 003)
     - 46,945
     - 46,886 (run 011)
   * - cells, final
     - 44,293
     - 44,511
     - 50,618
     - 49,997
   * - power, workload, typical corner
     - 74.6 mW
     - 73.9 mW
     - 77.9 mW
     - 76.9 mW
   * - of which SRAMs, registers, clock, other logic
     - 31.2, 24.9, 14.9, 3.5
     - 31.2, 24.9, 14.2, 3.5
     - 31.1, 27.0, 15.8, 4.1
     - 31.0, 27.0, 14.8, 4.1
   * - static IR drop
     - 0.12% (1.5 mV)
     - 0.18% (2.1 mV)
     - 0.24% (2.9 mV)
     - 0.12% (1.4 mV)

Power rose by 0.7 mW in revision A and 1.0 mW in revision B. About 0.4 mW of each is the library: release 1.0's
layouts read 74.3 mW (A) and 77.4 mW (B) on the kit's Liberty (``signoff run --only power`` with
``signoff/libraries.toml`` on the build of run 013), against 73.9 and 76.9 mW on the platform's. The rest is the
new placement, almost all clock power (A 14.2 to 14.9 mW, B 14.8 to 15.8 mW). Revision B's clock trees have 599
more buffers than in release 1.0, and its static IR drop rose from 0.12% to 0.24%, far under the 3% limit.

Not run: the kit's extra DRC rules and the density deck, as in release 1.0.
