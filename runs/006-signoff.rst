Run 006: whole sign-off of the frozen revision A
================================================

``make gds clocks`` at commit ``334e8bb`` (port buffers kept, ECO hold margin 0.1 ns with design rules repaired
after it), then ``signoff run signoff/privas_scc.toml -j 12`` (19 minutes), which failed only its ``record`` check since
``runs/signoff.csv`` did not exist yet. The same run with ``--record`` wrote that file and ended SIGNOFF OPEN, with
the mutants as the one open item. The project's own checks ran on the same layout.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 27 pin shapes on TopMetal1; VSS over its 27 pin shapes on TopMetal1
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - +0.473 / +1.687 / +2.218
     - +0.344 / +0.204 / +0.112
   * - shift
     - +6.539 / +6.943 / +7.152
     - +0.344 / +0.204 / +0.112

TNS is zero in every mode and corner, since no endpoint misses. Other figures: 48,205 placed cells without fill
(41,496 before the clock tree), cell area 1,047,809 um2, die 2,371.2 x 1,186.9 um, clock latency 1.716 ns and skew
0.219 ns at the slow corner, clock slew 65 ps, port skew 0.103 ns, 4.07 m of signal wire on Metal2 to Metal5,
73.8 mW on the workload at the typical corner, IR drop 0.18% (2.1 mV), no DRC marker in the kit's main deck, LVS
clean. Global routing had no overflow, with Metal3 and Metal5 48% used across the window band on average.

Own checks on this layout: ``make scan-flush`` (SCAN PASS, chains of 1,508, 1,508, 1,508, 1,509, 1,508, 1,508, 1,509
and 404 flops), ``make reset-x`` (RESET PASS, 10 control outputs known), ``make check-floorplan`` (FLOORPLAN PASS)
and ``make clocks`` (PASS, SRAM branch 0.821 ns ahead at the slow corner, register spread 204 ps).

``make signoff THREADS=12`` on a clean checkout of commit ``0880ff1``, with an empty build folder and an empty home,
rebuilt the level from the RTL in 28.5 minutes. It gave the same placed DEF and the same final figures, and ended:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF OPEN privas_scc (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

What stays open: the mutants (``signoff/pending``). Not run: the kit's extra DRC rules and its density deck.
The supply is fed at the block's TopMetal1 pins, so the IR figure leaves out the chip top's share.
