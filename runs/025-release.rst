Run 025: release 1.4, six levels from a clean checkout
======================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran on a clean checkout of ``8576b17`` with an empty build
folder and an empty home, next to the locked limits. It rebuilt the four base levels from the RTL with their
spare islands, ran the project's own checks and their four recording sign-off runs side by side, then made the
two changed levels on the routed bases of the 133 MHz grade and signed them off side by side, then ``make
compare`` and the hand-off views of all six with ``make check-model``. It took 107 minutes, with two release runs
beside it from the end of the base levels' sign-off on. Every layout equals the one of runs 023 and 024 (final
DEF without its header, and the changed levels' too), so the figures of those runs hold for this build. The
release runs followed on the same build, at most four at a time.

.. code-block:: text

   SIGNOFF PASS privas_scc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS privas_scc_150: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS privas_scc_revb_150: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS privas_scc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS privas_scc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS privas_scc_revb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   COMPARE PASS (privas_scc_revb, privas_scc_150, privas_scc_revb_150, privas_scc_eco1, privas_scc_revb_eco1)
   MODEL PASS (slow / fast: A 8.9 / 2.5 ps, B 5.0 / 2.1 ps, A 150 3.6 / 1.3 ps, B 150 4.3 / 1.5 ps,
               A changed 8.9 / 2.5 ps, B changed 5.0 / 4.2 ps)
   --release, privas_scc: SIGNOFF PASS privas_scc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release, privas_scc_revb: SIGNOFF PASS privas_scc_revb: 31 passed; not applicable: rebuilt, levels, faults
   --release, privas_scc_150: SIGNOFF PASS privas_scc_150: 31 passed; not applicable: rebuilt, levels, faults
   --release, privas_scc_revb_150: SIGNOFF PASS privas_scc_revb_150: 31 passed; not applicable: rebuilt, levels, faults
   --release, privas_scc_eco1: SIGNOFF PASS privas_scc_eco1: 31 passed; not applicable: rebuilt, levels, faults
   --release, privas_scc_revb_eco1: SIGNOFF PASS privas_scc_revb_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks passed on all six layouts: floorplan and scan check (``FLOORPLAN PASS``, with the spare
islands' count, pitch and reach, and revision B's ceilings on its placed layouts at both grades), scan flush of
every chain (A: 8 chains, 11,096 flops; B: 12,136; the 715 spares left out, and the changed levels' four new
registers with them), the four-state reset run, the clock report at 2% of each grade's period, the carried grid and
final shapes of the three levels on revision A's floorplan (``CARRIED PASS``), the mask layers of both changed
levels (``MASKS PASS: 8 layers differ, all metal or via``), and equivalence of revision A's placed netlist with
the RTL (``make equiv``). ``goals`` passed in every run: release 1.2's power goals at 133 MHz on the bases and the
changed levels, and on the changed levels no cell added, removed, resized or moved and 30 (A) and 34 (B) nets
rerouted against the 60 allowed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 133 MHz
     - B, 133 MHz
     - A, 150 MHz
     - B, 150 MHz
     - A changed
     - B changed
   * - setup, func, slow / typical / fast (ns)
     - +0.934 / +1.815 / +2.311
     - +0.978 / +2.024 / +2.431
     - +0.527 / +1.408 / +1.708
     - +0.301 / +1.204 / +1.573
     - +0.935 / +1.813 / +2.313
     - +0.978 / +2.027 / +2.429
   * - hold, func (ns)
     - +0.211 / +0.103 / +0.034
     - +0.172 / +0.072 / +0.033
     - +0.067 / +0.065 / +0.032
     - +0.245 / +0.119 / +0.041
     - +0.210 / +0.103 / +0.037
     - +0.175 / +0.074 / +0.034
   * - setup, shift (ns)
     - +6.469 / +6.870 / +7.110
     - +6.451 / +6.889 / +7.120
     - +5.642 / +6.064 / +6.282
     - +5.672 / +6.057 / +6.276
     - +6.156 / +6.706 / +7.012
     - +6.308 / +6.789 / +7.060
   * - hold, shift (ns)
     - +0.194 / +0.100 / +0.032
     - +0.172 / +0.072 / +0.033
     - +0.067 / +0.065 / +0.032
     - +0.235 / +0.119 / +0.041
     - +0.194 / +0.099 / +0.035
     - +0.175 / +0.074 / +0.034
   * - cells synthesized / final, spares apart
     - 34,507 / 42,943
     - 38,723 / 48,881
     - 33,762 / 42,900
     - 38,721 / 48,382
     - 33,729 / 42,943
     - 39,629 / 48,881
   * - final cell area, spares apart (um2)
     - 1,026,424
     - 1,152,706
     - 1,038,038
     - 1,147,693
     - 1,026,424
     - 1,152,706
   * - power, SRAM / registers / clock / other (mW)
     - 24.958 / 21.768 / 14.465 / 3.196
     - 24.867 / 23.545 / 16.408 / 3.983
     - 28.151 / 24.388 / 17.964 / 3.676
     - 28.020 / 26.950 / 18.460 / 4.004
     - 24.958 / 21.780 / 14.472 / 3.197
     - 24.867 / 23.558 / 16.413 / 3.984
   * - power, total (mW)
     - 64.387
     - 68.803
     - 74.178
     - 77.434
     - 64.407
     - 68.821
   * - clock report, worst register off the mean, slow (bound)
     - 0.105 (0.150)
     - 0.117 (0.150)
     - 0.106 (0.133)
     - 0.122 (0.133)
     - 0.105 (0.150)
     - 0.117 (0.150)
   * - port skew (ns)
     - 0.081
     - 0.116
     - 0.080
     - 0.126
     - 0.084
     - 0.116
   * - static IR drop
     - 0.13%
     - 0.12%
     - 0.12%
     - 0.18%
     - 0.13%
     - 0.12%

Against release 1.3 (run 022), the spare islands cost the 133 MHz grade 0.13 ns of setup on revision A and 0.22 ns
on revision B at the slow corner, and the 150 MHz grade gained 0.17 ns (A) and lost 0.08 ns (B). Hold at the fast
corner moved by at most 15 ps, and revision A at 133 MHz now has 45 ps under the clock report's bound, against 10
ps in run 022. Power fell by 0.7 mW on revision A and rose by 0.6 mW on revision B at 133 MHz, with the clock
trees as the largest share of both; the spares draw leakage only. The change itself moved setup by at most
3 ps and hold by at most 3 ps at any corner, added 0.02 mW and left the clock report as it was. The worst shift-mode
setup fell by 0.31 ns (A) and 0.14 ns (B): it is now the bank bit's crossing into the copy, which the constraints
bound to 7.52 ns in both modes (spare_24_flop_0 to spare_24_flop_1 in A, +6.156 ns).

Not run: the kit's extra DRC rules and density deck on these layouts.
