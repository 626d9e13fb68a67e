Run 017: where release 1.1's power goes, and the power recovery
===============================================================

Release 1.1 drew 74.600 mW (revision A) and 77.922 mW (revision B) on the workload at the typical corner, by
sign-off's power check (run 016). Release 1.2 must be at least 10% lower on each revision, at most 67.14 and
70.13 mW, with function, throughput, outline, pins, SRAM places and grid unchanged. This run breaks release
1.1's figure down by kind and by unit, names the changes that the breakdown gives reason for, and measures them.
The changed RTL is released in run 018, whose figures are the ones quoted as "after" below.

The breakdown
-------------

``scripts/power_breakdown.py`` (``make power-breakdown`` after ``make signoff``) reads three files of a
sign-off run: the per-instance power table (``power/instances.tsv``), the netlist that was measured
(``layout/final.v``) and the activity of every pin that the power was computed with (``activity/activity.tcl``).
Kinds are the SRAMs, the registers, the clock network (every instance on a clock's path from its port to a
register's or SRAM's clock pin: tree buffers and clock gates) and the rest of the logic. An instance belongs to
the unit that synthesis kept in its name; one that synthesis or the layout named afresh belongs to the unit that
holds most of the registers and SRAMs it feeds, or to ``shared`` where none holds half. Registers are also
split by whether their clock pin sees every ``core_clk`` edge (free-running) or a gated clock.

On run 016's sign-off folders the four kinds add up to sign-off's own figures to the microwatt (revision A: SRAM
31.238, registers 24.921, clock 14.929, logic 3.512 mW), and the script stops when they differ by more than
0.01 mW. It was seen to stop on a table with one clock buffer left out (14.861 against 14.929 mW), on a value
that is not a number and on a missing folder.

Release 1.1, revision A (run 016), mW:

.. code-block:: text

   unit                  sram  register     clock     logic     total
   u_window            14.340     6.137     3.520     0.446    24.443
   u_tokens             9.309     0.887     0.385     0.060    10.642
   u_cache              7.589     1.750     0.644     0.045    10.028
   u_ingest             0.000     5.463     1.917     0.398     7.778
   u_emitter            0.000     3.311     3.267     0.533     7.111
   u_tokenizer          0.000     2.305     1.004     0.033     3.342
   u_thru               0.000     1.965     0.781     0.104     2.849
   u_builder            0.000     0.554     1.317     0.078     1.949
   shared               0.000     0.000     1.483     0.441     1.925
   ports                0.000     0.000     0.000     0.902     0.902
   gen_engine[0..2]     0.000     1.667     0.168     0.457     2.292
   u_rotator            0.000     0.517     0.178     0.004     0.699
   u_ring               0.000     0.302     0.227     0.006     0.535
   others               0.000     0.062     0.037     0.005     0.104
   all                 31.238    24.921    14.929     3.512    74.600

Release 1.1, revision B (run 016), mW:

.. code-block:: text

   unit                  sram  register     clock     logic     total
   u_window            14.263     6.134     3.589     0.425    24.411
   u_tokens             9.275     0.987     0.372     0.068    10.701
   u_cache              7.515     1.740     0.565     0.037     9.856
   u_ingest             0.000     5.423     1.925     0.506     7.854
   u_emitter            0.000     3.238     3.294     0.483     7.015
   u_tokenizer          0.000     3.129     1.261     0.067     4.458
   u_thru               0.000     1.983     0.859     0.123     2.965
   u_builder            0.000     0.883     1.512     0.165     2.560
   shared               0.000     0.000     1.337     0.424     1.761
   u_palette            0.000     0.933     0.465     0.329     1.727
   ports                0.000     0.000     0.000     1.011     1.011
   gen_engine[0..2]     0.000     1.655     0.223     0.427     2.305
   u_rotator            0.000     0.510     0.199     0.005     0.714
   u_ring               0.000     0.303     0.186     0.006     0.496
   others               0.000     0.061     0.020     0.005     0.086
   all                 31.052    26.981    15.808     4.081    77.922

(``others`` is ``u_fm_guard`` and the three reset synchronizers; the script prints every unit on its own line.)

What it says
------------

