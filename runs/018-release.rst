Run 018: release 1.2 from a clean checkout, and the release runs
================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``c693195``, with an empty build
folder and an empty home, next to the locked limits so that the lock was checked, rebuilt revision A and revision
B from the changed RTL (run 017), signed each off while recording its figures in ``runs/signoff.csv``, compared
the two layouts, and built and checked the hand-off views of both. It took 48 minutes. An earlier run of the same
design sources, before the tree's skew option moved into the tool folder (``a9d0885``, which changes only where
the option is written), gave the same ``runs/signoff.csv``, sign-off figures and clock reports. The checkout was
then moved to ``12217e2``, which adds the recorded figures and changes nothing else, and ``signoff run
signoff/privas_scc.toml --release`` and ``signoff run signoff/privas_scc_revb.toml --release`` ran on the same
build, side by side, each with its own output folder.

.. code-block:: text

   SIGNOFF PASS privas_scc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS privas_scc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   COMPARE PASS
   MODEL PASS (A slow 6.8 ps, A fast 1.0 ps, B slow 6.9 ps, B fast 3.7 ps)
   --release, revision A: SIGNOFF PASS privas_scc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release, revision B: SIGNOFF PASS privas_scc_revb: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks passed on both layouts: floorplan and scan check (``FLOORPLAN PASS``), scan flush of
every chain (A: 8 chains, 11,011 flops; B: 12,051), the four-state reset run, the clock report (run 017 gives its
figures), the carried supply grid of revision B (``CARRIED PASS``, 35,631 and 35,628 shapes equal), equivalence of
revision A's placed netlist with the RTL (``make equiv``), and the timing-model comparison. ``goals`` passed in
both runs, with the new goal on ``power_mw`` (at most 67.14 and 70.13 mW). CI (``.ci/run`` on a clean clone of
``12217e2`` with an empty home, at low priority beside the release runs) passed in 19 minutes. Both ``--release``
runs checked the lock and the recorded figures (``record``, 17 and 18 items) and took 25 and 27 minutes side by
side.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - power, workload, typical corner
     - 65.227 mW (74.600 in release 1.1, -12.6%)
     - 68.820 mW (77.922, -11.7%)
   * - SRAM / registers / clock / other logic
     - 24.968 / 21.837 / 14.991 / 3.431 mW
     - 24.863 / 23.698 / 16.477 / 3.782 mW
   * - setup, func, slow / typical / fast
     - +1.297 / +1.991 / +2.400 ns
     - +0.799 / +1.779 / +2.242 ns
   * - hold, func, slow / typical / fast
     - +0.143 / +0.080 / +0.029 ns
     - +0.156 / +0.109 / +0.061 ns
   * - setup, shift, slow / typical / fast
     - +6.468 / +6.869 / +7.110 ns
     - +6.434 / +6.888 / +7.124 ns
   * - hold, shift, slow / typical / fast
     - +0.143 / +0.080 / +0.029 ns
     - +0.156 / +0.109 / +0.061 ns
   * - cells synthesized / placed before the tree / final
     - 34,781 / 42,287 / 44,729
     - 38,735 / 46,975 / 50,042
   * - utilization placed before the tree, placeable density
     - 51.7%, 60.9%
     - 57.1% (ceiling 58.5%), 67.1% (ceiling 67.5%)
   * - per-pixel choice loop at placement
     - 43.4% of the period
     - 43.4% (engines), 45.9% (palette)
   * - clock latency at the registers, mean, slow / fast (clock report)
     - 1.952 / 0.929 ns
     - 1.741 / 0.824 ns
   * - register spread, slow / fast (clock report)
     - 0.176 / 0.118 ns
     - 0.265 / 0.171 ns
   * - port skew (sign-off)
     - 0.087 ns
     - 0.108 ns
   * - static IR drop
     - 0.12% (1.4 mV)
     - 0.14% (1.7 mV)
   * - global-route overflow before detailed routing
     - 35 tracks (56 on 47 gcell edges before repair)
     - 12 tracks (74 on 61 gcell edges before repair)
   * - router violations, DRC (main deck), LVS
     - 0, 0, clean
     - 0, 0, clean
   * - coverage, lines / branches
     - 99.1% / 98.2%
     - 99.1% / 98.3%
   * - mutants, main / control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - throughput
     - 1.000 pixel per cycle
     - 1.000 with palette mode on

TNS is zero in every mode and corner of both revisions. Revision A's hold at the fast corner, +0.029 ns, is the
thinnest of any release: the register tree is now later (run 017), and the ECO repairs hold to a margin of
0.03 ns. Global routing left more overflow than in release 1.1 (1 track in A, 8 in B), and detailed routing
cleared it with no violation.

Hand-off arrivals
-----------------

The mean clock arrivals that the standalone SDC adds to the port budgets (``build/<run>/views/clock_latency.*``):

.. list-table::
   :header-rows: 1

   * - Clock
     - A, slow
     - A, fast
     - B, slow
     - B, fast
   * - ``core_clk``
     - 2.036
     - 0.889
     - 1.808
     - 0.792
   * - ``ring_clk``
     - 0.713
     - 0.299
     - 1.058
     - 0.472

Noted, not open
---------------

* Sign-off's ``rtl`` check on revision B rests one of 39,119 compare points (``u_builder.length_count[31]``) on
  20,000 random cycles instead of a proof. Release 1.1's run had the same note on another bit of the same
  register (``length_count[16]``, run 016). The check passes with the note; the project's own ``make equiv``
  covers revision A only.
* The kit's extra DRC rules and the density deck were not run, as in release 1.1.
