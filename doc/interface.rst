==============================
Privas-SCC interface
==============================

The encoder takes pixels from the capture block on the west edge, reads previous frames from the DRAM
controller on the north edge, and sends the coded stream to the network packetizer on the east edge.
Software configures it over the register ring on the south edge. The capture block's write path to DRAM
passes through the block from west to east. Values are unsigned unless stated.

Ports
=====

Every data port uses valid and ready. A transfer takes place at a rising clock edge at which both are
high. The block never drops a valid it has raised before the transfer, except when a core reset cuts
off ``cs_valid``, a ring reset cuts off ``ring_out_valid``, or both resets low together cut off
``fm_req_valid``, and it holds its data stable while it waits. The column "in reset" gives the value
of an output while the logic behind it is in reset.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, 133 MHz or 150 MHz by grade (25 MHz in the ``shift`` mode)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in the ``func`` mode (see Test mode)
   * - ``scan_mode``
     - in
     - 1
     - test mode, low in the ``func`` mode. Holds the clock gates of the RTL open and passes the reset
       pins straight through the reset synchronizers (see Test mode).
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, low in the RTL until the chains are stitched

Pixel input (core_clk)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Port
     - Dir
     - Width
     - In reset
     - Function
   * - ``pix_valid``
     - in
     - 1
     -
     - a pixel is offered
   * - ``pix_ready``
     - out
     - 1
     - 0
     - the encoder takes the pixel
   * - ``pix_data``
     - in
     - 24
     -
     - {R[23:16], G[15:8], B[7:0]}
   * - ``pix_sof``
     - in
     - 1
     -
     - high with pixel 0 of tile 0 of a frame, low with every other pixel
   * - ``pix_buffer``
     - in
     - 1
     -
     - number of the frame buffer (0 or 1) into which the capture block writes this frame. Sampled
       while the pixel that has ``pix_sof`` high waits to be taken or, for a pixel that cuts an open
       frame, when it is taken.

Frame memory (core_clk)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Port
     - Dir
     - Width
     - In reset
     - Function
   * - ``fm_req_valid``
     - out
     - 1
     - see below
     - a read request is offered
   * - ``fm_req_ready``
     - in
     - 1
     -
     - the controller takes the request
   * - ``fm_req_addr``
     - out
     - 28
     -
     - first address, in 128-bit words
   * - ``fm_req_len``
     - out
     - 6
     -
     - number of beats, always 48 (one tile)
   * - ``fm_rsp_valid``
     - in
     - 1
     -
     - a response beat is offered
   * - ``fm_rsp_ready``
     - out
     - 1
     - 0
     - the encoder takes the beat. Driven straight from a register.
   * - ``fm_rsp_data``
     - in
     - 128
     -
     - response data, beats in request order

Stream output (core_clk)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Port
     - Dir
     - Width
     - In reset
     - Function
   * - ``cs_valid``
     - out
     - 1
     - 0
     - a stream word is offered
   * - ``cs_ready``
     - in
     - 1
     -
     - the packetizer takes the word
   * - ``cs_data``
     - out
     - 64
     -
     - stream word, first bit of the stream in bit 63
   * - ``cs_first``
     - out
     - 1
     -
     - high with the word of a frame header packet
   * - ``cs_last``
     - out
     - 1
     -
     - high with the last word of every packet

Pass-through (core_clk)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Function
   * - ``thru_in_valid``
     - in
     - 1
     - capture write valid
   * - ``thru_in_data``
     - in
     - 144
     - capture write data
   * - ``thru_out_valid``
     - out
     - 1
     - ``thru_in_valid`` delayed by exactly two ``core_clk`` cycles
   * - ``thru_out_data``
     - out
     - 144
     - ``thru_in_data`` delayed by exactly two ``core_clk`` cycles

The pass-through has no back-pressure and no reset. Its output at edge t+2 equals its input at edge
t in every cycle, also during and after a reset of either domain. After power-up its outputs are
unknown until two cycles of ``core_clk`` have passed.

Register ring (ring_clk)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Port
     - Dir
     - Width
     - In reset
     - Function
   * - ``ring_in_valid``
     - in
     - 1
     -
     - a byte is offered by the upstream node
   * - ``ring_in_ready``
     - out
     - 1
     - 0
     - the node takes the byte. Also low in the first cycle after a ring reset.
   * - ``ring_in_first``
     - in
     - 1
     -
     - high with byte 0 of a message
   * - ``ring_in_data``
     - in
     - 8
     -
     - message byte
   * - ``ring_out_valid``
     - out
     - 1
     - 0
     - a byte is offered to the downstream node
   * - ``ring_out_ready``
     - in
     - 1
     -
     - the downstream node takes the byte
   * - ``ring_out_first``
     - out
     - 1
     -
     - high with byte 0 of a message
   * - ``ring_out_data``
     - out
     - 8
     -
     - message byte

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Function
   * - ``NUM_ENGINES``
     - 3
     - number of match engines, 3 to 5
   * - ``NODE_ID``
     - 1
     - 6-bit node number on the register ring

Frames and pixels
=================

A frame is W x H tiles of 16x16 pixels, where W is the ``WIDTH`` register and H the ``HEIGHT``
register (1 to 255, and a value of 0 counts as 1). Pixels arrive tile by tile, tiles in raster order
(tile n = ty * W + tx), and pixels inside a tile in raster order (p = row * 16 + col). A 1080-line
frame is padded to 68 tile rows by the capture block.

A frame starts with the pixel that has ``pix_sof`` high. When the core is idle it does not take that
pixel at once: it latches its configuration snapshot (the published copy of the registers that it
holds) and samples ``pix_buffer``, two ``core_clk`` edges after ``pix_valid`` rises with ``pix_sof``
at the earliest. It then sets the frame up, fills the window for tile 0 and prepares row 0 while the
pixel waits with ``pix_ready`` low, and takes it only then. A pixel with ``pix_sof`` high that cuts
an open frame is taken like a pixel of that frame and held inside while the new frame is set up, and
the snapshot and ``pix_buffer`` are latched two ``core_clk`` edges after it is taken. This
took about 200 cycles in the workload run, at a read latency of 20 to 60 cycles. The frame ends after
W * H * 256 pixels. If the core holds no published copy yet (``STATUS`` bit 1 low, after a core
reset), the frame start waits until the copy arrives, and then uses it.

