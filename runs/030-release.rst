Run 030: release 1.6, the mended RTL on all seven levels
========================================================

The RTL change ``1d493fa`` mends three faults (``doc/release.rst``). This run shows the bench's new runs failing
before it and passing after it, lays all seven levels out again from it with the flow and settings of release
1.5, and signs them off.

Bench before and after
----------------------

``make bench-more-privas_scc`` with ``THREADS=8`` in a work tree of ``67ea739`` (release 1.5's RTL) holding the
held testbench, the new cases and the make target, and then with only ``publish_bank_held`` of ``1d493fa`` in that
RTL; ``make bench-more`` on ``49734ea``:

.. code-block:: text

   67ea739                    window_handover FAIL, window_timing FAIL, fetch_cut FAIL, publish_ring_reset PASS
   67ea739 + the assertion    window_handover FAIL, window_timing FAIL, fetch_cut FAIL, publish_ring_reset FAIL
   49734ea (A, B, A changed,  all four PASS; publish_test_mode a listed miss on each
   B changed, C)

   window_handover   ERROR cycle 3124: stream word 779 of session 0 (frame 2 tile 0): got 40002c0000000002,
                     expected 0000155d65a47413; decoded pixel 0 of frame 2 tile (0,0): got d3d262, sent ca750b
   window_timing     ERROR cycle 29520: stream word 2410 of session 0 (frame 8 tile 0): got 40002c0000000004,
                     expected 40002c0000000000
   fetch_cut         ERROR cycle 7314: frame-memory request 00000c90 for a frame without PREV_VALID or a
                     previous-frame engine; not the start of a tile the bench has written
   publish_ring_reset  (with the assertion) scc_ring.sv:472: assertion failed at 21,063.3 ns

The same cases on sign-off's compiled bench (Verilator 5.046) gave the same verdicts on both RTLs, the last at
20,703 ns, and with the assertion alone in release 1.5's RTL four of sign-off's twelve runs failed it as well
(``reset_core``, ``reset_ring``, ``ring``, ``test_mode``). ``window_timing`` in its first form (frames of 4x4
tiles with stalls only) passed on release 1.5's RTL with seeds 1 to 12, so frames of 3x3 and 2x2 tiles with
engines at (-16, 0) and others were added to it; five more variants with request stalls of 50% to 97% also passed
there and were not kept. ``publish_test_mode`` fails in the simulator's Verilator mode on both RTLs at its last
stream word (got 1389c4e271389c4f, expected 8000000000000000) and passes on sign-off's compiled bench with seeds 1
to 4; without its test-mode part (``publish_ring_reset``) it passes in both.

Steps
-----

.. code-block:: text

   23:41  make signoff THREADS=4 SIGNOFF_ARGS=--record on a clean clone of 1d493fa (build a new link to an
          empty folder under /var/cache, HOME an empty folder)
   23:43  the four base levels' layouts, synthesis to GDS, 124 to 170 s of stages each
   00:04  A 150: SIGNOFF PASS (30 passed); 00:04 A: SIGNOFF PASS (29); 00:07 B 150: SIGNOFF PASS (30);
          00:08 B: SIGNOFF PASS (30)
   00:10  the changed levels stopped in scripts/eco_nets.py: "publish_load: no net carries the function"
          (fixed in 393459a; the clone fast-forwarded, make -j3 signoff-eco1 signoff-revb-eco1 signoff-revc)
   00:12  A changed stopped in eco/cache_off.tcl on a slew miss of the base (fixed in f71ab08, the same)
   00:16  the changed levels' sign-off failed crossings on release 1.5's spare names (fixed in 3747bbf);
          their runs were stopped, and make -j2 signoff-eco1 signoff-revb-eco1 ran again on the same build
   00:43  C: SIGNOFF PASS (29)
   00:44  make compare: COMPARE PASS on the five levels on revision A's outline
   00:45  make -j2 views-LEVEL for the seven levels: MODEL PASS on all seven
   00:47  A changed: SIGNOFF PASS (30); 00:52 B changed: SIGNOFF PASS (30)
   00:50  signoff run signoff/LEVEL.toml --release at 00a3b22, four side by side (A, B, A 150, B 150),
          then the changed levels (from 01:13) and C (from 01:18)
   01:12  A and A 150 ended; 01:18 B; 01:21 B 150; 01:44 A changed; 01:46 B changed; 01:48 C

Every recording run wrote its figures to ``runs/signoff.csv`` (``record`` not applicable).

One more step ran outside the recipe: ``make place ... THREADS=2`` in the clone redid A's synthesis and stages
to detailed placement with two threads; ``make place THREADS=4`` redid them with four, after which ``make gds``,
``make revb-gds a150-gds b150-gds`` had nothing to do and A's final DEF was the one signed off (same sum).

Project checks
--------------

.. code-block:: text

   scan flush        A, A 150, A changed: 8 chains, 11,102 flops; B, B 150, B changed: 12,142; C: 12,146
   reset run         RESET PASS on all seven
   floorplan check   FLOORPLAN PASS on all seven (revision B's ceilings on B and B 150, revision C's on C)
   carried shapes    grid 35,633 and final 35,629 shapes equal on B, A 150 and B 150
   masks             A changed and B changed: 8 layers, Via1 to Metal5
   pins              revision C: PINS PASS
   clock report      PASS on all seven
   timing model      largest difference slow / fast: A 2.3 / 1.5 ps, B 3.9 / 3.1, A 150 3.6 / 2.4,
                     B 150 2.3 / 1.6, A changed 2.3 / 1.5, B changed 3.9 / 3.2, C 4.8 / 1.6

Figures
-------

Sign-off's recording runs (``report.json``); cells placed and final from the layouts' reports, spares apart (715).
Slack in ns slow / typical / fast; overflow before the detailed route, first route / after repair.

.. code-block:: text

   A 133     setup func +1.229/+2.067/+2.450 shift +6.260/+6.790/+7.075; hold +0.134/+0.092/+0.034 both modes
             cells 33,892 / 40,304 / 43,503; power 65.284 mW (SRAM 24.981, registers 21.675, clock 15.067,
             other 3.561); IR 0.11%; port skew 0.096; clock report 0.100; overflow 2 / 1; choice loop 37.2%
   B 133     setup +0.975/+2.012/+2.438 shift +6.470/+6.906/+7.132; hold +0.110/+0.062/+0.036
             cells 38,965 / 45,624 / 48,889; power 68.299 (24.858, 23.772, 15.940, 3.728); IR 0.11%;
             skew 0.115; clock 0.116; overflow 1 / 3; choice loop 38.5% (palette 32.6%)
   A 150     setup +0.337/+1.357/+1.670 shift +5.593/+6.018/+6.259; hold +0.193/+0.102/+0.046
             cells 33,942 / 39,834 / 42,772; power 74.976 (28.141, 24.582, 18.562, 3.692); IR 0.17%;
             skew 0.063; clock 0.085; overflow 0 / 0; choice loop 40.9%
   B 150     setup +0.481/+1.300/+1.635 shift +5.504/+5.967/+6.229; hold func +0.201/+0.110/+0.033,
             shift +0.201/+0.105/+0.031; cells 38,903 / 45,810 / 48,549; power 77.456 (28.013, 26.802,
             18.173, 4.467); IR 0.17%; skew 0.086; clock 0.098; overflow 284 / 240; choice loop 42.9% (37.4%)
   A changed setup +0.435/+2.066/+2.450 shift +6.159/+6.707/+7.011; hold +0.131/+0.090/+0.034
             resynthesized 33,952; power 65.302; clock 0.100; 0 cells added, removed, resized or moved,
             31 nets rerouted; spares farthest load 251 um
   B changed setup +0.974/+2.016/+2.437 shift +6.360/+6.816/+7.075; hold func +0.111/+0.063/+0.036
             resynthesized 38,829; power 68.316; clock 0.116; 0 cells changed, 33 nets rerouted; farthest
             loads 526 and 424 um
   C         setup +1.111/+1.949/+2.399 shift +6.327/+6.834/+7.098; hold func +0.131/+0.081/+0.038,
             shift +0.131/+0.081/+0.029; cells 38,829 / 45,488 / 48,684; power 67.418 (24.856, 23.654, 15.137,
             3.770); IR 0.17%; skew 0.093; clock 0.104; overflow 0 / 0; choice loop 56.8% (42.3%);
             bands 76.9% and 76.4% (ceiling 78%); utilization placed 63.5%

Function in every recording run: bench PASS (12 runs), mutants 27 of 30 and 19 of 20; lines and branches 99.6%
and 98.7% (A, the changed levels, C), 99.2% and 98.3% (B, B 150), 99.1% and 98.2% (A 150). The ``rtl`` check
rests 2 (B), 3 (B 150, B changed) and 1 (C) of about 39,400 compare points on 20,000 random cycles
(``u_builder.length_count``); A, A 150 and A changed prove every point.

Revision B at 150 MHz
---------------------

Its global placement differs from release 1.5's although the flow, its settings and the floorplan are the same:
median places of the units moved (engines x 671 to 1,822 um, rotator 718 to 1,803, builder 2,077 to 338,
tokenizer 1,667 to 383, ring node x 363 to 841 and y 219 to 272 um). Release 1.5's RTL laid out again here from
``67ea739`` gave 2 and 5 edges, as run 023 recorded, so the placement moved with the netlist, not with the machine.
Most of the 284 edges lie in the middle row's street between the cache and bank 6 (x 700 to 900 um, y 300 to 500
um), vertical on Metal2 and Metal4; the nets crossing there include the ring node's staged registers, its bank
and the core's copy, and the ingest's snapshot and previous-frame bases. The global router's tightest area is
(849.6, 388.8) to (878.4, 417.6) um at 115%, and 1.1% of the die lies above 100%. The placed densities are those
of release 1.5 within a point (window band 71.4%, entropy band 70.2%, placeable 66.5% against 67.5%). No change
was judged in this run; ``signoff/pending`` holds the item.

