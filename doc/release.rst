==========================
Privas-SCC release 1.7
==========================

Release 1.7 mends one fault of the window's fetch in the RTL and lays all seven levels of release 1.6 out again
from the mended RTL. It hands the same seven levels to chip integration: ``privas_scc`` and ``privas_scc_revb`` at
133 MHz, ``privas_scc_150`` and ``privas_scc_revb_150`` at 150 MHz, the changed ``privas_scc_eco1`` and
``privas_scc_revb_eco1``, and revision C, ``privas_scc_revc``. Outlines, pins, SRAM places and grids are those of
release 1.6; every layout is new.

Release commit
==============

The release commit is the one that lands this file with the full record of run 031 (``runs/031-release.rst``).
Run 031 started ``make signoff`` on a clean checkout of ``026576d``, the RTL change. The new layouts needed two
fixes of the ECO stage (``990411e``, ``931742e``) and the changed levels' configurations the names of the spares
that the metal-only change took; the checkout was fast-forwarded to each, and the recipe's steps ran again on the
same build from the stage that changed. The commits between change the bench's further runs, the layout's ECO
stage, the changed levels' configurations, ``signoff/pending`` and documents. The release runs ran at
``ace56c0``; the commits after it record the figures and change documents only. Release 1.6 is commit
``d9b0767``, release 1.5 ``67ea739``, release 1.4 ``3642f71`` (sources ``8576b17``), release 1.3 ``bb110f4``,
release 1.2 ``003ba8d``, release 1.1 ``c1410f0`` and release 1.0 ``6815144``.

What changed from 1.6
=====================

* RTL, one change (``026576d``): in ``scc_window.sv`` the next frame's request, which stops the fetch, also
  withdraws a request that the frame-memory guard does not take at that edge. So every request still owed for the
  stopped frame is counted before the next frame starts, its column's refill waits for the owed rows of its slots,
  and the next frame's sequencer starts with no request offered. A new assertion, ``no_request_at_frame_start``,
  holds the last. The fault that this mends, and the runs that show it, are in ``runs/031-release.rst``.
* Specification: ``doc/interface.rst``, Frame memory, states at the port which requests of a stopped frame can
  still be presented (at most one: the one waiting for ``fm_req_ready`` at the stop edge or one first presented at
  that edge), that it stays offered until taken, and that the next frame's first request follows it; the stop
  edge comes no later than the edge after the one that takes the next frame's pixel with ``pix_sof``.
  ``doc/plan.rst`` gives the window's rule and the bench's further runs.
* Testbench: ``make bench-more`` adds ``test=fetch_stop`` and ``test=fetch_stop_commit`` and a monitor of the
  frame-memory requests around each fetch stop (``tb/scc_tb_fetch_monitor.sv``). The held ``CACHE_OFF``
  testbench patches of both revisions are taken as made again against the held testbench, and apply without
  fuzz; the changed designs' testbench and model are the same as before.
* Layout, ECO stage (``flow/eco.tcl``): slew and load are measured with ``scan_en``'s hold lifted, since the
  timer gives a net under case analysis no transition, and repaired to 5% under their limits when a pin is
  closer (revision A's scan-enable tree ended 0.079 ns over the slow corner's slew limit at nine pins). A late
  clock gate moves up the tree only onto a net whose driver is at least as strong as the one it leaves (revision
  C's moved gate slowed its old leaf to 0.276 ns after the mean).
* The changed levels' configurations name the spares that the change took on the new bases.
* ``signoff/pending``: revision B at 150 MHz's row gives run 031's figures; revision C's overflow before the
  detailed route is a new row (below).

Verdicts
========

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean checkout with an empty build folder and an empty home,
finished by its own recipe's steps after the fixes above (run 031). Then ``signoff run signoff/LEVEL.toml
--release`` ran for each level on that build, four side by side and then three.

.. list-table::
   :header-rows: 1

   * - Level
     - with ``--record``
     - ``--release``
     - comparison
     - timing model, slow / fast
   * - ``privas_scc``
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed)
     - reference
     - MODEL PASS, 7.5 / 1.9 ps
   * - ``privas_scc_revb``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 8.4 / 2.2 ps
   * - ``privas_scc_150``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 2.6 / 2.5 ps
   * - ``privas_scc_revb_150``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 3.9 / 1.7 ps
   * - ``privas_scc_eco1``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 7.5 / 1.9 ps
   * - ``privas_scc_revb_eco1``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 8.5 / 2.3 ps
   * - ``privas_scc_revc``
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed)
     - its own outline, not compared
     - MODEL PASS, 3.1 / 3.1 ps