If the snapshot has ``ENABLE`` low, nothing is sent for the frame and its pixels are taken and
dropped. So is a pixel with ``pix_sof`` low while no frame is open (after a reset, or after a frame
has ended). Dropped pixels are taken at one every two cycles.

A pixel with ``pix_sof`` high always starts a new frame. If the previous frame was incomplete, its
partial tile is dropped, its complete tiles are sent as usual, and the new frame follows with its own
header and ``PREV_VALID`` low. A frame cut inside its first tile sends nothing, not even its header,
and still takes a frame number, so the next frame's number is one higher. The run ``test=cut_frame``
covers these cases on revision A: cuts inside a tile, on a tile boundary, inside tile 0 and after one
pixel.

Registers
=========

The registers sit on the ring side. Every register is 8 bits wide at an 8-bit address. Writes go to
the staged registers, and reads return the staged value, not the published one. Every RW register
stores and reads back all 8 bits, including the bits that have no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x5C
     - block identifier
   * - 0x01
     - ``PARAMS``
     - RO
     - see bits
     - [7:4] revision (0 in revision A, 1 in revision B), [3] 1 where ``CACHE_OFF`` exists and 0
       otherwise, [2:0] ``NUM_ENGINES``
   * - 0x02
     - ``CTRL``
     - RW
     - 0x00
     - [0] ``ENABLE``, [1] ``PALETTE_EN`` (without effect in revision A), [2] ``CACHE_OFF``
       (see Cache off, without effect where ``PARAMS`` bit 3 reads 0)
   * - 0x03
     - ``WIDTH``
     - RW
     - 0x01
     - frame width in tiles
   * - 0x04
     - ``HEIGHT``
     - RW
     - 0x01
     - frame height in tiles
   * - 0x08 to 0x0B
     - ``BASE0``
     - RW
     - 0
     - base address of frame buffer 0 in 128-bit words, little-endian (0x08 holds bits 7:0). Bits
       31:28 are not used.
   * - 0x0C to 0x0F
     - ``BASE1``
     - RW
     - 0
     - base address of frame buffer 1, as ``BASE0``
   * - E + 0
     - ``ENGe_CTRL``
     - RW
     - 0
     - engine e = 0 to 4 at group address E: [0] ``ENABLE``, [1] ``THIS_FRAME`` (1 current frame at
       offset (16, 0), 0 previous frame)
   * - E + 1
     - ``ENGe_DX``
     - RW
     - 0
     - signed backward x offset of a previous-frame engine, valid from -16 to 16. Outside that
       range the engine is never offered.
   * - E + 2
     - ``ENGe_DY``
     - RW
     - 0
     - signed backward y offset of a previous-frame engine, as ``ENGe_DX``
   * - 0x20
     - ``COMMIT``
     - WO
     -
     - writing any value publishes all RW registers to the core. Reads return 0.
   * - 0x21
     - ``STATUS``
     - RO
     - 0
     - [0] ``PREV_VALID`` of the last frame the core started coding, taken while the core sets the
       frame up, at the latest when it takes the frame's second pixel; a frame with ``ENABLE`` low
       leaves it unchanged. [1] the core holds a published copy
   * - 0x22
     - ``FRAMES``
     - RO
     - 0
     - frames completely sent since the last core reset, modulo 256. A frame cut by the next pixel
       with ``pix_sof`` high is not counted.

The group address E is 0x10, 0x14, 0x18 and 0x1C for engines 0 to 3, and 0x24 for engine 4, whose group
would otherwise fall on ``COMMIT``. Engine registers for e at or above ``NUM_ENGINES`` exist and read
back, but have no effect. Writes to RO registers and to unmapped addresses are ignored, and unmapped
addresses read 0.

Publication
-----------

Writing ``COMMIT`` copies the staged registers into a held bank and flips a toggle. The core
synchronizes the toggle and then captures the bank, so it never sees half a change. The bank stays
unchanged for at least two ``ring_clk`` periods after each toggle edge, the one that a ring reset
makes included, and the core captures it
within four ``core_clk`` periods. The core uses the captured copy only from the next frame start on.
A publication reaches the core within 4 ``ring_clk`` periods and 4 ``core_clk`` periods after the
last byte of the ``COMMIT`` message is taken at ``ring_in``. Software therefore writes the registers
it wants to change, then ``COMMIT``. ``COMMIT`` is written only while ``core_clk`` runs: the
publication reaches the core as a toggle, so two ``COMMIT`` writes while ``core_clk`` is stopped
cancel, and the core keeps its copy while the registers read the new values.

After a ring reset the ring side publishes its defaults once. A core reset clears the core's copy,
which goes back to the register defaults. While the ring side sees the core without a copy, it
publishes its committed bank again (not the staged registers) every 4 ``ring_clk`` cycles, until the
core has captured it. ``STATUS`` bit 1 is the core's copy flag, synchronized to ``ring_clk`` and so
two ``ring_clk`` cycles late. It is low from a core reset until the copy has arrived.

``STATUS`` bit 0 and ``FRAMES`` come from a status bank that the core refreshes every 32 ``core_clk``
cycles and sends to the ring side in the same way. Take edge 1 as the first ``core_clk`` edge at which
``core_rst_n`` is high after a core reset. Refresh k (k = 1, 2, ...) then takes place at edge 32k + 3, or at
edge 32k in test mode. It loads ``FRAMES`` with the count of frames whose last stream word was taken at
least two edges before the refresh, and bit 0 with ``PREV_VALID`` of the last frame the core started
coding. The last stream word of a frame is the word with ``cs_last`` high that ends its last tile packet.
Between refreshes the bank holds.

Every refresh flips a toggle, which is therefore high after an odd number of refreshes since the core
reset. The ring side takes the bank at the third ``ring_clk`` edge after the toggle flips (two
synchronizer stages and the capture), and a read returns the bank that the ring side holds when byte 2
of the read is taken. A read therefore returns the last refresh that took place at least three
``ring_clk`` periods before its byte 2 was taken, and lags the core by up to 32 ``core_clk`` and three
``ring_clk`` periods. While ``core_clk`` is stopped no refresh takes place, so every read returns the
last one. For example, if the last word of the fifth frame is taken at the edge after a refresh and
``core_clk`` then stops for a while before the next one, ``FRAMES`` reads 4 until the clock runs again
and the next refresh has reached the ring side.

