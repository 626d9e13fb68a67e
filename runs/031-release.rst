Run 031: release 1.7, the mended window fetch on all seven levels
==================================================================

The RTL change ``026576d`` mends one fault of the window's fetch (``doc/release.rst``). This run shows the bench's
two new runs failing before it and passing after it, lays all seven levels out again from it with the flow of
release 1.6 and two fixes of the ECO stage that the new layouts called for, and signs them off.

The fault
---------

In release 1.6 (and 1.5), a request that the window offered while the frame-memory guard held the port's waiting
request stayed offered when the next frame's request stopped the fetch, and across the next frame's start. The
window counts a request for its slot group only when the guard takes it, so the new frame's first column found
nothing owed, cleared its slots' counts and turned valid, and its sequencer, finding the old request still
offered, counted it as its own band row when the guard took it. That row of the new column was never requested:
the engines waited for it for ever, or read the stopped frame's tile that the old request's beats wrote into the
same slot (a match against the frame two back, and a RAW tile where a CODED one was due). At the port, a second
request of the stopped frame could follow the one that was waiting.

Bench before and after
----------------------

``make bench-more`` with ``THREADS=8``, in the work tree of ``82bdb0f`` with ``rtl/scc_window.sv`` of ``0df315c``
(release 1.6's window) and then as committed:

.. code-block:: text

   run                  0df315c's window, on A, B, A changed, B changed, C        026576d
   fetch_stop           FAIL: request 0100990 (tile 5 of the stopped frame) new   PASS on all five, a request
                        at the port in the next frame; then the pixel port took   waiting at 3 to 5 stops
                        no pixel for 60,000 cycles (cycle 66,513 on A and B,
                        112,125 on the other three)
   fetch_stop_commit    FAIL: frame 5 (A, B) or 13 (the other three) tile 0:      PASS on all five, a request
                        got 0000071fb05cc284, expected the tile header            waiting at 11 to 15 stops
                        4000200000000000 (a RAW tile for a CODED one)
   window_handover, window_timing, fetch_cut, publish_ring_reset                  PASS on all five
   publish_test_mode    listed miss (its last word, held by the sink in test      the same
                        mode)

With the new assertion ``no_request_at_frame_start`` added to the window of ``0df315c`` alone, the first form of
``fetch_stop`` failed at 65,352,560 ps on A, at a frame's start. That form (12 frames, then 24, with stalls of up
to 2,000 cycles at tile starts and at every frame start) failed on A's old window but left no request waiting at
any stop on B, so the case was made 40 frames long with stalls of up to 4,000 cycles at tile starts only; forms
with request stalls of 95% and 98% per cycle instead left no request waiting at a stop on A or B and were not
kept.

The request monitor (``tb/scc_tb_fetch_monitor.sv``) was seen to fail on two bad inputs: on the old window (the
request above) and, in a trial copy of the monitor that took ``frame_stop`` two edges late, on ``fetch_cut``
("no fetch stop by the edge after the one that took a pixel with pix_sof", edges 7308 and 14379).