Every figure of each release run equals its recording run's (``report.json``, all figures but run times).

The project's checks passed on all seven: scan flush through every chain, the four-state reset run, the floorplan
and scan check, the clock report at 2% of the period, the carried grid and final shapes of the three levels on
revision A's floorplan, revision C's pin check, and the changed levels' mask layers (8 layers, Via1 to Metal5).
``runs/signoff.csv`` holds run 031's recorded figures of all seven levels. The README's tables give each level's
figures.

The function
============

``make bench-more`` on the window of release 1.6 and on ``026576d``:

.. code-block:: text

   run                  release 1.6's window (0df315c), all five sources          026576d, all five sources
   fetch_stop           FAIL: a request of the stopped frame new at the port      PASS
                        in the next frame (monitor), then no pixel taken for
                        60,000 cycles
   fetch_stop_commit    FAIL: a RAW tile 0 where a CODED one was expected          PASS
   the four runs of 1.6 PASS                                                       PASS
   publish_test_mode    listed miss                                                listed miss, the same word

Extra DRC rules
===============

``make extra-rules-LEVEL`` (the kit's extra rules, sign-off's ``drc`` check only, one core) on run 031's layouts,
six side by side:

.. code-block:: text

   privas_scc             0 markers, 862 rules, 5,574 s
   privas_scc_150         0 markers, 862 rules, 5,556 s
   privas_scc_revb        0 markers, 862 rules, 5,945 s
   privas_scc_revb_150    0 markers, 862 rules, 5,957 s
   privas_scc_eco1        0 markers, 862 rules, 5,576 s
   privas_scc_revc        0 markers, 862 rules, 5,794 s
   privas_scc_revb_eco1   not run: left out so that the six runs stayed within the machine's memory (41 GB of
                          47 GB in use at the peak)

Hand-off views
==============

``make views`` with ``RUN=`` each of the seven levels (all run in run 031) writes each level's views to
``build/<level>/views/``, as in release 1.6.

Open items
==========

* Revision C at global route: 268 gcell edges over the adjusted capacity at the first route and 251 after repair,
  against at most 7, none over the full capacity, each with free tracks, in the cache row's streets. The new
  netlist moved the global placement: the engines and the rotator went to the east half, the tokenizer and the
  builder to the west. The detailed route ended with no marker and sign-off passed. No floorplan change was judged
  in this run; ``signoff/pending`` holds it.
* Revision B at 150 MHz: 93 and 65 edges (284 and 240 in release 1.6), most in the middle rows' west edge column
  beside the cache. ``signoff/pending`` holds it.
* Revision B at 133 MHz went into the detailed route with 8 gcell edges over the adjusted capacity at the first
  route and after repair (1 and 3 in release 1.6); no target applies to it.
* The changed designs' spares lie up to 526 um from their farthest loads in both (514 um for A's bank bit),
  against 150 um in the plan; the four new registers of each are not scanned.
* Revision C's bands hold 76.0% and 77.2% against the ceiling of 78%, its choice loop 45.9% of the period (at
  most 70%), and its clock report's worst register lies 0.146 ns off the mean against 0.150 ns.
* Revision A's mutants: 26 of 30, the target, with run 007's timing-only survivor in the window's fetch drawn
  again.
* ``test=publish_test_mode`` stays a listed miss; ``test=stalls`` of sign-off's list fails in the same way when
  compiled by ``make bench-more``'s command and passes in sign-off (``runs/031-release.rst``).
* Carried from release 1.6: the locked bench's limits on cut frames and ``COMMIT``, CR-03, CR-06 and the ``rtl``
  check's random-simulation points (2 of about 39,400 compare points on B, B 150, B changed and C, in
  ``u_builder.length_count``; A, A 150 and A changed prove every point); revision B's base list without
  ``test=cut_frame`` and revision C's without ``test=workload``; ``publish_bank_held`` cannot see a ring reset's
  toggle edge that a flip in the same ring period cancels.