After a ring reset, ``FRAMES`` and ``STATUS`` bit 0 read 0 until the ring side has taken a bank. If the
toggle is high when the ring logic leaves reset, that happens at the third ``ring_clk`` edge after it.
If the toggle is low, it happens at the third ``ring_clk`` edge after the next refresh. During a core
reset they keep their last values, and they read 0 from the first refresh after it on. ``FRAMES`` is
counted in the core, so it always shows the count since the last core reset.

Register ring protocol
======================

The ring carries messages of three bytes on ``ring_clk``. Byte 0 has the first flag set.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - {cmd[1:0], node[5:0]}
   * - 1
     - register address
   * - 2
     - data. Write data for a write, any value for a read request, the register value for a read
       response.

.. list-table::
   :header-rows: 1

   * - cmd
     - Message
     - Node's action when node equals ``NODE_ID``
   * - 2'b00
     - no-op
     - forwards it unchanged
   * - 2'b01
     - write
     - performs the write and forwards the message unchanged
   * - 2'b10
     - read request
     - forwards it as a read response (cmd 2'b11) with byte 2 replaced by the register value
   * - 2'b11
     - read response
     - forwards it unchanged

Messages for other nodes are forwarded unchanged. The node forwards every message in order and sets
``ring_out_first`` on its byte 0. It acts on a message and starts forwarding it only when all three
bytes have been taken, so byte 0 leaves one ``ring_clk`` cycle after byte 2 was taken at the
earliest. At most one message passes every 4 ``ring_clk`` cycles.

A byte with ``ring_in_first`` high always starts a new message. If it arrives in the middle of a
message, the partial message is dropped and not forwarded. A byte with ``ring_in_first`` low that
does not continue a message is dropped. After a ring reset the node drops bytes until one with
``ring_in_first`` high arrives.

Example: to enable engine 1 at offset (-5, 3) on node 1 and start coding, software sends the writes
(0x41, 0x14, 0x01), (0x41, 0x15, 0xFB), (0x41, 0x16, 0x03), (0x41, 0x02, 0x01) and then
(0x41, 0x20, 0x00). A read request (0x81, 0x00, 0x00) comes back as (0xC1, 0x00, 0x5C).

Pixel coding
============

Color transform and prediction
------------------------------

Every pixel is transformed modulo 256 to c0 = R - G, c1 = G and c2 = B - G. Each channel is predicted
from transformed values inside the tile only, never across tiles, with a the left, b the upper and c
the upper-left neighbour:

.. list-table::
   :header-rows: 1

   * - Position
     - Prediction
   * - row 0, col 0
     - 0
   * - row 0, col > 0
     - a
   * - row > 0, col 0
     - b
   * - otherwise
     - clamp(a + b - c, 0, 255)

The residual r = (value - prediction) mod 256 is kept as a byte. Its signed value is s = r - 256 when
r >= 128, and s = r otherwise.

Residual classes and extra bits
-------------------------------

The class k of a signed residual s is 0 when s = 0, and otherwise the bit length of abs(s), from 1
to 8 (s = -128 has class 8). A residual of class k > 0 is followed by k extra bits, which hold s when
s > 0 and s + 2^k - 1 otherwise. A decoder reads v and takes s = v - 2^k + 1 when v < 2^(k-1), and
s = v otherwise.

.. list-table::
   :header-rows: 1

   * - s
     - Class
     - Extra bits
   * - -3
     - 2
     - 00
   * - -2
     - 2
     - 01
   * - 2
     - 2
     - 10
   * - 3
     - 2
     - 11
   * - -128
     - 8
     - 01111111
   * - 127
     - 7
     - 1111111

Color cache
-----------

The cache has 256 entries, indexed by the hash
h = R xor {G[6:0], G[7]} xor {B[5:0], B[7:6]}. Pixel i hits when entry h of pixel i holds its color,
where the entries have been written by every earlier pixel of the same frame. Every pixel writes its
color at its hash after its own lookup, whatever its token kind and whatever ``CACHE_OFF``. The cache
is empty at the start of every frame.

Match engines
-------------

Engine e has an offset (dx, dy) into the previous frame, or the offset (16, 0) into the current
frame when ``THIS_FRAME`` is set. The reference of the pixel at absolute position (X, Y) is the pixel
at (X - dx, Y - dy) of that frame. Engine e is offered for tile (tx, ty) when e < ``NUM_ENGINES``,
its ``ENABLE`` is set, and

* for a previous-frame engine, ``PREV_VALID`` is set for the frame, -16 <= dx <= 16,
  -16 <= dy <= 16, and the whole reference tile (16tx - dx to 16tx - dx + 15 across, 16ty - dy to
  16ty - dy + 15 down) lies inside the frame (0 to 16W - 1, 0 to 16H - 1),
* for a current-frame engine, tx >= 1.

An offered engine hits pixel p when its reference pixel's 24-bit RGB equals the pixel's.

Previous frame
--------------

``PREV_VALID`` of frame f is set exactly when all of these hold:

* frame f-1 was coded (its snapshot had ``ENABLE`` set) and all its W * H tiles were taken,
* no core reset has happened since frame f-1 began,
* frame f has the same W and H as used and the same bits 27:0 of ``BASE0`` and ``BASE1`` as frame
  f-1,
* ``pix_buffer`` of frame f differs from ``pix_buffer`` of frame f-1.

The previous frame is read from the base of the buffer that frame f-1 named, so frame f with
``pix_buffer`` = 1 reads frame f-1 from ``BASE0``. The decoder follows the flag in the frame header.

Per-pixel choice
----------------

The state L is the engine chosen for the previous pixel of the tile, or none. It is none at pixel 0
of every tile. Each pixel takes the first of these that applies:

1. MATCH(L), if L is an engine and engine L hits,
2. MATCH of the lowest-numbered engine that hits, if any engine hits,
3. CACHE(h), if the cache hits and the frame's ``CACHE_OFF`` is low,
4. RESIDUAL.

L becomes the chosen engine after a MATCH, and none otherwise. For example, with engines 0 and 2
both hitting pixels 10 to 20, and only engine 2 hitting pixels 5 to 9, pixels 5 to 20 are all
MATCH(2).

Tokens and histograms
---------------------

Token n of a tile is a 48-bit word at word n of the tile's buffer. The tokens are internal, but their
counts define the codes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:45]
     - kind. 0 RESIDUAL, 1 CACHE, 2 + e MATCH(e) for e = 0 to 4. Kind 7 is never used.
   * - [44:37]
     - cache index h for CACHE, 0 otherwise
   * - [36:29], [28:21], [20:13]
     - residual bytes r0, r1, r2, for every kind, because raw tiles need them
   * - [12]
     - new, the first pixel of the tile with this color (revision B, 0 in revision A)
   * - [11:8]
     - palette index (revision B, 0 in revision A)
   * - [7:0]
     - 0