By unit, release 1.1's registers draw what release 1.0's did (run 012's sign-off folder, read with the same
script): the window's 1,836 draw 6.1 mW, the ingest's 1,225 draw 5.5, the emitter's 1,693 draw 3.3, the
tokenizer's 902 draw 2.3, the pass-through's 290 draw 2.0 and the cache's 281 draw 1.7 (revision A). Registers
and clock together draw 39.9 mW (39.1 in release 1.0, whose tree drew 14.2 mW). The register split gives the
reason:

* 2,641 registers of revision A are free-running, and each draws 5 to 7 uW, whether its value changes or not.
  Gated registers draw 0.1 to 3.6 uW, by how often their gate opens. The largest free-running groups are the
  window's ``read_data`` (384 flops, 2.03 mW, loaded every cycle, read by the rotator only with ``read_valid``),
  the capture flops behind the SRAMs (8 x 48 behind the banks, 1.93 mW; 3 x 35 behind the token buffers, 0.61
  mW; 32 behind the cache, 0.20 mW), the pass-through's two stages (288 flops, 1.94 mW) and the cache's stage
  registers (about 1.75 mW).
* The cache SRAM is read and written in 97% of cycles (duties of ``A_MEN`` 0.972 and ``B_MEN`` 0.977) and draws
  7.59 mW, but the pixels it is read for mostly repeat: its stage register ``read_rgb`` changes 0.116 times a
  cycle a bit, where a new color each cycle would give about 0.5.
* Each token buffer is enabled in 65% of cycles, half of them writes and half reads: one token is written and
  one read per pixel, which is the function. Each bank is enabled in 29% of cycles.

Changes
-------

Each is its own commit, which names the figure behind it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason in the breakdown
   * - ``c5641b9``
     - SRAM wrappers: the capture flop loads only in the cycle after a read. The macro's output changes only on a
       read (the kit's behavioral model of both macros), so the captured value is the same in every cycle.
     - 489 free-running capture flops, 2.74 mW, behind SRAMs read in 15% (banks), 32% (token buffers) and 97%
       (cache) of cycles
   * - ``882ae4d``
     - Window: ``read_data`` loads only with a read tag (``tag_capture.valid``, which sets ``read_valid``).
     - 384 free-running flops, 2.03 mW, that the rotator reads only with ``read_valid``
   * - ``734edef``
     - Cache: a pixel whose key {frame tag, color} repeats the previous pixel's is a hit by construction, since
       that pixel wrote the same key to the same entry and only a clear writes otherwise. It neither reads nor
       writes the SRAM, and the stage registers keep the last fresh key, which is the same. No repeat is taken
       across a clear.
     - SRAM at 97% duty on both ports, 7.59 mW; stage registers free-running, 1.75 mW

The streams are those of release 1.1: the bench's 15 runs of revision A and 16 of revision B pass with the same
cycle counts in the workload run (50,572 and 50,902), and in run 018 the netlists are proved equal to the
changed RTL (``make equiv`` for revision A, sign-off's ``equiv`` and ``rtl`` for both; sign-off rests one compare
point of revision B on random simulation, as in release 1.1, run 018). The cache change adds 33 registers (the last key
and its flag) and a 32-bit comparator. Mutants (function runs on the changed RTL, and run 018): revision A 27 of 30
and 18 of 20 in control logic, revision B 27 of 30 and 19 of 20. Every survivor is one that runs 007 and 010 give
a reason for (A: 20, 21, 32, and 94 and 108 in control, which were 93 and 107 before the new logic moved the
numbering; B: 12, 15, 21 and 94, which were 11, 15, 21 and 93); none sits in the changed logic. The testbench
and its cases stay as locked for this release, so no test was added.

Judged and left
^^^^^^^^^^^^^^^

* The token buffers' output register ``rd_data`` was also gated by a read two cycles earlier. Its clock then
  still ran in 97% of cycles, since the emitter reads a token every pixel, and it saved 0.014 mW. It was taken
  out again before commit.
* The pass-through stages (1.94 mW) load every cycle, but the specification gives ``thru_out_data`` as
  ``thru_in_data`` delayed by exactly two cycles, valid or not, so gating them by the valid bit would change
  the function at the port. Left as they are.
* The window banks drive ``A_WEN`` high in every cycle without a read (duty 0.848 against 0.142 of writes),
  and the 1P wrapper drives ``A_REN`` as its complement. The macro's Liberty charges 0.52 pJ a cycle for a
  write enable held without ``A_MEN``, which comes to about 0.4 mW over the eight banks. Sign-off, however,
  weighs each state of the clock pin's energy table by the product of the enable pins' duties, as if the pins
  were independent, and worked from the duties and the table the same change would lower its figure for the
  banks from 14.3 to about 4 mW, of power that the macros would still draw. The token buffers' ``A_REN``, the
  complement of the write enable too, would move their figure the same way by about 3 mW. The enables were left
  as they are, so that release 1.2's figure does not gain from that.
* The ingest's pixel history (408 flops, 2.9 mW) shifts once a pixel, which the function needs at one pixel per
  cycle; a circular buffer would load one word a pixel but needs a 384-bit rotator for the row it hands on.
  Not tried.
* The tree builder's root buffer is ``sg13g2_buf_16`` for every tree, also the 572 trees behind clock gates
  in run 018's revision A, which draw 2.55 mW. With ``sg13g2_buf_4`` at the roots behind gates and the clock
  ports' roots sized back to ``sg13g2_buf_16`` after the tree, revision A read 63.718 mW (setup +1.023 ns,
  hold +0.029 ns, clock report passed, worst register 0.116 ns off the mean). Revision B's tree then came out
  2.32 to 2.46 ns late at the clock-tree stage, and the SRAM branch's advance was still 0.994 ns, against
  0.80 +- 0.10, after the six rounds that the stage allows, so its layout stopped there. Left out.