* Not run: the kit's density deck (the block carries no fill), and the kit's extra DRC rules on B changed's layout
  (above).

Release 1.6
===========

Release 1.6 mends three faults of the RTL, lays all seven levels of release 1.5 out again from the mended RTL, and
corrects the specification where it was false of the design or left a case open. It hands the same seven levels
to chip integration: ``privas_scc`` and ``privas_scc_revb`` at 133 MHz, ``privas_scc_150`` and
``privas_scc_revb_150`` at 150 MHz, the changed ``privas_scc_eco1`` and ``privas_scc_revb_eco1``, and revision C,
``privas_scc_revc``. Outlines, pins, SRAM places and grids are those of release 1.5; every layout is new.

Release commit
--------------

The release commit is the one that lands this file with the full record of run 030 (``runs/030-release.rst``).
Run 030 started ``make signoff`` on a clean checkout of ``1d493fa``, the RTL change. Its four base levels were laid
out and signed off there. Its changed levels stopped twice in the metal-only change and once in sign-off, and the
checkout was fast-forwarded to each fix (``393459a``, ``f71ab08``, ``3747bbf``); the changed levels and revision C
then ran their steps of the recipe on the same build. The commits between change the metal-only change's
scripts, the changed levels' configurations, the bench's further runs, ``signoff/pending`` and documents, none an
input of a base level's layout stage. The release runs ran at ``00a3b22``; the commits after it record the
figures and change documents only. Release 1.5 is commit ``67ea739``, release 1.4 ``3642f71`` (sources
``8576b17``), release 1.3 ``bb110f4``, release 1.2 ``003ba8d``, release 1.1 ``c1410f0`` and release 1.0
``6815144``.

What changed from 1.5
---------------------

* RTL, one change (``1d493fa``):

  * ``scc_window.sv``: a valid bit per group of three window slots. A frame start hands every group on, and the
    start of tile k hands on the group of column k - 2 to column k + 2; a group turns valid at its column's
    ``item_go`` unless it has been handed beyond that column by then. An engine is ready, and
    ``read_of_written_row`` holds, only on rows of a valid group. Before, a group's rows counted until its next
    column's ``item_go``, so the first rows of a frame or of a tile row could be read from the tile that the slot
    held before (a match against the frame two back; a stream that depended on memory timing).
  * ``scc_ingest.sv`` and ``scc_window.sv``: every frame request (the next frame's pixel with ``pix_sof`` taken,
    or seen at the port with no frame open) stops the window's fetch at once; a request already offered stays
    offered until taken, and the frame's remaining columns are not requested. Before, the fetch went on until the
    next frame's set-up and built addresses from that frame's base and size.
  * ``scc_ring.sv``: a two-bit ``publish_settle`` blocks the publication bank's load while the ring logic is in
    reset and at the first two ``ring_clk`` edges after it, and the defaults load at the third (edge 6 after
    ``ring_rst_n`` rises, edge 3 in test mode; edge 4 and edge 1 before). ``publish_bank_held`` covers every
    toggle edge, a ring reset's included. Before, the bank took the staged registers at every edge of a ring
    reset, right after the toggle edge that the reset makes.

* Testbench: the held copies of ``tb/privas_scc_tb.sv`` and ``tb/scc_tb_frame_memory.sv``, taken unchanged. The
  held ``CACHE_OFF`` testbench patches apply to them with fuzz 2 in one hunk. ``make bench-more`` adds four runs of
  the same testbench on every revision's sources, one listed miss beside them, and ``make ci`` runs it.
* Metal-only change: ``scripts/eco_nets.py`` proves the bank's new load function; ``eco/cache_off.tcl`` stops on
  a slew, capacitance or fanout miss that the base does not have, and records the base's own. The changed levels'
  configurations name the spares that the change took on the new bases.