Each tile has 35 counts: KIND[0..7], the number of tokens of each kind, and CLASS[ch][0..8] for
ch = 0, 1, 2, the number of RESIDUAL tokens whose channel ch residual has each class. Revision B
adds the palette counts of the tile, given under Palette mode.

Code construction
=================

The table builder makes one code per tile for each of four alphabets: KIND (8 symbols, counts
KIND[]) and CH0, CH1, CH2 (9 symbols each, counts CLASS[ch][]). The length limit is 7. Every alphabet
is built on its own, in these steps. Revision B builds a fifth alphabet, PAL, in the same way.

1. A symbol is used when its count is above 0. With no used symbol all lengths are 0. With exactly
   one used symbol, its length is 1 and all others are 0.
2. Otherwise the lengths come from Huffman merging over slots. Slot i starts with weight count[i]
   and the member set {i} for every used symbol i. Unused symbols have no slot. While more than one
   slot remains, A is the slot with the smallest weight, ties going to the lower slot number, and B
   is the smallest of the remaining slots, again ties to the lower number. Every member of A and of B
   gets 1 added to its length. Slot min(A, B) then holds weight w(A) + w(B) and the members of both,
   and slot max(A, B) is removed.
3. Every length above 7 becomes 7. Then, while K, the sum over used symbols of 2^(7 - length), is
   above 128, the used symbol with the largest length below 7 gets 1 added to its length. Ties go to
   the highest symbol number.
4. Canonical codes are assigned, MSB first, in order of (length, symbol). The first code is 0, and
   each next code is (code + 1) shifted left by the difference of the two lengths.

The tile's payload is
``sum_k KIND[k] * len_KIND[k] + 8 * KIND[1] + sum_ch sum_k CLASS[ch][k] * (len_CH[ch][k] + k)``
bits. The tile is sent CODED when its payload is below 6,144 bits, and RAW otherwise.

Examples:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Counts
     - Lengths
     - Codes
   * - KIND 150, 40, 40, 20, 6, 0, 0, 0
     - 1, 3, 2, 4, 4, 0, 0, 0
     - 0, 110, 10, 1110, 1111
   * - CH 1, 1, 2, 3, 5, 8, 13, 21, 200
     - 7, 7, 7, 7, 5, 4, 3, 2, 1
     - 1111100, 1111101, 1111110, 1111111, 11110, 1110, 110, 10, 0
   * - CH 0, 5, 0, 0, 0, 0, 0, 0, 0
     - 0, 1, 0, 0, 0, 0, 0, 0, 0
     - symbol 1 is 0

In the first example, symbols 1 and 2 tie at 40 after the merge of symbols 4 and 3 (weight 26). The
lower slot, 1, is merged with slot 3, so symbol 2 gets the shorter code. In the second, Huffman
merging gives symbols 0 to 3 the lengths 8, 8, 7, 6. After limiting to 7, K is 129, so symbol 3, the
highest symbol of length 6, goes to 7 and K becomes 128.

Stream format
=============

The stream is a sequence of packets of 64-bit words. Bits are packed MSB first, so the first bit of
the stream is ``cs_data[63]`` of the first word. Every packet ends on a word boundary, padded with
zeros, and its last word has ``cs_last`` high. Before tile 0 of every coded frame comes a frame
header packet, and then one tile packet per tile in tile order.

A core reset can cut a packet off before its ``cs_last``. The next word after the reset is always a
frame header with ``cs_first`` high, so a receiver drops any unfinished packet when it sees
``cs_first``.

Frame header
------------

The frame header is one word with both ``cs_first`` and ``cs_last`` high.

.. list-table::
   :header-rows: 1

   * - ``cs_data`` bits
     - Field
   * - [63:48]
     - sync, 16'h5CC5
   * - [47:40]
     - W, the frame width in tiles as used (a ``WIDTH`` of 0 is sent as 1)
   * - [39:32]
     - H, the frame height in tiles as used
   * - [31:16]
     - frame number, 0 for the first coded frame after a core reset, plus 1 for every coded frame,
       modulo 2^16
   * - [8]
     - ``PREV_VALID``
   * - [9]
     - ``PALETTE_EN`` of the frame's snapshot in revision B, 0 in revision A
   * - [12:10]
     - ``NUM_ENGINES``
   * - [15:13], [7:0]
     - 0

For example, the first frame after a core reset at 8x4 tiles with three engines has the header
0x5CC5_0804_0000_0C00.

Tile packet
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Content
   * - type
     - 2
     - 00 RAW, 01 CODED, 10 palette (revision B), 11 reserved
   * - tx
     - 8
     - tile column
   * - ty
     - 8
     - tile row

A RAW tile continues with the 256 residual triples (r0, r1, r2) as bytes in pixel order, 6,162 bits
in all, which pad to 97 words. A CODED tile continues with these fields:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Content
   * - engine e, for e = 0 to ``NUM_ENGINES`` - 1
     - 14
     - offered (1), this_frame (1), dx (6), dy (6), two's complement. A current-frame engine sends
       1, 1, 16, 0. An engine that is not offered sends 14 zeros.
   * - code lengths
     - 105
     - 3 bits each, KIND 0 to 7, CH0 0 to 8, CH1 0 to 8, CH2 0 to 8
   * - tokens
     - variable
     - 256 tokens in pixel order

Each token is its KIND code, followed by

* for CACHE, the 8-bit cache index,
* for RESIDUAL, for ch = 0, 1, 2, the CHch code of the class k and then its k extra bits,
* for MATCH, nothing.

A coded tile has at most 18 + 14 x ``NUM_ENGINES`` + 105 + 6,143 bits, so no tile packet is longer
than 99 words. A palette tile (type 10) is sent only by revision B and only in a frame whose
``PALETTE_EN`` is set. Its fields are given under Palette mode. Revision A never sends type 10, and
neither revision sends type 11.