``test=stalls``, one of sign-off's twelve runs, fails when compiled by ``make bench-more``'s command (the
simulator's Verilator mode) at cycle 922 with "cs_data/first/last changed while waiting for ready", on the window
of ``0df315c`` and on ``026576d`` alike, and passes in every sign-off run here. It is not among the further runs;
the cause is not known and is likely the same as that of the listed miss ``publish_test_mode``.

Steps
-----

.. code-block:: text

   04:43  make signoff THREADS=4 SIGNOFF_ARGS=--record on a clean clone of 026576d (build a new link to an
          empty folder under /var/cache, HOME an empty folder)
   05:09  A 150, B and B 150: SIGNOFF PASS; A: SIGNOFF FAIL, electrical (below)
   05:11  990411e (ECO: slew and load with scan_en's hold lifted); the clone fast-forwarded and make signoff ran
          again on the same build: the four base levels from their ECO stage on
   05:38  A, B, A 150, B 150: SIGNOFF PASS
   05:44  A changed and B changed: crossings failed on release 1.6's spare names; C: clock report FAIL (below);
          the runs were stopped
   05:53  931742e (ECO: clock-gate moves; the changed levels' crossings); the clone fast-forwarded, make -j3
          signoff-eco1 signoff-revb-eco1 signoff-revc on the same build (the base levels' ECO stages ran again
          and wrote the same databases, so nothing after them ran again)
   06:19  A changed, B changed and C: SIGNOFF PASS
   06:20  make compare: COMPARE PASS on the five levels on revision A's outline; make -j4 views-LEVEL for the
          seven levels: MODEL PASS on all seven
   06:22  the floorplan checks, make place revb-place a150-place b150-place revc-place (reports only) and A's
          choice loop (eco/choice_loop.tcl on A's placed database)
   06:28  signoff run signoff/LEVEL.toml --release at ace56c0, four side by side, then three; make picture
          revc-picture beside them

Every recording run wrote its figures to ``runs/signoff.csv`` (``record`` not applicable).

Revision A's slew
-----------------

The first sign-off of A failed ``electrical`` at the slow corner in both modes: nine pins of one scan-enable net,
``net13429`` (``rebuffer13429``, ``sg13g2_buf_1``, eight loads: ``clockgate$_61/SCE`` and seven flops of the
emitter), up to 2.587 ns against 2.507 ns. The ECO stage had seen none of it: with ``scan_en`` held at 0 by the
functional constraints, the timer gives the net no transition, and the worst slew read 44% under its limit. With
the hold lifted the same session read 2.9% over at nine pins and the load 34% over at two. ``990411e`` measures
both with the hold lifted and repairs to 5% under the limits when a pin is closer. On A: 3 cells resized, 0 router
markers, worst slew 44.1% and load 22.2% under their limits, and ``signoff run ... --only electrical`` 19 of 19.
The repair then ran on all four base levels, each with a load over its limit once the hold was lifted (B: 1 cell
resized; A 150: 3; B 150: 41 and 1 buffer, beside its setup and hold repair from -0.012 ns setup on the ECO's
extracted wires to +0.317 ns).

Revision C's clock report
-------------------------

C's first layout failed the clock report: registers of ``u_window.bank[5].u_sram.capture`` behind
``clockgate$_667`` on ``clknet_leaf_93_core_clk`` ended 0.276 ns after the mean at the slow corner (bound 0.150).
Before the ECO the latest register lay 0.147 ns after it, behind ``clockgate$_48`` on the same leaf. The ECO,
finding _48 over its 0.12 ns limit, moved it onto ``clknet_6_5__f_core_clk``, whose driver is an
``sg13g2_buf_4``; the load slowed that net and the leaf's own ``sg13g2_buf_16`` below it. ``931742e`` moves a gate
only onto a net whose driver is at least as strong. C then: _48 left in place, ``clockgate$_287`` moved, 11 early
gates delayed, clock report PASS with the worst register 0.146 ns off the mean, setup +0.772 ns, hold +0.046 ns,
0 router markers. The base levels' ECOs found no late or early gate.

The changed levels
------------------

The metal-only change took other spares on the new bases (``build/*/layout/reports/eco_change.txt``): A's bank bit
``spare_04_flop_1``, copy bit ``spare_02_flop_1``; B's ``spare_15_flop_1`` and ``spare_05_flop_0``. Their
configurations name them since ``931742e``. 30 nets were rerouted in each, and no cell was added, removed, resized
or moved. The copy bit's spare lies 526 um from its farthest load in both, and A's bank bit 514 um; every other
load is within 239 um (A) and 194 um (B).

Revision C's overflow
---------------------

C's global route left 268 gcell edges over the adjusted capacity at the first route and 251 after repair, against
at most 7; none is over the full capacity and each has free tracks. All are vertical, in the cache row's streets
(x 734 to 900 um: 163 edges; x 1,400 to 1,600 um: 69) and its east edge column (10), y 403 to 533 um; the busiest
street cuts are 505 of 624 tracks (80.9%, cache row street 2) and 410 of 624 (65.7%, upper row street 2), against
370 and 334 in run 030. The global placement moved with the new netlist (median places, run 030 to run 031): the
engines from x 635 to 1,715 um and the rotator from 733 to 1,722 um, the tokenizer from 1,677 to 235 um and the
builder from (1,933, 716) to (500, 306) um, the ingest from (1,056, 367) to (801, 743) um, with the emitter
staying at x 1,748 um. The nets over the busiest edges include the ingest's frame size and snapshot, the window's
fetch and slot registers, the cache's read data and the tokenizer's token fields. The placer's log shows that its
routability passes already run (routing estimates, new target densities); asking for routability-driven
placement in revision C's settings (a trial, not kept) gave the same placement and the same 268 and 251 edges. No
change of the floorplan was judged in this run. The detailed route ends with 0 markers, and sign-off passes.
``signoff/pending`` lists it.

Revision B at 150 MHz has the same arrangement of the units as in run 030 and 93 and 65 edges (284 and 240 in run
030), most now in the middle rows' west edge column beside the cache; ``signoff/pending`` gives the new figures.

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
   timing model      largest difference slow / fast: A 7.5 / 1.9 ps, B 8.4 / 2.2, A 150 2.6 / 2.5,
                     B 150 3.9 / 1.7, A changed 7.5 / 1.9, B changed 8.5 / 2.3, C 3.1 / 3.1

Figures
-------

Sign-off's recording runs (``report.json``); cells placed and final from the layouts' reports, spares apart (715).
Slack in ns slow / typical / fast; overflow before the detailed route, first route / after repair.

.. code-block:: text

   A 133     setup func +0.911/+1.837/+2.269 shift +6.338/+6.838/+7.099; hold func +0.142/+0.077/+0.037,
             shift +0.142/+0.077/+0.032; cells 34,024 / 40,184 / 42,944; power 65.291 mW (SRAM 24.977,
             registers 21.675, clock 15.036, other 3.604); IR 0.13%; port skew 0.092; clock report 0.107;
             overflow 0 / 0; choice loop 38.4%
   B 133     setup +0.968/+1.845/+2.335 shift +6.451/+6.861/+7.106; hold func +0.226/+0.117/+0.049,
             shift +0.226/+0.117/+0.031; cells 38,842 / 45,673 / 48,538; power 68.283 (24.856, 23.724, 15.753,
             3.950); IR 0.10%; skew 0.076; clock 0.091; overflow 8 / 8; choice loop 42.6% (palette 42.4%)
   A 150     setup +0.396/+1.337/+1.679 shift +5.677/+6.082/+6.292; hold func +0.159/+0.119/+0.054,
             shift +0.159/+0.114/+0.038; cells 34,068 / 40,337 / 42,845; power 73.747 (28.166, 24.327, 17.543,
             3.711); IR 0.16%; skew 0.076; clock 0.110; overflow 0 / 0; choice loop 37.7%
   B 150     setup +0.374/+1.332/+1.671 shift +5.395/+5.922/+6.204; hold func +0.095/+0.057/+0.031,
             shift +0.096/+0.057/+0.031; cells 38,888 / 45,536 / 48,737; power 76.559 (28.011, 26.801,
             17.528, 4.221); IR 0.10%; skew 0.107; clock 0.103; overflow 93 / 65; choice loop 45.1% (39.5%)
   A changed setup +0.911/+1.838/+2.271 shift +6.041/+6.652/+6.974; hold +0.142/+0.077/+0.037, shift
             +0.034; resynthesized 34,128; power 65.308; clock 0.108; 0 cells changed, 30 nets rerouted
   B changed setup +0.967/+1.842/+2.335 shift +6.409/+6.842/+7.091; hold +0.227/+0.117/+0.049, shift
             +0.032; resynthesized 39,006; power 68.301; clock 0.091; 0 cells changed, 30 nets rerouted
   C         setup +0.769/+2.030/+2.430 shift +6.203/+6.755/+7.057; hold +0.229/+0.118/+0.042 both modes;
             cells 39,006 / 45,650 / 48,778; power 67.878 (24.856, 23.662, 15.613, 3.747); IR 0.12%;
             skew 0.104; clock 0.146 (SRAM advance 0.895); overflow 268 / 251; choice loop 45.9% (43.9%);
             bands 76.0% and 77.2% (ceiling 78%); utilization placed 63.7%, synthesized 60.3%; busiest
             west-east cuts: window band 939 of 1,738 tracks (54.0%), entropy band 723 of 1,288 (56.1%)

Function in every recording run: bench PASS (12 runs), mutants 26 of 30 (A, A 150, A changed) or 27 of 30 (B,
B 150, B changed, C) and 19 of 20; lines and branches 99.6% and 98.7% (A, the changed levels, C), 99.2% and
98.3% (B, B 150), 99.1% and 98.2% (A 150). Revision A's new survivor is mutant 32, which the draw now takes from
the window's fetch again: the request dropped when the guard does not take it at once, run 007's timing-only
survivor (the same requests reach the port in the same order, later; the specification leaves request timing
free).

Release runs
------------

.. code-block:: text

   06:51  privas_scc             SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels, faults
   06:51  privas_scc_150         SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
   06:54  privas_scc_revb        SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
   06:54  privas_scc_revb_150    SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
   07:13  privas_scc_eco1        SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
   07:15  privas_scc_revb_eco1   SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
   07:16  privas_scc_revc        SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels, faults

Every figure of each release run equals its recording run's (``report.json``, all figures but run times). The
``rtl`` check rests 2 of about 39,400 compare points on 20,000 random cycles on B, B 150, B changed and C
(``u_builder.length_count``); A, A 150 and A changed prove every point.

The kit's extra DRC rules (``make extra-rules-LEVEL``, 862 rules, one core each), six side by side from 07:30 at
``ace56c0``: 0 markers on A (5,574 s), A 150 (5,556 s), B (5,945 s), B 150 (5,957 s), A changed (5,576 s) and C
(5,794 s). B changed's was left out so that the runs stayed within the machine's memory (41 GB of 47 GB in use at
the peak). Not run: the density deck (the block carries no fill).

Pictures: ``doc/images/layout.png`` and ``doc/images/layout_revc.png`` (``make picture``, ``make revc-picture``),
``runs/images/density.png`` and ``runs/images/density_revc.png``, revision A's and revision C's placed density in
20 um bins.

Landing test
------------

``.ci/run`` on a clean clone of ``b07e898`` with ``../shared`` beside it and an empty home: exit 0 in 566 s
(``make bench-more``: 30 BENCH-MORE PASS and the 5 listed misses of ``test=publish_test_mode``).