Release runs
------------

.. code-block:: text

   privas_scc             SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels, faults
   privas_scc_revb        SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
   privas_scc_150         SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
   privas_scc_revb_150    SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
   privas_scc_eco1        SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
   privas_scc_revb_eco1   SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
   privas_scc_revc        SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels, faults

Every figure of each release run equals its recording run's (``report.json``, all figures but run times).

Landing test
------------

``.ci/run`` on a clean clone of ``522b60e`` with an empty ``HOME``, while release runs and extra-rules runs
shared the machine: exit 0 in 1,153 s. ``make bench-more`` in it: the four runs passed on all five sources,
and ``publish_test_mode`` was reported as the listed miss.

Extra DRC rules
---------------

``make extra-rules-LEVEL`` (sign-off's ``drc`` check with the kit's extra rules, one core each) started on A and
A 150 at 01:13 and on B at 01:18. B's run was stopped at 01:33, when the machine had 5 GB left with three release
runs and the landing test on it, and started again at 01:50 with B 150, C and the two changed levels. At 02:21
the seven KLayout runs held about 43 GB and the machine had 2 GB left, so the two changed levels' runs were
stopped; the five others went on and ended between 02:53 and 03:28.

.. code-block:: text

   privas_scc             0 markers, 862 rules, 6,071 s   gds/wires and gds/cells passed
   privas_scc_150         0 markers, 862 rules, 6,002 s   the same
   privas_scc_revb        0 markers, 862 rules, 5,938 s   the same
   privas_scc_revb_150    0 markers, 862 rules, 5,937 s   the same
   privas_scc_revc        0 markers, 862 rules, 5,783 s   the same
   privas_scc_eco1        stopped, not run
   privas_scc_revb_eco1   stopped, not run

Sign-off's verdict of these runs is SIGNOFF PARTIAL, as for every ``--only`` run: only ``drc`` ran, the SRAMs are
black boxes to it, and density was not checked (the block carries no fill). The marker databases hold no item.
