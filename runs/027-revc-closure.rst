Run 027: revision C routed, closed and signed off before the release
====================================================================

The third floorplan of run 026 taken through the clock tree, global and detailed routing, the timing ECO and
fill on commit ``9ba23bf`` (``make revc-layout`` on 8 threads, and again on 4 threads in a second checkout,
which gave the same final DEF), then ``make signoff-revc`` (scan flush, four-state reset, and ``signoff run
signoff/privas_scc_revc.toml -j 8``), the hand-off views and ``make check-model``. The layout flow took under
four minutes in all (route 44 s, ECO 39 s, tree 42 s on 4 threads). The scripted ECO stage on the routed
database started from setup +0.671 ns, hold +0.026 ns and shift hold +0.021 ns by the flow's extraction,
inserted 2 hold buffers and resized a few cells, and routed the changed nets again; the router ended with 0
markers. It warned that one SRAM input, ``u_tokens.buffer[2]`` ``A_MEN``, has a slew of 0.360 ns against the
repair's aim of 0.357 ns; sign-off's electrical check passed.

.. code-block:: text

   final layout        setup +0.685 ns slow / +2.250 fast; hold +0.103 slow / +0.032 fast (flow's extraction)
                       49,740 cells (49,025 with spares apart), 2,662 clock buffers, 0 router markers,
                       0 antenna faults
   clock report        core_clk slow: 11,734 registers, 1.603 to 1.796 ns, worst off the mean 0.107 ns
                       (bound 0.150); ring_clk 0.031; SRAM advance 0.791 ns slow, 0.363 ns fast: PASS
   scan flush          SCAN PASS: 8 chains, 12,140 flops, lengths 1676/1676/1676/1677/1676/1676/1677/406
   reset               RESET PASS: 10 control outputs known
   floorplan check     FLOORPLAN PASS (the region densities of run 026)
   pins                PINS PASS

Sign-off (``signoff run signoff/privas_scc_revc.toml -j 8``, 18 min): 29 checks passed, 4 not applicable
(``rebuilt``, ``frozen``, ``levels``, ``faults``), and ``record`` failed because ``runs/signoff.csv`` had no
row for the level yet, so the verdict was SIGNOFF FAIL; the release run records it (run 028).

.. code-block:: text

   setup func   slow +0.646  typ +1.624  fast +2.204 ns     shift  +6.270 / +6.795 / +7.077 ns
   hold  func   slow +0.091  typ +0.099  fast +0.027 ns     shift  +0.091 / +0.099 / +0.027 ns
   die          2,268.96 x 1,160.46 um, 2,633,037 um2 (goal at most 2,650,000)
   cells        39,629 synthesized; 49,740 placed in the final layout; final utilization 66.6%
   power        67.699 mW on revision B's workload (goal 70.13): SRAM 24.851, registers 23.761,
                clock 15.467, other 3.620 (scripts/power_breakdown.py)
   IR drop      0.21% (2.5 mV) static
   port skew    0.094 ns; clock skew 0.200 ns
   rtl          2 of 39,386 compare points rest on 20,000 random cycles (u_builder.length_count[31], [32])

Views: ``make views check-model RUN=privas_scc_revc``: abstract 2,268.96 x 1,160.46 um with 596 signal pins
(105 Metal2, 194 Metal3, 105 Metal4, 192 Metal5); MODEL PASS, largest difference -1.4 ps at ``pix_ready``
setup over 1,156 port checks.

Picture: ``doc/images/layout_revc.png`` (``make revc-picture``).