Decoding
--------

A decoder rebuilds RESIDUAL and RAW pixels from the residuals with the predictor, CACHE pixels from
its own cache, and MATCH pixels from its copy of the previous decoded frame or from the current frame.
Palette pixels come from the tile's color list (see Palette mode). Every decoded pixel then writes
its color into the decoder's cache at its hash. A decoder can start at any frame whose header has
``PREV_VALID`` low.

Palette mode (revision B)
=========================

Revision B can send a tile of 16 colors or fewer as a palette tile (type 10). Each pixel of such a
tile is a code for its 4-bit palette index, and each color travels once, as the residual bytes of
the first pixel that has it. The mode is enabled by ``PALETTE_EN`` (``CTRL`` bit 1). Every pixel still
gets its ordinary token as in revision A, and the tile type is chosen once the whole tile is counted,
so a tile that is not sent as type 10 is revision A's packet for it, bit for bit.

Palette of a tile
-----------------

The palette of a tile is a list of up to 16 distinct colors, each the 24-bit ``pix_data`` value as
received. The list is empty at pixel 0 of every tile. Taking the pixels in order, with n the number
of colors listed before pixel p:

* if the color of pixel p is entry j of the list, pixel p has index j and is not new,
* otherwise, if n < 16, the color becomes entry n, and pixel p has index n and is new,
* otherwise the tile overflows. Pixel p and every later pixel of the tile have no index, and the
  tile is never sent as type 10.

Indices are therefore numbered in order of first appearance, and a pixel is new exactly when its
index equals n. For example, pixels that are white, black, white and red get the indices 0, 1, 0
and 2, and the first, second and fourth are new. A pixel without an index has token bits [12:8] at
0. The list never outlives its tile, so a tile's palette does not depend on any earlier tile, frame
or reset.

Besides the 35 counts of revision A, each tile has these counts:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Count
     - Meaning
   * - PAL[0..15]
     - the number of pixels of the tile with index k
   * - n
     - the number of colors listed at the end of the tile, 1 to 16
   * - overflow
     - 1 when the tile overflowed. PAL[] and n are then not used.

Palette code
------------

The builder makes one more code per tile, for the alphabet PAL (16 symbols, counts PAL[]), by steps
1 to 4 of the code construction with the same length limit of 7. For example, the counts 229, 14
and 13 give the lengths 1, 2 and 2 and the codes 0, 10 and 11, and a tile of one color gets the
length 1 and the code 0 for index 0.

Palette tile
------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Content
   * - type
     - 2
     - 10
   * - tx
     - 8
     - tile column
   * - ty
     - 8
     - tile row
   * - code lengths
     - 48
     - 3 bits each, PAL 0 to 15
   * - tokens
     - variable
     - 256 tokens in pixel order

Each token is the PAL code of the pixel's index. When the pixel is new, its residual bytes r0, r1
and r2 (24 bits, as in a RAW tile) follow the code. A palette tile carries no engine fields, and the
new colors travel only inline, so its length before padding is

``P = 18 + 48 + sum_k PAL[k] * len_PAL[k] + 24 * n``

bits. P is at most 2,242 bits, which pads to 36 words.

A decoder keeps the tile's color list, empty at the start of the tile, and decodes each token as
follows. It reads a PAL code, which gives an index j. If j is less than the length of the list, the
pixel is entry j. If j equals the length, the pixel is new: the decoder reads r0, r1 and r2,
rebuilds the pixel from them with the predictor like a RAW pixel, and appends its color to the
list. An index above the length is an error. The predictor of a new pixel uses the tile's decoded
pixels before it, whatever kind they were, and every pixel of the tile writes the decoder's cache at
its hash in pixel order, as in any other tile.

Choice of the tile type
-----------------------

In revision A a tile is CODED when its payload is below 6,144 bits and RAW otherwise. Call L the
length of that packet before padding, C = 18 + 14 x ``NUM_ENGINES`` + 105 + payload for a CODED tile
and R = 6,162 for a RAW tile. Revision B sends the tile as type 10 exactly when

* the ``PALETTE_EN`` of the tile's frame is set,
* the tile did not overflow, and
* P < L.

Otherwise the tile is sent as in revision A. An exact tie, P = L, goes to CODED or RAW. Since P never
exceeds 2,242 bits, a tile of 16 colors or fewer that would be RAW is always sent as type 10 when the
mode is enabled.

These examples assume three engines with only engine 0 enabled, as the (16, 0) engine, and a tile
at tx >= 1 that equals its west neighbour, so that every pixel is MATCH(0). The payload is then 256
bits (one used KIND symbol of length 1), and C = 18 + 42 + 105 + 256 = 421.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Tile
     - Palette packet
     - Sent as
   * - all white
     - n = 1, PAL[0] = 256 of length 1, P = 18 + 48 + 256 + 24 = 346
     - type 10, since 346 < 421
   * - three colors, first seen in this order, on 229, 14 and 13 pixels
     - lengths 1, 2, 2, P = 18 + 48 + 229 + 2 x 27 + 3 x 24 = 421
     - CODED, since the tie goes to CODED
   * - 17 colors, the 17th first seen at pixel 255
     - the tile overflows at pixel 255
     - CODED or RAW, as in revision A

The all-white tile at (1, 0) is sent as 10, 00000001, 00000000, the lengths 001 and 45 zeros, then
the code 0 with the residual bytes 0x00, 0xFF and 0x00 of pixel 0 (white is c0 = 0, c1 = 255,
c2 = 0 after the transform, predicted by 0), then 255 codes 0. That is 346 bits in six words, which
begin 0x8040_0800_0000_0000 and 0x001F_E000_0000_0000, and four zero words.

Enable and configuration
------------------------

``PALETTE_EN`` reaches the core like every other configuration bit. It is published by ``COMMIT`` and
taken into the frame's configuration snapshot at the frame's first pixel, and the snapshot travels
with every tile of the frame through tokenize, build and emit. All tiles of a frame therefore use
one value, which the frame header carries in bit 9. A write to ``CTRL`` and its ``COMMIT`` while a
frame is coded take effect from a later frame, by the rule for a ``COMMIT`` while a frame starts.