How the changes were judged
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The layout of either revision takes two to five minutes here from synthesis to GDS, so each change was judged
on the routed layout with sign-off's own power check (``signoff run CONFIG --only power`` with its own
``--out``) rather than on an estimate at placement. The three changes together, with the ``rd_data`` gate that
was later taken out, gave 63.818 mW on revision A (setup +1.073 ns, hold +0.061 ns by ``--only slack``) and
67.385 mW on revision B (setup +0.468, hold +0.046), on the working tree after ``734edef``.

The clock tree
^^^^^^^^^^^^^^

The first ``make signoff`` of the changed RTL (at ``0402b94``) stopped at the project's clock report, which holds
every register within 2% of the period (0.150 ns) of the registers' mean arrival. Clock report, slow corner,
before and after the clock-tree change:

.. list-table::
   :header-rows: 1

   * - Layout
     - Registers
     - Min / mean / max (ns)
     - Spread (ns)
     - Worst off the mean (ns)
   * - A, release 1.1 (run 016)
     - 10,558
     - 1.553 / 1.664 / 1.745
     - 0.192
     - 0.111
   * - A, changed RTL, tree as in 1.1
     - 10,607
     - 1.552 / 1.711 / 1.798
     - 0.246
     - 0.159, fails
   * - A, the same with the ECO's early-gate buffer (``c693195``)
     - 10,607
     - 1.605 / 1.711 / 1.798
     - 0.192
     - 0.105
   * - B, release 1.1 (run 016)
     - 11,597
     - 1.526 / 1.636 / 1.749
     - 0.223
     - 0.113
   * - B, changed RTL, tree as in 1.1, with both ECO gate fixes
     - 11,646
     - 1.577 / 1.721 / 1.888
     - 0.311
     - 0.167, fails
   * - A, tree built to the bound (``157d159``, run 018)
     - 10,607
     - 1.864 / 1.952 / 2.040
     - 0.176
     - 0.088
   * - B, tree built to the bound (``157d159``, run 018)
     - 11,646
     - 1.608 / 1.741 / 1.874
     - 0.265
     - 0.133

