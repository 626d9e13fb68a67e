==========================
Privas-SCC design review
==========================

Before design work the plan was checked against concrete cases worked step by step through it, once
for ordinary operation, limits and budgets (DR-01 to DR-13), and once more for resets, ports and
rates (SR-1 to SR-6). Each row gives the failing case, its severity, the change made to the plan, and
the run or test that covers it. Test names are runs of the top-level testbench.

The same check also corrected the throughput need to 125.3 Mpixel/s, because a 1080-line frame is
coded as 68 tile rows (1088 lines).

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Engines on unaligned previous-frame offsets span two tile rows and need 4 to 8 new tiles per
       step east against 3 refill writes a row, so the encoder falls to 0.67 to 0.75 pixel a cycle.
     - high
     - Previous-frame offsets limited to 16 pixels each way, so the window is the 3x3 tiles around
       the co-located tile plus the next column. The current frame offers only (16, 0). Offsets are
       fixed a tile ahead, and the slots freed at a row end take the next row's first two columns.
     - ``test=workload`` with every engine unaligned and tile-row starts, ``pixels_per_cycle`` at
       least 0.999
   * - DR-02
     - After a core reset or an enable, previous-frame matches point into a frame the decoder never
       received whole.
     - high
     - ``PREV_VALID`` is set only after a whole coded frame with no reset, enable or change of size
       or base since. The frame header carries it, and the stream restarts with a frame header.
     - ``test=core_reset``, ``test=ring_regs`` (enable in mid-stream), the testbench decoder restarting
       at a frame without the flag
   * - DR-03
     - The last tile of a frame waits in build or emit until the next frame arrives, so its
       ``cs_last`` can wait for ever.
     - high
     - After a frame's last tile the stages advance with an empty tokenize stage.
     - ``test=drain``, last word within two tile times plus the output queue
   * - DR-04
     - A barrier at each tile boundary waits for the write of token 255 and for the whole west tile,
       so a tile takes about 260 cycles.
     - medium
     - Buffers are handed on stage by stage, token and histogram sets switch with token 0, and window
       rows become valid one by one.
     - ``test=workload`` with the (16, 0) engine in use
   * - DR-05
     - A cleared cache entry {0, 0} looks like a live black entry of frame 0, so a first black pixel
       is coded as a hit the decoder cannot follow.
     - medium
     - Tag 0 marks a cleared entry, frames are numbered 1 to 255 with a clear at the wrap, and the
       bypass compares index and tag.
     - ``test=screen`` (frame opening with black, shared color and hash across a frame boundary),
       ``test=tagwrap``
   * - DR-06
     - A core reset during a refill leaves beats owed, which then land in a new slot, and the reset
       drops ``fm_req_valid`` before ready.
     - high
     - A frame-memory guard, reset only when both domains are, completes the waiting request and
       drops the owed beats.
     - ``test=core_reset`` with a refill half delivered and a beat in the first cycle after, with the
       frame-memory protocol assertions
   * - DR-07
     - A core reset clears the pass-through, so capture writes during and just before it are lost.
     - high
     - The pass-through has no reset and is flushed by the capture block's own valid.
     - ``test=core_reset``, every word checked two cycles later
   * - DR-08
     - The configuration toggle misses a reset on either side, so the core and the ring disagree
       after an even number of writes, and a frame start between two writes applies half a change.
     - high
     - The core asks for a copy after its reset, the ring republishes after its own, and software
       publishes through ``COMMIT``.
     - ``test=ring_regs``, ``test=ring_reset``, each reset after an even and an odd number of writes
   * - DR-09
     - One configuration copy serves stages holding tiles of two frames, so a change hits tiles
       already tokenized.
     - high for revision B
     - A snapshot taken at each frame's first pixel travels with every tile.
     - ``test=ring_regs``, enable and palette bit toggled between one-tile frames with three in flight
   * - DR-10
     - The rotator cut carries 600 to 900 west-east wires, against about 560 Metal3 tracks in a
       270 um band.
     - medium
     - The window band uses Metal3 and Metal5 and is at least 350 um tall.
     - first global route, overflow and congestion at the rotator
   * - DR-11
     - The SRAMs latch their inputs late, so about 600 write and address pins miss hold by about
       0.75 ns with balanced clocks.
     - medium
     - SRAM clock pins on an early branch about 0.8 ns ahead of the registers.
     - clock tree run, hold at both corners, hold-buffer count and SRAM clock arrival
   * - DR-12
     - The cell estimate left out the buffer trees that the fanout limit of 8 forces, so four engines
       would land near 34,000 cells.
     - medium
     - The estimate includes the trees, the count as placed is defined before the clock tree, and
       ``NUM_ENGINES`` is set from the first synthesis and placement.
     - first placement run, counts for 3, 4 and 5 engines
   * - DR-13
     - With 40 um macro halos the 48% outline gives 64 to 70% density over the placeable area.
     - medium
     - Halos of 10 um, 20 um on the pin edge, and placeable density reported beside utilization.
     - ``scripts/check_floorplan``, first placement run
   * - SR-1
     - After a core reset the encoder guesses which buffer holds the previous frame. If capture went
       on alternating, it matches against a buffer partly overwritten by the next frame, and the
       decoder copies from another frame without any error.
     - high
     - ``pix_buffer`` is sampled with each frame's first pixel, the previous frame is read from the
       buffer the last frame named, and ``PREV_VALID`` needs the two numbers to differ.
     - ``test=buffers``, buffer numbers alternating across a core reset
   * - SR-2
     - A core reset cuts a tile packet before its ``cs_last``. The packetizer takes the following
       frame header as tile data, and the frame cannot be decoded while later frames use it as
       reference.
     - high
     - ``cs_first`` marks the frame header word, and the packetizer drops an unfinished packet when it
       sees it.
     - ``test=core_reset``, the testbench splitting packets by ``cs_first`` alone
   * - SR-3
     - ``core_rst_n`` falling shortly before an edge closes ``fm_rsp_ready`` while the controller
       still takes a beat, so the guard's count is one short and a later refill is shifted.
     - high
     - The core reset is asserted on a ``core_clk`` edge, the guard's ports close from a register,
       and the rest of the core is reset a cycle later. Asynchronous assertion remains only while both
       resets are low.
     - ``test=core_reset`` at several phases with beats flowing, responder beat-count assertion
   * - SR-4
     - A single choice per pixel cannot decide palette coding at the end of a tile. A 17th color in
       the last pixel leaves palette-coded pixels without ordinary symbols, and engine hits leave
       pixels without an index.
     - high for revision B
     - Every token carries its ordinary kind and residuals and, in revision B, a palette index and
       flag in bits 12 to 8. Both histograms are counted, and the builder chooses per tile.
     - revision B ``test=screen`` with a 17th color at pixel 255
   * - SR-5
     - Bytes sent right after a ring reset are lost while the node is still in reset, and the node
       then takes a later byte as the start of a message.
     - high
     - ``ring_in_ready`` and ``ring_out_ready``, low in reset, and first flags on byte 0. After reset
       the node drops bytes until a first flag.
     - ``test=ring_reset`` with a byte in the first cycle after
   * - SR-6
     - With 3 refill writes per 16 accesses a column takes 256 cycles plus latency, so the encoder
       falls to 0.86 pixel a cycle and misses 60 Hz.
     - high
     - Refill takes every access the engines and the current-tile write leave free (7 of 16 with four
       engines) and every cycle without a pixel. A column then takes 144 cycles plus latency.
     - ``test=workload`` at 20 to 60 cycles of latency, ``test=stalls``