* Specification: ``doc/interface.rst`` (frame memory fetch and its stop, the cut frame's pixel, ``FRAMES`` and
  ``STATUS`` bit 0, publication, the defaults' edge, both resets, test mode, the stream stall's bound, the first
  header after a core reset, the previous frame's fields), ``doc/integration.rst`` (ring period 2 to 7 core
  periods, both resets, ``COMMIT`` while ``core_clk`` runs, the first header's number, clock arrivals and the
  standalone example of run 030), ``doc/plan.rst`` (ring period, drain bound, the window's valid bits, the
  bench's further runs).
* ``signoff/pending``: revision A at 150 MHz meets the overflow target and its row goes; revision B at 150 MHz's
  row gives run 030's figures.

Verdicts
--------

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean checkout with an empty build folder and an empty home,
finished by its own recipe's steps after the fixes above (run 030). Then ``signoff run signoff/LEVEL.toml
--release`` ran for each level on that build, four side by side and then three.

.. list-table::
   :header-rows: 1

   * - Level
     - with ``--record``
     - ``--release``
     - comparison
     - timing model, slow / fast
   * - ``privas_scc``
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed)
     - reference
     - MODEL PASS, 2.3 / 1.5 ps
   * - ``privas_scc_revb``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 3.9 / 3.1 ps
   * - ``privas_scc_150``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 3.6 / 2.4 ps
   * - ``privas_scc_revb_150``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 2.3 / 1.6 ps
   * - ``privas_scc_eco1``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 2.3 / 1.5 ps
   * - ``privas_scc_revb_eco1``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 3.9 / 3.2 ps
   * - ``privas_scc_revc``
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed)
     - its own outline, not compared
     - MODEL PASS, 4.8 / 1.6 ps

The project's checks passed on all seven: scan flush through every chain, the four-state reset run, the floorplan
and scan check, the clock report at 2% of the period, the carried grid and final shapes of the three levels on
revision A's floorplan, revision C's pin check, and the changed levels' mask layers (8 layers, Via1 to Metal5).
``runs/signoff.csv`` holds run 030's recorded figures of all seven levels. The README's tables give each level's
figures.

The function
------------