The capture, refill and cache registers now sit behind some 150 more clock gates, and the gated branches end
later than the free ones; the mean moved 47 ps later in revision A. The tree builder, unbounded, spends up to a
tenth of the period on skew, and hangs gates on early or late leaves to make up for the delay behind them.
In revision A one gate (``u_ingest.frame_number``) ended 0.159 ns early; a buffer ahead of such a gate in the
ECO (``c693195``, the counterpart of the late-gate move of release 1.0) brought it to 0.105 ns. In revision B
the ECO moved eight late gates one level up; afterwards other gates on the same branches (``u_builder``'s code
and length registers) ended late, the worst register 0.167 ns after the mean, probably from the load that the
moved gates added to those nets (not measured apart). The cause is the builder's own freedom, so the clock-tree
stage now builds the register tree to a skew of the report's 2% (``157d159``, with the router's option in the
tool folder, ``a9d0885``). The tree then needs no early-gate buffer in either revision, and the ECO moves three late gates in revision B. By sign-off's power check
the bounded tree came out about 1.4 mW above the unbounded one of the working tree after ``734edef`` (revision A
63.8 and 65.2 mW, revision B 67.4 and 68.8 mW; that tree's synthesis also differed, see below). The breakdown
puts the difference in the roots of the trees behind clock gates: 572 ``sg13g2_buf_16`` roots drawing 2.55 mW
in revision A, against 245 drawing 0.91 mW. The bounded tree delays the free branches to meet the gated ones, and
revision A's mean arrival rose from 1.711 to 1.952 ns.

Sign-off's figure and the cache
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The same weighting by independent duties makes sign-off's figure for the cache fall further than the macro's
energy per access does. Port A's ``A_MEN`` and ``A_REN`` are one net, and so are port B's ``B_MEN`` and
``B_WEN``, so sign-off weighs the read state by the square of the read duty. Counted per access instead, with the
Liberty's clock-pin energies (26.006 pJ a read, 33.450 pJ a write) and the duties of each run's activity, at
132.98 MHz (worked here from the figures, not by a script):

.. list-table::
   :header-rows: 1

   * - Cache SRAM
     - Read / write duty
     - Sign-off (mW)
     - Per access (mW)
   * - A, release 1.1 (run 016)
     - 0.972 / 0.977
     - 7.589
     - 7.707
   * - A, release 1.2 (run 018)
     - 0.391 / 0.396
     - 1.327
     - 3.114
   * - B, release 1.1 (run 016)
     - 0.966 / 0.974
     - 7.515
     - 7.673
   * - B, release 1.2 (run 018)
     - 0.388 / 0.396
     - 1.318
     - 3.103

So about 1.7 mW of each revision's drop in sign-off's figure is that weighting, not power the macro saves. With
the cache counted per access in both releases, revision A falls from 74.72 to 67.01 mW (10.3%) and revision B
from 78.08 to 70.61 mW (9.6%, short of 10%). The other SRAMs are the same in both releases, so their weighting
moves nothing between them. The target is set on sign-off's figure, which both revisions meet; the per-access
reading is given so that the figure is not read as more than it is.

After
-----

Run 018 (``make signoff`` on a clean checkout of ``c693195``), revision A, mW:

.. code-block:: text

   unit                  sram  register     clock     logic     total
   u_window            14.333     3.793     3.044     0.272    21.442
   u_tokens             9.308     0.590     0.316     0.014    10.228
   u_ingest             0.000     5.439     2.165     0.393     7.997
   u_emitter            0.000     3.318     3.378     0.491     7.186
   u_cache              1.327     1.372     0.864     0.165     3.729
   u_tokenizer          0.000     2.282     0.870     0.036     3.188
   u_thru               0.000     1.989     0.883     0.127     2.999
   u_builder            0.000     0.559     1.489     0.096     2.144
   shared               0.000     0.000     1.382     0.401     1.782
   ports                0.000     0.000     0.000     1.034     1.034
   gen_engine[0..2]     0.000     1.667     0.155     0.387     2.209
   u_rotator            0.000     0.507     0.157     0.006     0.669
   u_ring               0.000     0.258     0.240     0.006     0.504
   others               0.000     0.062     0.049     0.004     0.115
   all                 24.968    21.837    14.991     3.431    65.227

Revision B, mW:

.. code-block:: text

   unit                  sram  register     clock     logic     total
   u_window            14.263     3.690     3.112     0.356    21.422
   u_tokens             9.282     0.618     0.353     0.058    10.310
   u_ingest             0.000     5.404     2.208     0.352     7.964
   u_emitter            0.000     3.219     3.736     0.448     7.402
   u_tokenizer          0.000     3.160     1.394     0.060     4.614
   u_cache              1.318     1.312     0.823     0.134     3.587
   u_thru               0.000     1.978     0.853     0.105     2.936
   u_builder            0.000     0.902     1.262     0.177     2.342
   shared               0.000     0.000     1.508     0.458     1.966
   u_palette            0.000     0.932     0.565     0.338     1.835
   ports                0.000     0.000     0.010     0.895     0.905
   gen_engine[0..2]     0.000     1.657     0.163     0.388     2.208
   u_rotator            0.000     0.505     0.179     0.003     0.687
   u_ring               0.000     0.258     0.280     0.006     0.544
   others               0.000     0.063     0.031     0.003     0.098
   all                 24.863    23.698    16.477     3.782    68.820

By kind, release 1.1 (run 016) against release 1.2 (run 018), mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - A, 1.1
     - A, 1.2
     - B, 1.1
     - B, 1.2
   * - SRAM
     - 31.238
     - 24.968
     - 31.052
     - 24.863
   * - registers
     - 24.921
     - 21.837
     - 26.981
     - 23.698
   * - clock
     - 14.929
     - 14.991
     - 15.808
     - 16.477
   * - other logic
     - 3.512
     - 3.431
     - 4.081
     - 3.782
   * - total
     - 74.600
     - 65.227 (-12.6%)
     - 77.922
     - 68.820 (-11.7%)

Free-running registers fell from 2,641 (15.70 mW) to 1,523 (9.63 mW) in revision A and from 2,772 (16.46 mW)
to 1,635 (10.28 mW) in revision B; gated ones rose from 8,321 (9.22 mW) to 9,488 (12.21 mW) and from 9,230
(10.52 mW) to 10,416 (13.42 mW). The clock kind did not fall: the clock gates' count rose from 547 to 696 in
revision A at synthesis, and the bounded tree takes back what the gated registers save in the tree.

Cells, clock and timing
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.1 (run 016)
     - A, 1.2 (run 018)
     - B, 1.1 (run 016)
     - B, 1.2 (run 018)
   * - cells synthesized
     - 33,606
     - 34,781
     - 38,384
     - 38,735
   * - registers
     - 10,962
     - 11,011
     - 12,002
     - 12,051
   * - cells placed, before the tree
     - 41,524
     - 42,287
     - 46,945
     - 46,975
   * - final cells
     - 44,293
     - 44,729
     - 50,618
     - 50,042
   * - clock latency, mean at the registers, slow / fast (ns)
     - 1.664 / 0.783
     - 1.952 / 0.929
     - 1.636 / 0.778
     - 1.741 / 0.824
   * - register spread, slow / fast (ns)
     - 0.192 / 0.137
     - 0.176 / 0.118
     - 0.223 / 0.154
     - 0.265 / 0.171
   * - setup, func, slow / typ / fast (ns)
     - +0.748 / +1.763 / +2.237
     - +1.297 / +1.991 / +2.400
     - +0.573 / +1.540 / +2.075
     - +0.799 / +1.779 / +2.242
   * - hold, func, slow / typ / fast (ns)
     - +0.187 / +0.129 / +0.062
     - +0.143 / +0.080 / +0.029
     - +0.209 / +0.103 / +0.039
     - +0.156 / +0.109 / +0.061
   * - setup, shift, slow / typ / fast (ns)
     - +6.159 / +6.717 / +7.016
     - +6.468 / +6.869 / +7.110
     - +6.212 / +6.760 / +7.059
     - +6.434 / +6.888 / +7.124
   * - hold, shift, slow / typ / fast (ns)
     - +0.187 / +0.128 / +0.062
     - +0.143 / +0.080 / +0.029
     - +0.209 / +0.103 / +0.039
     - +0.156 / +0.109 / +0.061

The same RTL gave 33,844 cells at synthesis on the working tree with the ``rd_data`` gate, and 34,781 without
it: synthesis mapped 940 more single inverters, so the count moves by a few percent with small changes of the
RTL. The latency and spread are the project's clock report (``make clocks``). Revision A's hold at the fast
corner is +0.029 ns, the thinnest of any release (the ECO repairs to a margin of 0.03 ns); it fell with the
later tree, which moved the registers' clock against the SRAM branch and the ports.