With ``PALETTE_EN`` low, revision B's stream equals revision A's bit for bit, headers included. With
it set, the frame header has bit 9 set, and every tile that is not sent as type 10 equals revision
A's packet for it. ``PARAMS`` reads revision 1 in revision B.

Resets in a palette tile
------------------------

A palette tile behaves under a reset like any other tile:

* A core reset alone loses the tiles in flight with their palettes, counts and codes, and a palette
  packet being sent is cut off without its ``cs_last``. The frame after the reset starts new
  palettes at its first pixel and uses the ``PALETTE_EN`` of the committed bank, which the ring side
  publishes again.
* A ring reset alone returns ``CTRL`` to 0, so ``PALETTE_EN`` and ``ENABLE`` fall. The core finishes
  the frame in progress with its snapshot, so the tile being gathered and the rest of the frame are
  chosen and sent with the frame's ``PALETTE_EN``. Later frames are dropped until software enables
  the encoder again.
* Both resets together act as a core reset for the stream.

Decoder state
-------------

A decoder of revision B's stream tracks the state below. No palette, code or count is carried from
one tile to the next.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - Use across a palette tile
   * - color cache
     - cleared at every frame header. Every pixel of a palette tile writes its color at its hash, in
       pixel order, so later tiles can hit on palette colors.
   * - current frame
     - a palette tile's pixels feed the (16, 0) engine of the next tile
   * - previous frame
     - the last whole decoded frame, palette tiles included, for previous-frame engines
   * - frame header fields
     - W, H, frame number, ``PREV_VALID``, ``PALETTE_EN`` and ``NUM_ENGINES``. Type 10 in a frame
       whose ``PALETTE_EN`` is low is an error.
   * - tile position
     - the number of tiles of the frame decoded so far
   * - color list
     - inside one palette tile only, up to 16 colors
   * - transformed pixels of the tile
     - inside one tile only, for the predictor

Cache off
=========

Release 1.4 adds ``CACHE_OFF`` (``CTRL`` bit 2) to both revisions of the 133 MHz grade. Software can
tell that a design has it from ``PARAMS`` bit 3, which reads 1. Elsewhere (the 150 MHz grade and
earlier releases) bit 2 is stored and read back without effect, and ``PARAMS`` bit 3 reads 0.

When the frame's configuration snapshot has ``CACHE_OFF`` set, no pixel of the frame is coded as
CACHE. The choice takes the cache as missing, so a pixel that would have been CACHE(h) becomes the
RESIDUAL that it would be with no cache at all, and KIND[1] is 0 in every tile of the frame. Nothing
else changes. The cache is still looked up and written by every pixel, the predictor and the
residuals are the same, and the stream format has no new field, so the frame header does not show the
bit. A decoder without a color cache can therefore decode such a frame, and a decoder with one
decodes it as any other frame. For example, a pixel in row 0 that repeats its left neighbour with no
engine hitting is CACHE(h) with the bit low, and RESIDUAL with three residuals of class 0 with the bit
set.

``CACHE_OFF`` reaches the core like every other configuration bit. ``COMMIT`` publishes it, the frame's
snapshot takes it at the frame start, and the bit then travels with every tile of the frame to the
choice. All pixels of a frame use the frame's own value. That holds for the last pixels too when the
next frame's first pixel is already waiting at the port, although the core then takes the next snapshot
before those pixels are coded. A reset acts on it as on ``PALETTE_EN``. A core reset clears the core's
copy to 0 until the ring side publishes its committed bank again, and a ring reset returns ``CTRL`` to 0
while the frame in progress keeps its snapshot.

In revision B the palette gather and the palette code are unchanged. The choice of the tile type
compares P with the length L of the tile's CODED or RAW packet, which in a frame with ``CACHE_OFF``
set holds no CACHE token. With both bits set, the tile type follows the rule under Choice of the tile
type with that L.

Frame memory
============

A frame at base B holds its tiles in raster order, 48 words a tile. Tile n starts at word address
B + 48n, and tile row r occupies words B + 48n + 3r to B + 48n + 3r + 2. In the 384 bits of a tile
row, pixel i (column i) occupies bits [24i+23:24i] in the ``pix_data`` format, and word 3r + k holds
row bits [128k+127:128k].

Every request reads one whole tile of the previous frame (address B + 48n, length 48), where B is ``BASEb`` of
the buffer b that the previous frame named. Requests are made only for frames with ``PREV_VALID`` set and at
least one enabled previous-frame engine whose offsets lie within -16 to 16. For each tile n of such a frame,
in raster order, the window fetches its column: the tiles n - W, n and n + W that lie inside the frame. The
columns of tiles 0 and 1 are requested once the frame is set up and that of tile n + 2 once tile n has
started, so the first two columns of a tile row load while the row before ends, a frame one or two tiles wide
reads some tiles twice, and under stalls a column can be requested after the frame's last pixel. The fetch of
a frame stops at the edge after the one that takes the next frame's pixel with ``pix_sof`` high or, when that
pixel waits at the port with no frame open, at the edge after the first one at which it waits so: in either case
no later than the edge after the one that takes it. After the stop edge the port presents at most one more
request of the stopped frame: the one then waiting for ``fm_req_ready`` or, when none waits, one that it first
presents at the stop edge itself. That request stays offered until ``fm_req_ready`` takes it, also when the frame
was cut; no other request of the stopped frame follows, and the next frame's first request comes only after it
has been taken. The timing of the requests is otherwise free. At most four requests are outstanding, counting
one that waits for ``fm_req_ready``. Responses must come back in request order. While a request waits for
``fm_req_ready``, ``fm_req_addr`` and ``fm_req_len`` stay stable.

``fm_rsp_data`` goes straight into the window's refill registers, which load at the edge that takes
the beat, and ``fm_rsp_valid`` goes straight into a register and the load enables of those registers.
A beat taken at edge n is written into the window's banks at edge n + 1 at the earliest.
``fm_rsp_ready`` is driven by a register that the encoder sets at each edge for the cycle that
follows, so a beat offered while it is high is always taken. The window decides the ready of cycle c
in cycle c - 1. It sets it low when both of these hold, and high otherwise:

* A beat taken at the end of cycle c could be the third beat of a tile row. That is the case when two
  beats of the row were taken by the end of cycle c - 2, or one was and ``fm_rsp_ready`` is high in
  cycle c - 1, so that the second could still come at the end of c - 1.
