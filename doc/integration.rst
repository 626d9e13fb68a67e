=============================
Privas-SCC integration notes
=============================

Privas-SCC is one flat hard block, ``privas_scc``, placed in the chip top between the capture block
on the west, the DRAM controller on the north and the network packetizer on the east. Its outline is
a rectangle of about 2:1 with the long side west to east. Until RTL freeze the core is planned at
about 2,300 x 1,150 um, and the abstract of each release gives the exact outline and pin positions.

The block routes signals on Metal1 to Metal5 and its power grid on Metal5 and TopMetal1. TopMetal2
belongs to the chip top, and the block puts nothing on it.

Edges and pins
==============

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Neighbour
   * - west
     - pixel input (``pix_``), at the height of the entropy band
     - capture block
   * - west
     - pass-through input (``thru_in_``), at the height of the south macro row
     - capture block
   * - north
     - frame-memory read port (``fm_``), over one street between the macro columns
     - DRAM controller
   * - east
     - stream output (``cs_``), at the height of the entropy band
     - network packetizer
   * - east
     - pass-through output (``thru_out_``), at the height of the south macro row
     - DRAM controller write path
   * - south
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, register ring (``ring_``), scan
       (``scan_``)
     - clock and reset generation, ring neighbours, test controller

The pass-through pins sit at the same height on both edges, so the chip top can run the capture
write path straight through the block. The port budgets that the neighbours must meet are in the
port timing table of the specification. They are counted from the mean clock arrival at the block's
port registers, with ``sg13g2_buf_4`` as the assumed driver and 10 fF as the assumed load.

Clocks and resets
=================

``core_clk`` runs at 133 MHz and ``ring_clk`` at 25 MHz, with no relation between them. The
crossings between them hold for any ``ring_clk`` period from 2 to 8 ``core_clk`` periods. In the
``shift`` mode both run at 25 MHz with ``scan_mode`` high. ``scan_en`` and ``scan_mode`` must be low in
the ``func`` mode. The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, and each stays
within one clock domain.

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time without a clock.
Each domain may be reset alone while the other runs, and the interface specification gives what each
does. The release needs the domain's clock. The core's ports open at the third ``core_clk`` edge
after ``core_rst_n`` rises, and the ring takes its first byte at the fifth ``ring_clk`` edge at the earliest after
``ring_rst_n`` rises. Asserting both
resets together resets everything, including the frame-memory guard that remembers owed response
beats. The chip top must therefore reset the DRAM controller's read port for this block whenever it
holds both resets low at once, and never while only ``core_rst_n`` is low.

After a core reset the encoder clears its color cache for 256 cycles with ``pix_ready`` low, then
takes and drops pixels until the next frame start. After a ring reset the registers are back at their
defaults, with the encoder disabled.

Pixel input and frame buffers
=============================

The capture block sends pixels tile by tile, tiles in raster order and pixels inside a tile in
raster order, with ``pix_sof`` on pixel 0 of tile 0. The encoder holds the pixel with ``pix_sof``
for about 200 cycles while it sets the frame up, and then takes one pixel a cycle. Pixels outside a
frame are taken and dropped at one every two cycles. A 1080-line frame is padded to 68 tile rows. The
capture block writes the same frame into frame memory in the tile layout of the interface
specification, through the pass-through.

Capture uses two frame buffers at ``BASE0`` and ``BASE1`` and tells the encoder which one each frame
goes to. The capture block must follow these rules:

* Drive ``pix_buffer`` with the number of the buffer that this frame is written to, together with the
  pixel that has ``pix_sof`` high.
* Write consecutive frames to alternate buffers. The encoder uses previous-frame matches only when
  the two numbers differ, so two frames in a row in one buffer cost compression, not correctness.
* Keep its own buffer numbering across a core reset of the encoder. The encoder never guesses the
  number, so the numbering must always tell which buffer holds which frame.
* Send every write of frame f through the pass-through before offering the first pixel of frame f+1,
  because the encoder reads frame f as the previous frame from then on.
* Start overwriting the buffer of frame f-1 with frame f+1 only after the encoder has taken the
  pixel of frame f+1 that has ``pix_sof`` high. By then the encoder has read everything it needs of
  frame f-1.

The DRAM controller must return read responses in request order, and it must order a read after any
write to the same address that reached it earlier. The encoder keeps at most four read requests of
48 beats outstanding.

Pass-through
============

The capture block's 144-bit write path enters on the west edge and leaves on the east edge exactly
two ``core_clk`` cycles later, in every cycle. Both neighbours depend on that latency. The two
register stages have no reset and no back-pressure, so neither reset of the block affects the capture
block's writes. The capture block's own valid flushes the stages. The chip top must hold
``thru_in_valid`` low for the first two ``core_clk`` cycles after power-up, or ignore
``thru_out_valid`` for those cycles.

In the ``shift`` mode the two stages are part of the scan chains, so ``thru_out_valid`` carries scan
data. The chip top keeps the DRAM controller's write port idle in test mode.

Stream output
=============

The stream is a sequence of packets, each ending with ``cs_last``. A frame header is a packet of one
word, marked with both ``cs_first`` and ``cs_last``, and each tile is one packet of at most 99 words.
A core reset of the encoder can cut a packet off before its ``cs_last``. After the reset the next
word is always a frame header with ``cs_first`` high, with frame number 0 and without the
previous-frame flag, so the remote decoder can restart there.

The packetizer must discard an unfinished packet when it sees ``cs_first``, and must rely on nothing
else, such as the encoder's reset, to find packet boundaries. It may cut network packets at any
``cs_last``.

Register ring
=============

The ring runs on ``ring_clk`` with valid and ready in both directions. The upstream node must hold a
byte until ``ring_in_ready`` is high, and the block holds a byte on ``ring_out`` until
``ring_out_ready`` is high. ``ring_in_ready`` is low while the ring logic is in reset, so no byte is
lost at the end of a reset. It also stays low in the first cycle after the reset. Every message is
three bytes with ``*_first`` high on byte 0. After a reset the node drops bytes until one with
``ring_in_first`` high arrives. The node number is the parameter ``NODE_ID`` (default 1). The node
forwards a message once it has taken all three bytes, and passes at most one message every 4
``ring_clk`` cycles.

Power
=====

The block's supply pins are its TopMetal1 straps, which run south to north over the whole height of
the block. The chip top feeds them from its TopMetal2 grid with vias where the two cross. The block
has one supply net and one ground net, and the SRAMs' array supply is connected to the core supply
inside the block.

The static IR drop limit of the block, 3% of the supply on each rail, is the block's own share,
measured from its TopMetal1 pins to every cell. The chip top keeps the rest of the chip's budget for
its own grid from the pads to those pins, because the two drops add. For example, a chip budget of
5% leaves the chip top 2% at the block's pins.

Revisions A and B
=================

Both revisions are delivered, each with GDS, netlist, constraints, abstract (LEF), timing model
(Liberty) and parasitics. Revision B keeps revision A's outline, pin positions and order, macro
placement and power grid, so the chip top can take either one without a change to its floorplan. The
netlists and timing models differ.

Revision A has no palette mode. Its ``PALETTE_EN`` bit is stored and read back but has no effect,
and the ``PARAMS`` register reads revision 0. Revision B adds palette coding, enabled by
``PALETTE_EN``, and reads revision 1. A revision B encoder sends palette tiles only while
``PALETTE_EN`` is set, so software must leave it clear until the thin-client decoder firmware
accepts the new tile type.
