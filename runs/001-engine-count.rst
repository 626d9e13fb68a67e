Run 001: first synthesis and placement for 3, 4 and 5 engines
=============================================================

We synthesized the whole design with NUM_ENGINES 3, 4 and 5 (``make synth NUM_ENGINES=N``), then took each through
placement (``make place NUM_ENGINES=N``) on the pre-freeze outline of 2,300 x 1,149 um, to set the engine count as the
plan asks. Clocks were ideal, with the SRAM clock pins 0.8 ns early as the clock plan intends. RTL as committed in
``36da15d`` (the tokenize stage already had its own clock gates on its wide registers).

.. list-table::
   :header-rows: 1

   * - Engines
     - Cells, synthesis
     - Registers
     - Cells as placed
     - Utilization
     - Placeable density
     - Setup WNS, slow
     - Hold WNS, fast
   * - 3
     - 40,878
     - 10,961
     - 54,535
     - 62.0%
     - 73.9%
     - +0.879 ns
     - +0.140 ns
   * - 4
     - 43,405
     - 11,937
     - 56,658
     - 64.5%
     - 77.0%
     - +0.776 ns
     - +0.143 ns
   * - 5
     - 47,089
     - 12,913
     - 60,363
     - 70.7%
     - 84.4%
     - +0.939 ns
     - +0.138 ns

The placed counts of 3 and 5 engines come from the netlist a few minutes older than the 4-engine one, since the RTL
was still moving. All three lie far above the planned 30,500, so 3 engines is nearest and NUM_ENGINES is now 3.

Why the count is high
---------------------

The synthesized 4-engine netlist held 11,834 flip-flops, 10,405 ``a22oi`` and 7,603 inverters. Almost every register
with a load enable carries a hold multiplexer built from those two cells. Placement adds 2,033 tie cells (one on each
tied pin) and a scan-enable tree of about 2,100 buffers at IHP's fanout limit of 8. The architecture counted on about
9,000 flops and planned 5,500 cells for the builder and emitter, which came to about 11,600 with their own storage
(two copies of the code tables, the histogram copy, two tile descriptors and an 8-word output queue).

Run 002 turns register enables into clock gates in synthesis, which removes most of the hold multiplexers and
confirms the choice of three engines.

Other findings
--------------

* The per-pixel choice loop took 3.4 ns of the 7.52 ns period (45%) with 4 engines and 4.0 ns (53%) with 3, inside
  the 70% budget.
* Without the early SRAM clock branch the same database read a hold miss of 0.63 ns at the slow corner on 214 SRAM
  input pins (worst ``u_tokens.buffer[0]`` DIN), which is DR-11 as the review predicted.
* Window band (DR-10): the busiest vertical cut, in the west street at x = 880 um, carried 593 nets on Metal3 and
  524 on Metal5, 1,117 of 1,864 tracks (60%). Global routing overflowed only the derated capacity, never the full one.
* Placeable density (DR-13) is reported beside utilization by ``scripts/check_floorplan.tcl``.