* The row before it is not written into the banks by the end of cycle c - 1. A complete row is
  written in the first cycle after the edge that takes its third beat in which no engine read and no
  current-tile write uses the banks, so this needs banks busy in cycle c - 1.

While pixels issue, the current-tile write and the engine reads hold the banks for up to
2 * ``NUM_ENGINES`` + 1 consecutive cycles of every 16, so ``fm_rsp_ready`` is low for at most that
many cycles in a row, at any time. Because the ready is decided a cycle early, such a run ends with
a cycle in which the banks are already free. When the controller leaves a cycle without a beat, a beat
that would only have been the second of its row can be held back as well, and the shifted row phase can
make a later beat wait for a whole run, so one missing beat can delay later beats by up to
2 * ``NUM_ENGINES`` + 1 cycles. With three engines and a beat offered in every cycle, the port takes
about 12 beats in every 16 cycles while pixels issue, and one beat a cycle while none issue.
``fm_rsp_ready`` can also be high while nothing is owed, and no beat moves then.

The frame-memory guard tracks the response beats still owed and any request still waiting for
ready. It is reset only while both resets are low, and it keeps the port consistent across a core
reset alone as described under Resets.

Resets
======

A reset of one domain alone leaves the other domain running. No port accepts a transfer while the
logic behind it is in reset.

Core reset alone
----------------

``core_rst_n`` is sampled on ``core_clk`` for both assertion and release. Take edge 1 as the first
``core_clk`` edge at which ``core_rst_n`` is low. The frame-memory response port closes after edge 2
and the ``pix_`` and ``cs_`` ports after edge 3, so apart from a request that was already waiting no
transfer takes place on these ports at edge 4 or later until the reset has ended. Transfers before
then complete normally and are counted. On release, with edge 1 the first edge at which
``core_rst_n`` is high, the frame-memory guard opens after edge 2 and sets ``fm_rsp_ready`` at edge 3,
so the ready is low up to and including edge 3 and a beat owed from before the reset is taken at
edge 4 at the earliest. The rest of the core leaves reset after edge 3. A core reset alone:

* empties the pipeline and loses the tiles in flight, so the packet being sent is cut off without
  its ``cs_last``,
* keeps the registers on the ring side, which publishes its committed bank to the core again,
* holds ``pix_ready`` low for the reset and for the 256 cycles that clear the cache afterwards,
* drops pixels until the next pixel with ``pix_sof`` high, whose frame has ``PREV_VALID`` low and
  frame number 0,
* restarts the stream with a frame header with ``cs_first`` high: the first header sent after the
  reset has ``PREV_VALID`` low and number 0, or one more for each frame cut inside its first tile,
  which sends nothing,
* restarts ``FRAMES`` at 0,
* keeps ``fm_req_valid`` high for a request that was waiting when the reset came, until the
  controller takes it, and raises no new request while the core is in reset,
* holds ``fm_rsp_ready`` low while the core is in reset. From edge 4 of the release on, it takes and
  drops exactly the beats still owed, with ``fm_rsp_ready`` high, and none of them reaches the
  window. Beats taken before the port closed are lost with the window's contents. New requests wait
  until nothing is owed.

When beats are owed, this is one cycle later than in release 1.2, whose guard drove
``fm_rsp_ready`` through gates from its reset and its count of owed beats and took the first owed
beat at edge 3 (edge 1 in test mode, see below). Both grades build from one RTL, so both have the later
edge. With nothing owed the ready rises at the same edge as in release 1.2, edge 3 (edge 1 in test
mode).

Ring reset alone
----------------

``ring_rst_n`` is asserted asynchronously. Take edge 1 as the first ``ring_clk`` edge at which
``ring_rst_n`` is high. The ring logic leaves reset at edge 3 and raises ``ring_in_ready`` at edge 4,
so the first byte can be taken at edge 5. ``ring_out_valid`` is low from the assertion until a message
has been taken after the release, and a message that was being forwarded is cut off. The registers
return to their defaults, which disable the encoder, and the ring side publishes them once, at
edge 6. The held bank keeps the copy it had from the assertion until then, so a frame uses either
that copy or the defaults, whole. The core finishes the frame in progress with the values it latched.
A frame whose pixel with ``pix_sof`` is first offered later than 7 ``ring_clk`` and 4 ``core_clk``
periods after ``ring_rst_n`` rises uses the defaults and is dropped, as are the following frames until
software enables the encoder again. A frame that starts earlier may still use the previous copy.

Both resets
-----------

While both resets are low, the control logic of the core, the guard and the ring is reset at once,
asynchronously. Any overlap of the two low periods counts, however short, such as the skew of a few
hundred picoseconds when the chip top releases one reset and asserts the other in one write. The
guard then forgets any owed beats and drops ``fm_req_valid``, even for a request that was waiting for
``fm_req_ready``. The chip top therefore either resets the DRAM controller's read port with every
overlap, so that it drops its own outstanding responses to this port at the same time, or keeps the
two low periods apart. Release is synchronous in each domain as above.

Test mode
---------

``scan_mode`` high puts the block in test mode, in which a tester drives its clocks and resets
directly. It changes three things:

* Each reset synchronizer passes its pin straight through a multiplexer cell on its output. The core
  logic is then reset by ``core_rst_n``, the ring logic by ``ring_rst_n`` and the frame-memory guard
  while both are low, in each case asynchronously for both assertion and release.
* Every clock gate of the RTL is held open, so the registers behind it load at every ``core_clk``
  edge. These are the pixel history and the frame snapshot of the ingest, the refill gather registers
  of the window, the first row of the rotator, the segments of the engines, and the tile descriptors
  and histograms of the tokenizer.
* ``scan_en`` high shifts the scan chains, which the layout flow stitches through every register. It
  also opens the clock gates that synthesis adds for load enables. With ``scan_en`` low those gates
  work as in the functional mode and every register takes its functional input.

