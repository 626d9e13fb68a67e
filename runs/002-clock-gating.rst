Run 002: clock gates for register enables in synthesis
======================================================

Run 001 showed that almost every register carried a hold multiplexer (an ``a22oi`` and an inverter a bit). We let
synthesis turn load enables into ``sg13g2_slgcp_1`` clock gates of 4 to 8 registers each, the gate's test enable
joined to ``scan_en`` when the flow swaps in the scan flops, so every gate is open while the chains shift. Ties are
now shared by the placement repair instead of one a pin in synthesis. Commands: ``make synth`` and ``make place`` for
NUM_ENGINES 3, 4 and 5 on the pre-freeze outline, 6 threads.

.. list-table::
   :header-rows: 1

   * - Engines
     - Cells, synthesis
     - As placed, before
     - As placed, after
     - Inferred gates
     - Setup WNS, slow
     - Hold WNS, fast
     - Utilization
   * - 3
     - 33,614
     - 53,253
     - 41,845
     - 831
     - +0.965 ns
     - +0.087 ns
     - 55.8%
   * - 4
     - 35,952
     - 56,523
     - 44,731
     - 849
     - +1.260 ns
     - +0.086 ns
     - 60.2%
   * - 5
     - 38,400
     - 59,754
     - 47,596
     - 862
     - +1.145 ns
     - +0.086 ns
     - 64.6%

TNS is zero at both corners in every case. The placed count lies about 8,000 above the synthesized one: the
scan-enable tree for about 12,800 scan-enable and gate test pins at a fanout of 8, 562 port buffers, about 3,400 tie
cells and repair buffers. Three engines stays nearest the planned 30,500, which confirms the choice of run 001.

The equivalence job with the gates taken as enables proved the placed netlist equal to the RTL for all three
(12.6 to 18.5 s). A first proof of the placed netlist came back undecided, because setup repair had rebuilt 98 cones
of logic with pin swaps and gate cloning. Repair now sizes and buffers only, which left the slack unchanged
(+1.260 ns against +1.275 ns with remapping).

The equivalence and the placement checks were each seen to fail once on a bad input: a changed gate on an output
(difference found on ``fm_req_len[4]``), an SDC without the stream's output delays, an SDC naming a port that does
not exist, moved and overlapping SRAMs, a cell whose supply pin was cut and a rail whose vias were removed.
