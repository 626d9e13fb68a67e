Run 021: release 1.3 from a clean checkout, the release runs and the kit's extra DRC rules
==========================================================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``244853d``, with an empty build
folder and an empty home, next to the locked limits, rebuilt all four levels from the RTL, ran the project's own
checks on each, and started the four recording sign-off runs side by side. Revision A's two passed. Revision B's
two were killed by the kernel's out-of-memory killer, and so was each one's first run again, since the sign-off
runs shared the machine's 47 GB with the four runs of the extra DRC rules below, and each takes 5 to 10 GB at its
peak. They ran to the end on the same build with two sign-off runs at a time, after ``make compare`` and the hand-off views of all four levels
had run. Then ``signoff run signoff/LEVEL.toml --release`` ran on the same build for each level, each with its own
output folder.

The final layouts are those of run 020 line by line: every ``final.def`` is the same apart from its header, and
every ``final.gds`` is the same record by record apart from the date fields of its library and cell headers.
Synthesis of the sources of ``244853d`` gives the same netlist as those of run 020.

.. code-block:: text

   SIGNOFF PASS privas_scc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS privas_scc_150: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS privas_scc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS privas_scc_revb_150: 30 passed; not applicable: rebuilt, levels, faults, record
   COMPARE PASS (privas_scc_revb, privas_scc_150, privas_scc_revb_150 against privas_scc)
   MODEL PASS (slow / fast: A 2.4 / 1.5 ps, B 3.9 / 2.4 ps, A 150 4.2 / 2.4 ps, B 150 5.8 / 1.1 ps)
   --release, privas_scc: SIGNOFF PASS privas_scc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release, privas_scc_150: SIGNOFF PASS privas_scc_150: 31 passed; not applicable: rebuilt, levels, faults
   --release, privas_scc_revb: SIGNOFF PASS privas_scc_revb: 31 passed; not applicable: rebuilt, levels, faults
   --release, privas_scc_revb_150: SIGNOFF PASS privas_scc_revb_150: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks passed on all four layouts: floorplan and scan check (``FLOORPLAN PASS``, with revision
B's ceilings on both revision B levels), scan flush of every chain (A: 8 chains, 11,096 flops; B: 12,136), the
four-state reset run, the clock report at 2% of each grade's period, the carried grid and final shapes of the three
levels on revision A's floorplan (``CARRIED PASS``, 35,633 and 35,629 shapes), equivalence of revision A's placed
netlist with the RTL (``make equiv``), and the timing-model comparison. ``goals`` passed in every run, with release
1.2's power goals at 133 MHz. CI (``.ci/run`` on a clean clone of ``aadf830`` with an empty home, beside the release
runs) passed in 18 minutes, and again on ``7777b1f`` in 12 minutes. The commits after it change only documents
and run records.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 133 MHz
     - B, 133 MHz
     - A, 150 MHz
     - B, 150 MHz
   * - setup, func, slow / typical / fast (ns)
     - +1.359 / +2.132 / +2.493
     - +1.131 / +2.019 / +2.427
     - +0.335 / +1.304 / +1.639
     - +0.390 / +1.150 / +1.536
   * - hold, func (ns)
     - +0.222 / +0.144 / +0.063
     - +0.213 / +0.105 / +0.037
     - +0.165 / +0.116 / +0.039
     - +0.195 / +0.108 / +0.037
   * - setup, shift (ns)
     - +6.559 / +6.952 / +7.159
     - +6.351 / +6.806 / +7.071
     - +5.559 / +5.982 / +6.234
     - +5.525 / +6.004 / +6.253
   * - hold, shift (ns)
     - +0.222 / +0.144 / +0.056
     - +0.213 / +0.105 / +0.037
     - +0.165 / +0.116 / +0.039
     - +0.195 / +0.108 / +0.037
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
   * - cells synthesized / placed before the tree / final
     - 34,507 / 40,337 / 43,109
     - 38,723 / 45,484 / 48,528
     - 33,762 / 39,826 / 42,607
     - 38,721 / 45,403 / 48,599
   * - static IR drop
     - 0.10% (1.3 mV)
     - 0.09% (1.1 mV)
     - 0.14% (1.7 mV)
     - 0.13% (1.6 mV)

Power rows are ``make power-breakdown`` on the recording runs, by kind, in mW at the typical corner on each level's
workload. At 133 MHz revision A draws 64.84 mW against release 1.2's 65.23, and revision B 68.50 against 68.82, so
the grade's RTL costs no power there. At 150 MHz the clock, the registers and the SRAMs each rise about as the
frequency.

Workload power by unit at 150 MHz, mW (the largest units):

.. list-table::
   :header-rows: 1

   * - Unit
     - A, 150 MHz
     - B, 150 MHz
   * - ``u_window``
     - 23.190
     - 23.286
   * - ``u_tokens``
     - 11.466
     - 11.491
   * - ``u_ingest``
     - 8.992
     - 9.147
   * - ``u_emitter``
     - 7.921
     - 8.425
   * - ``u_cache``
     - 3.939
     - 3.924
   * - ``u_tokenizer``
     - 3.727
     - 5.278
   * - ``u_thru``
     - 3.279
     - 3.311
   * - ``shared``
     - 2.642
     - 2.765
   * - ``u_palette``
     - 
     - 2.017
   * - all
     - 72.748
     - 77.868

The kit's extra DRC rules
-------------------------

``make extra-rules`` ran ``signoff``'s ``drc`` check with ``decks.extra_rules`` on, from a copy of each level's
configuration, one level a core, side by side, on the final layouts of run 020, which are this run's.

The kit's extra deck (292 rules, flat, on one core) reported no marker on three levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Markers
     - Time of the extra deck (s)
   * - A, 133 MHz
     - 0
     - 12,000
   * - B, 133 MHz
     - not finished
     - stopped after 2 h 1 min of CPU
   * - A, 150 MHz
     - 0
     - 12,038
   * - B, 150 MHz
     - 0
     - 12,697

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 12000.02 seconds

Sign-off's ``drc`` check with the extra rules on (main deck, extra deck and wells) then passed on the three:

.. code-block:: text

   privas_scc:          PASS  drc          3 of 3 items passed, 15114 s
   privas_scc_150:      PASS  drc          3 of 3 items passed, 15161 s
   privas_scc_revb_150: PASS  drc          3 of 3 items passed, 16130 s
   privas_scc_revb:     ERROR drc          2 of 3 items passed, 12904 s
                        error run: klayout exited with -9: no output

The run on revision B at 133 MHz was stopped by the kernel's out-of-memory killer after 2 hours 1 minute of CPU,
while the release runs shared the machine; sign-off reported ``error run: klayout exited with -9`` for the extra
deck, and the main deck's items of that run passed. A run takes about 3.5 hours on one core, so it was not run
again for this release, and it stays open. There was no marker to fix in the layout scripts.

Not run: the kit's density deck, since the block carries no metal fill.