Since the gated registers load in every cycle, the encoder does not code correctly in test mode. Its
stream, its pixel timing and its frame-memory requests are not specified there, and after test mode
frames are coded only after a core reset. In test mode the capture block sends no pixel with ``pix_sof``
high, since the tokenizer's descriptors load in every cycle there. ``scan_mode`` changes only while no
frame is open and nothing is owed to frame memory. The register ring, the publication, the status refresh
and the pass-through have no clock gates and work as in the functional mode while ``scan_en`` is low,
apart from the reset timing below. Edge 1 is the first edge of the domain's clock at which its reset pin
is high.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Event
     - Functional mode
     - Test mode
   * - ``core_rst_n`` falls
     - ``fm_rsp_ready`` closes after edge 2 of the reset, ``pix_ready`` and ``cs_valid`` after edge 3
     - all three fall at once
   * - ``core_rst_n`` rises
     - the guard opens after edge 2 and raises ``fm_rsp_ready`` at edge 3, so it stays low up to and
       including edge 3, and takes beats owed from before the reset from edge 4 on. The rest of the
       core leaves reset after edge 3.
     - the core leaves reset at once. The guard raises ``fm_rsp_ready`` at edge 1, so it stays low
       up to and including edge 1, and takes beats owed from before the reset from edge 2 on.
   * - ``ring_rst_n`` rises
     - the ring logic leaves reset at edge 3, raises ``ring_in_ready`` at edge 4 and publishes its
       defaults at edge 6, and the first byte can be taken at edge 5
     - the ring logic leaves reset at once, raises ``ring_in_ready`` at edge 1 and publishes its
       defaults at edge 3, and the first byte can be taken at edge 2
   * - status refresh k
     - at ``core_clk`` edge 32k + 3
     - at ``core_clk`` edge 32k

In both modes ``ring_in_ready`` and ``ring_out_valid`` fall as soon as ``ring_rst_n`` falls, and a
ring reset pulse acts in full even when no clock edge falls inside it. A core reset pulse in test mode
resets the core at once as well, but the guard starts dropping owed beats only at a ``core_clk`` edge
that falls inside the pulse. While beats are owed, such a pulse must therefore span a rising edge of
``core_clk``. After a shorter one the owed beats reach the freshly reset window, and what the encoder
does after that is not specified. The cache clear holds ``pix_ready`` low for 256 cycles after a core
reset in test mode as well.

Where requests meet
===================

Where two requests can meet on one address or resource, the outcome is as follows. "Free" means that
the order is not specified and the stream is the same either way.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - cache lookup and cache write on one index in the same or neighbouring cycles
     - The lookup of pixel i sees the writes of every earlier pixel of the frame. Pixel i-1 writes in
       the cycle in which pixel i reads, so that write is compared by index and replaces the read
       data, and the SRAM's own result for a read and a write on one address in one cycle is never
       used. An entry written in an earlier frame never hits, because its frame tag differs.
   * - cache clear and pixel lookups
     - never meet, because ``pix_ready`` is low for the whole clear (256 cycles after a core reset,
       and at a frame start when the frame tags wrap, at most once every 255 frames)
   * - engine reads, refill writes and the current-tile write on one window slot
     - One access a cycle, by the fixed schedule. A row is read only after it has been written for
       the tile that the slot now holds. An engine whose rows are not yet written holds
       ``pix_ready`` low until they are. A slot is refilled only when no engine of the current or
       next tile can use it. Visible only as ``pix_ready`` timing.
   * - register write while a frame starts
     - no effect on the core, since only ``COMMIT`` publishes
   * - ``COMMIT`` while a frame starts
     - A ``COMMIT`` whose last byte is taken at least 4 ``ring_clk`` and 4 ``core_clk`` periods
       before ``pix_valid`` first rises with ``pix_sof`` applies to that frame. One whose last byte is
       taken after the ``pix_sof`` pixel is taken applies from the next frame on. In between either
       is allowed, but a frame always uses one whole copy.
   * - ``COMMIT`` that changes ``PALETTE_EN`` while a frame is coded
     - The frame keeps the value of its snapshot in every tile, and the new value applies from a later
       frame by the rule above. A frame never mixes the two values.
   * - ``COMMIT`` that changes ``CACHE_OFF`` while a frame is coded
     - As for ``PALETTE_EN``. The frame keeps its snapshot's value up to its last pixel, also when
       the next frame's first pixel waits at the port as the last one is taken, and the new value
       applies from a later frame.
   * - palette lookup of a pixel and the entry that the previous pixel added
     - The pixel sees the entries added by every earlier pixel of its tile. A pixel with the color that
       the previous pixel added gets that index and is not new.
   * - ``COMMIT`` and a republication after a core reset
     - free, both publish the committed bank and the later one wins
   * - core without a published copy while the ring is in reset
     - served by the publication of the defaults that follows the ring reset. Until then
       ``STATUS`` bit 1 stays low and a frame that starts waits for the copy. The defaults then
       disable it, so its pixels are dropped.
   * - stream stall at a tile or frame boundary
     - ``cs_valid``, ``cs_data``, ``cs_first`` and ``cs_last`` stay stable until taken. The emitter
       stops reading tokens, and the tokenizer stops at the start of the next tile whose buffer is
       not free: after a word starts to wait, it takes at most the rest of its tile and two more
       tiles before ``pix_ready`` falls. No word is lost or changed.
   * - frame-memory stall (``fm_req_ready`` or ``fm_rsp_valid`` low) at a tile or frame boundary
     - The request stays offered and stable. A pixel is taken only when the window rows that the
       engines need for it are loaded, so ``pix_ready`` stays low until then. The stream is
       unchanged.
   * - response beat in the first cycle after a core reset
     - not taken at edges 1 to 3, because ``fm_rsp_ready`` rises only at edge 3. It is taken at
       edge 4 and dropped as a beat owed from before the reset.
   * - ring byte in the first cycle after a ring reset
     - not taken while ``ring_in_ready`` is low. The upstream node holds it, and it is taken once
       ready is high. It starts a message if it has ``ring_in_first`` high, and is dropped
       otherwise.
   * - pixel in the first cycle after a core reset
     - not taken, because the cache clear holds ``pix_ready`` low for 256 cycles
   * - ring byte in the first cycle after a ring reset in test mode
     - not taken at edge 1, because ``ring_in_ready`` rises only with it. It is taken at edge 2.
   * - response beat in the first cycle after a core reset in test mode
     - not taken at edge 1, because ``fm_rsp_ready`` rises only with it. It is taken at edge 2 and
       dropped when it is owed from before the reset. A controller that owes nothing offers none.
   * - pass-through word in any cycle around a reset
     - passed on two cycles later, unaffected by either reset
