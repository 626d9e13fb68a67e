Run 028: release 1.5, seven levels from a clean checkout
========================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean clone of ``9c660f6`` (build folder a new link to an
empty folder under ``/var/cache``, ``HOME`` an empty folder), started at 04:28. Two extra-rules runs of release
1.4's changed layouts (one core each, from 03:46) and, until 04:47, the landing test on another clean clone shared
the machine.

Steps
-----

.. code-block:: text

   04:28  make signoff: revision A's grid stage and the patched sources of B, A changed, B changed and C
   04:30  the four base levels side by side (make -j4): layouts, equivalence (A), scan flush, reset run,
          carried grid and final shapes (B, A 150, B 150), floorplan check, clock report, then sign-off
   05:03  the kernel killed the sign-off of B at 150 MHz for memory (four sign-off runs and two extra-rules
          runs, 47 GB); make signoff waited for the other three and stopped at 05:21
          A 133 (05:13), A 150 (05:18) and B 133 (05:21): SIGNOFF PASS
   05:13  make signoff-b150 by hand on the same build: SIGNOFF PASS at 05:51
   05:19  make signoff-eco1: its floorplan check failed (no floorplan.def beside the changed level's final
          DEF for the street blockages); fixed in da97232, the clone fast-forwarded to it (the commits change
          the floorplan check, the changed levels' make file and documents, none an input of a layout stage)
   05:30  make signoff-eco1 and make signoff-revb-eco1: SIGNOFF PASS (06:00, 06:09)
   05:30  make revc-layout, then make signoff-revc at 05:52: SIGNOFF PASS at 06:25
   06:09  make compare: COMPARE PASS for the five levels on revision A's outline
   06:26  make -j2 views-LEVEL for the seven levels, each with make check-model: MODEL PASS on all seven
   06:01  signoff run signoff/LEVEL.toml --release for each level, two to four side by side (to 07:40)

Every recording run ended SIGNOFF PASS with ``record`` not applicable. ``runs/signoff.csv`` holds the six released
levels' rows as run 025 recorded them, value for value, and sixteen new rows for revision C.

Layouts against release 1.4
---------------------------

The final DEFs of ``privas_scc``, ``privas_scc_revb``, ``privas_scc_150``, ``privas_scc_revb_150``,
``privas_scc_eco1`` and ``privas_scc_revb_eco1`` are those of run 025 line for line (comment lines and dates
aside), and revision C's is run 027's. So the extra-rules runs on run 025's changed layouts stand for release
1.5's.

Project checks
--------------

.. code-block:: text

   scan flush        A, A 150, A changed: 8 chains, 11,096 flops; B, B 150, B changed: 12,136; C: 12,140
   reset run         RESET PASS on all seven
   floorplan check   FLOORPLAN PASS on all seven (revision B's ceilings on B and B 150, revision C's on C)
   carried shapes    grid 35,633 and final 35,629 shapes equal on B, A 150 and B 150
   masks             A changed and B changed: 8 layers, Via1 to Metal5
   pins              revision C: PINS PASS
   clock report      PASS on all seven; C's worst register 0.107 ns off the mean (bound 0.150)
   timing model      largest difference slow / fast: A 8.9 / 2.5 ps, B 5.0 / 2.1, A 150 3.6 / 1.3,
                     B 150 4.3 / 1.5, A changed 8.9 / 2.5, B changed 5.0 / 4.2, C 3.0 / 1.4

Release runs
------------

.. code-block:: text

   privas_scc             SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels, faults (ended 06:33)
   privas_scc_revb        SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults (ended 06:45)
   privas_scc_150         SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults (ended 07:02)
   privas_scc_revb_150    SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults (ended 07:19)
   privas_scc_eco1        SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults (ended 07:37)
   privas_scc_revb_eco1   SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults (ended 07:40)
   privas_scc_revc        SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels, faults (ended 07:08)

The figures of the six released levels' release runs are run 025's, each figure the same (slack per mode and
corner, power, cells, IR drop, port skew, coverage and mutants). Revision C's are in ``doc/release.rst``.

Extra DRC rules
---------------

``make extra-rules-LEVEL`` (sign-off's ``drc`` check with the kit's extra rules, 862 KLayout rules, one core):

.. code-block:: text

   privas_scc_eco1        0 markers, 862 rules, 10,226 s   on run 025's layout (the same as run 028's)
   privas_scc_revb_eco1   0 markers, 862 rules, 11,007 s   on run 025's layout (the same as run 028's)
   privas_scc_revc        not finished: started at 06:58 on run 028's layout, one core, and stopped with the
                          machine in its last decks; run 029 ran it on the layout built again: 0 markers