``make bench-more`` on the RTL before the change (release 1.5's RTL with the held testbench) and after it:

.. code-block:: text

   run                   before (67ea739)                                after (1d493fa), A, B, A and B changed, C
   window_handover       FAIL: frame 2 tile 0 differs; its pixel 0      PASS
                         decodes as d3d262 for ca750b
   window_timing         FAIL: frame 8 tile 0 differs                    PASS
   fetch_cut             FAIL: request 00000c90, a tile of no buffer     PASS
   publish_ring_reset    PASS with release 1.5's assertion; FAIL with    PASS
                         the assertion of 1d493fa alone (at 21.06 us)
   publish_test_mode     listed miss: its last word, held by the sink    listed miss, the same word
                         in test mode, differs

The bench as sign-off compiles it (Verilator) passes ``publish_test_mode`` on both, seeds 1 to 4, and the
simulator's Verilator mode fails it on both, so the miss does not come from the change. Its cause is not known.
With the assertion of ``1d493fa`` alone in release 1.5's RTL, four of sign-off's twelve runs fail as well
(``reset_core``, ``reset_ring``, ``ring``, ``test_mode``), at ring resets with the toggle high.

Extra DRC rules
---------------

``make extra-rules-LEVEL`` (the kit's extra rules, sign-off's ``drc`` check only, one core) on run 030's layouts:

.. code-block:: text

   privas_scc             0 markers, 862 rules, 6,071 s
   privas_scc_150         0 markers, 862 rules, 6,002 s
   privas_scc_revb        0 markers, 862 rules, 5,938 s
   privas_scc_revb_150    0 markers, 862 rules, 5,937 s
   privas_scc_revc        0 markers, 862 rules, 5,783 s
   privas_scc_eco1        not run: started, and stopped at 02:21 when the machine ran short of memory
   privas_scc_revb_eco1   not run: the same

The changed levels' layouts are their bases' with new wires on Via1 to Metal5 (31 and 33 nets).

Hand-off views
--------------

``make views`` with ``RUN=`` each of the seven levels (all run in run 030) writes each level's views to
``build/<level>/views/``, as in release 1.5.

Open items
----------

* Revision B at 150 MHz: 284 gcell edges over the adjusted capacity at the first global route and 240 after
  repair, each with free tracks, most in the middle row's street between the cache and bank 6 where the
  configuration buses from the ring node cross to the ingest. The mended RTL moved this level's global placement:
  the engines and the rotator went from the west half to the east, the builder and the tokenizer the other way,
  and the ring node from the south-west to the south middle, with the same floorplan, flow and settings (2 and 5
  edges in release 1.5). The detailed route ended with no marker and sign-off passed. ``signoff/pending`` holds it.
* The changed designs' farthest loads are 251 um (A) and 526 and 424 um (B) from their spares, against 150 um
  in the plan; the four new registers of each are not scanned.
* Revision C's bands hold 76.9% and 76.4% against the ceiling of 78%; its choice loop takes 56.8% of the period
  at placement (45.0% in release 1.5, at most 70%).
* ``test=publish_test_mode`` (above).
* The fetch of a frame one or two tiles wide reads some tiles twice, and under stalls a column can be requested
  after the frame's last pixel (``doc/interface.rst``, Frame memory); both are as specified.
* The locked bench's limits on cut frames and ``COMMIT``, CR-03, CR-06 and the ``rtl`` check's random-simulation
  points are as in release 1.5 (below). Revision B's base list still has no ``test=cut_frame``, and revision C's no
  ``test=workload``.
* Not run: the kit's density deck (the block carries no fill), and the kit's extra DRC rules on the two changed
  levels' layouts (above).

Release 1.5
===========

Release 1.5 adds revision C, ``privas_scc_revc`` at 133 MHz: revision B's function with ``CACHE_OFF`` in its RTL,
on a smaller outline (2,268.96 x 1,160.46 um, 2.633 mm2 of die against the base's 2.814 mm2) with every bus in bit
order along its edge. The six levels of release 1.4 stay as they are and are rebuilt unchanged: ``privas_scc`` and
``privas_scc_revb`` at 133 MHz, ``privas_scc_150`` and ``privas_scc_revb_150`` at 150 MHz, and the changed
``privas_scc_eco1`` and ``privas_scc_revb_eco1``. The release hands seven levels to chip integration. The kit's
extra DRC rules now ran on the final layouts of the two changed levels and of revision C, with no marker.

Release commit
--------------

The release commit is the one that lands this file with the full record of run 028 (``runs/028-release.rst``)
and of run 029, the extra DRC rules on revision C (``runs/029-revc-extra-rules.rst``).
Run 028 started ``make signoff`` on a clean checkout of ``9c660f6`` and finished on ``da97232``, to which the
checkout was fast-forwarded when the changed levels' floorplan check failed (below). The commits between them
change the floorplan check and the changed levels' make file, which no layout stage reads, and documents. The
commits after ``da97232`` record the figures and change documents and one comment in ``revc/settings.tcl``
(``abccae0``), with which revision C's layout was built again and came out the same, DEF for DEF. Run 029 ran
on ``de92c52``; the commits after it change documents only. Release 1.4 is
commit ``3642f71`` (sources ``8576b17``, run 025), release 1.3 ``bb110f4``, release 1.2 ``003ba8d``, release 1.1
``c1410f0`` and release 1.0 ``6815144``.

What changed from 1.4
---------------------

* Revision C (``doc/plan.rst``, section Revision C; review rows RC-01 to RC-03): sources made as revision B's
  changed design's, its run list that design's with ``test=cut_frame`` and without ``test=workload``, the
  configuration ``signoff/privas_scc_revc.toml`` on the locked ``signoff/privas_scc_revc.limits.toml``, and
  ``revc/`` with its make file, settings and pin map.
* Flow: a level may give settings of its own (``LEVEL_SETTINGS``, read after ``flow/settings.tcl``) and build its
  own floorplan, pins and grid with revision A's scripts (``eco/levels.mk``). The floorplan takes its pin map from
  a setting, writes its pin regions for a map made by rule, and can hold the outer rows' columns during global
  placement (``column_density``). With none of these set, revision A's floorplan is the same as release 1.4's,
  and all six released levels' final layouts are the same as run 025's, DEF for DEF (run 028).
* Pins by rule: ``scripts/pin_rule.py`` writes ``revc/pins.txt`` from the floorplan's regions, every bus in bit
  order and the pass-through's bits at the same heights; ``scripts/check_pins.py`` holds the placed pins to the
  map and to bit order.
* Floorplan check: density by region (bands, edge columns, gaps, streets) on every level, held to ceilings where
  a level's settings give them (revision C), and the synthesized utilization beside the placed one. The street
  blockages of a changed level come from its base's floorplan (``da97232``): run 028's first pass of the changed
  levels' check failed for want of a ``floorplan.def`` beside their final DEF.
* ``scripts/street_cuts.tcl``: north-south demand in the middle rows' streets at global route.
* ``make signoff`` builds seven levels, the two changed levels and revision C side by side after the four bases;
  ``make ci`` adds revision C through detailed placement with its pin map, pin and floorplan checks.
* Documents: the plan's section Revision C, review rows RC-01 to RC-03, integration notes for revision C, runs 026
  to 029, and the README's third table.

Verdicts
--------

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean checkout, with an empty build folder and an empty
home (run 028). The kernel killed revision B's 150 MHz sign-off for memory while the four base levels were signed
off side by side with two extra-rules runs on the machine, so ``make signoff`` stopped after that step. The rest
of its recipe then ran by hand on the same build, each step as the recipe names it: ``make signoff-b150``, the
changed levels' and revision C's sign-off targets, ``make compare`` and the views with their model check. Then
``signoff run signoff/LEVEL.toml --release`` ran for each level on that build.

.. list-table::
   :header-rows: 1

   * - Level
     - with ``--record``
     - ``--release``
     - comparison
     - timing model, slow / fast
   * - ``privas_scc``
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed)
     - reference
     - MODEL PASS, 8.9 / 2.5 ps
   * - ``privas_scc_revb``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 5.0 / 2.1 ps
   * - ``privas_scc_150``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 3.6 / 1.3 ps
   * - ``privas_scc_revb_150``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 4.3 / 1.5 ps
   * - ``privas_scc_eco1``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 8.9 / 2.5 ps
   * - ``privas_scc_revb_eco1``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - COMPARE PASS
     - MODEL PASS, 5.0 / 4.2 ps
   * - ``privas_scc_revc``
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed)
     - its own outline, not compared
     - MODEL PASS, 3.0 / 1.4 ps

The project's checks passed on all seven: scan flush through every chain, the four-state reset run, the
floorplan and scan check, the clock report at 2% of the period, revision C's pin check, and the changed levels'
mask layers. The recorded figures of the six released levels in ``runs/signoff.csv`` are run 025's, value for
value; revision C's rows are new.

Revision C
----------

Figures from run 028 (sign-off's recording run and the layout's reports); ``runs/026-revc-floorplan.rst`` and
``runs/027-revc-closure.rst`` give how the floorplan was reached.

.. code-block:: text

   die / core           2,268.96 x 1,160.46 um = 2,633,037 um2 (limit 2,650,000; 16,963 um2 under)
                        core 2,259.36 x 1,152.90 um, 4,707 sites by 305 rows
   utilization          synthesized at scan size 60.4%, placed 63.7% (ceiling 65%), final 66.6%
   density, placed      entropy band 77.1%, window band 76.6% (ceiling 78%); edge columns 67.1 to 75.9%;
                        gaps of the outer rows 45.5 to 74.3%; streets 38.4, 39.0, 41.2% (ceiling 50%)
   busiest cuts         window band 944 of 1,738 tracks (54.3%), entropy band 787 of 1,288 (61.1%);
                        streets: cache row 241 of 402 (60.0%), upper row 293 of 624 (47.0%)
   overflow before DR   0 gcell edges over the adjusted capacity (first route and after repair), none over
                        the full capacity
   setup, func          slow +0.646  typ +1.624  fast +2.204 ns
   setup, shift         slow +6.270  typ +6.795  fast +7.077 ns
   hold, func           slow +0.091  typ +0.099  fast +0.027 ns
   hold, shift          slow +0.091  typ +0.099  fast +0.027 ns
   cells                39,629 synthesized / 45,991 placed before the tree / 49,025 final (spares apart;
                        715 spares); 12,140 registers, all in 8 scan chains
   power                67.699 mW on revision B's workload (goal 70.13): SRAM 24.851, registers 23.761,
                        clock 15.467, other 3.620
   IR drop              0.21% (2.5 mV) static
   clock report         worst register off the mean 0.107 ns (bound 0.150), SRAM advance 0.791 ns
   pins                 PINS PASS: 11 buses, 570 bits in order; 145 pass-through pairs at the same heights
   function             bench PASS (12 runs), lines 99.6%, branches 98.7%, mutants 27 of 30 and 19 of 20

Extra DRC rules
---------------

``make extra-rules-LEVEL`` (the kit's extra rules, sign-off's ``drc`` check only, one core):

.. code-block:: text

   privas_scc_eco1        0 markers, 862 rules, 10,226 s   on run 025's layout (the same as run 028's)
   privas_scc_revb_eco1   0 markers, 862 rules, 11,007 s   on run 025's layout (the same as run 028's)
   privas_scc_revc        0 markers, 862 rules, 4,448 s    on revision C's layout built again from de92c52 (run 029)

Run 028's own extra-rules run of revision C was stopped with the machine before its last decks. Run 029 built
revision C's layout again on a new machine from ``de92c52`` and ran the rules on it. Its sign-off run there
(``make signoff-revc``) passed with every recorded figure equal to run 028's (``runs/029-revc-extra-rules.rst``).

Hand-off views
--------------

``make views`` with ``RUN=`` each of the seven levels (all run in run 028) writes each level's views to
``build/<level>/views/``, as in release 1.4. Revision C's abstract has its own outline and its 596 signal pins
in bit order (``doc/integration.rst``, section Revision C).

Open items
----------

* Revision C's outline sits 16,963 um2 under the limit, and its bands hold 77.1% and 76.6% against the ceiling
  of 78%, so revision C has little room for more logic on this outline.
* The 150 MHz grade's overflow before detailed routing (1 and 5 gcell edges, ``signoff/pending``), the changed
  designs' long wires (581 and 734 um), their four unscanned registers, the locked bench's limits on cut frames and
  ``COMMIT``, CR-03, CR-06 and the ``rtl`` check's random-simulation points are as in release 1.4 (below).
  Revision C's ``rtl`` check rests two of 39,386 compare points on 20,000 random cycles
  (``u_builder.length_count[31]`` and ``[32]``).
* Revision C's bench leaves out ``test=workload`` to stay within twelve runs; the changed designs of release 1.4
  still leave out the second ``test=stalls`` seed, and revision B's base list has no ``test=cut_frame``.
* Not run: the kit's density deck (the block carries no fill), and the extra DRC rules on the four base levels'
  layouts, unchanged since release 1.4, which last went through them in release 1.3's form (run 022).
* In run 028 ``make signoff`` did not finish in one pass (memory, above), and the changed levels' floorplan check
  was fixed during the run.

Release 1.4
===========

Release 1.4 puts spare cells into the base layers of all four levels of release 1.3 and makes the first
metal-only change of function, ``CACHE_OFF``, on both revisions of the 133 MHz grade. It hands six levels to chip
integration: ``privas_scc`` and ``privas_scc_revb`` at 133 MHz, ``privas_scc_150`` and ``privas_scc_revb_150`` at
150 MHz, and the changed ``privas_scc_eco1`` (revision A) and ``privas_scc_revb_eco1`` (revision B) at 133 MHz. The
changed levels keep their base's cells, places and every layer below Via1, so the change costs the eight masks
from Via1 to Metal5. The 150 MHz grade carries the same islands and no change.

Release commit
--------------

The release commit is the one that lands this file with the full record of run 025 (``runs/025-release.rst``).
Its design sources, flow scripts and sign-off configurations are those of commit ``8576b17``, from which run 025
rebuilt all six levels. The commits after it add the recorded figures, take revision A's changed design into CI
through lock, design and bench alone (``6b3fea1``), make the change script stop on a miss that would need a repair
(``811a045``, which leaves both changed layouts as they were), and change documents and run records. Release 1.3 is commit ``bb110f4``
(sources ``7cf45f7``, run 022), release 1.2 ``003ba8d``, release 1.1 ``c1410f0`` and release 1.0 ``6815144``.

What changed from 1.3
---------------------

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
--------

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
-------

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
--------------

``make views`` with ``RUN=`` each of the six levels (all run by ``make signoff``) writes each level's views to
``build/<level>/views/``: the merged GDS, the final netlist with and without supply pins, a standalone SDC for each
mode, the abstract (LEF), the timing model at the slow, typical and fast corners (Liberty), and SPEF at each
corner. ``doc/integration.rst`` says what each view is, and gives the grades' port budgets, each level's clock
arrivals, the spare islands and the changed designs' masks. The views are build products and are not kept in the
repository.

Open items
----------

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
