========================
Privas-SCC specification
========================

Privas-SCC is the lossless screen-content encoder of the remote-graphics host chip. It takes the
captured desktop as tiles of 16x16 pixels of 24-bit RGB, one pixel per core cycle, and codes every
pixel as a match into earlier tiles, a hit in a color cache, or a predicted residual. Each tile gets
its own length-limited canonical Huffman codes, and the coded tiles leave as a 64-bit stream to the
network packetizer. The block is built in IHP SG13G2 at 133 MHz (7.52 ns) as one flat level,
``privas_scc``, with 12 SRAM macros. The requirements plan about 30,500 standard cells as placed.

The chip has one encoder, sized for a 1920x1080 display at 60 Hz. Revision A is the design described
here. Revision B adds palette mode on the same floorplan and is described at the end.

Cell counts in this document, and the areas derived from them, are estimates from the kit's views.
What synthesis, placement and the later stages measure is recorded in runs/.

RTL freeze
==========

The revision A RTL is frozen as of commit ``908f545``, with NUM_ENGINES = 3 and the outline below. From
here on a change to ``rtl/`` needs a reason from a report, a review or a failing test, and its commit
names it. Revision B comes as a patch in ``eco/`` on a copy of the frozen RTL.

Data flow
=========

A tile takes 256 cycles. Three stages overlap, each one tile time long, and three token buffers
rotate between them. Tile n is written into token buffer n mod 3.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Stage
     - Tile
     - Units
     - State it owns
   * - tokenize
     - n
     - ingest, color cache, match search, tokenizer
     - token buffer of tile n, histogram set A
   * - build
     - n-1
     - table builder
     - token buffer of tile n-1 (waiting), histogram set B
   * - emit
     - n-2
     - emitter
     - token buffer of tile n-2, the code tables of tile n-2

A pixel goes through the tokenize stage as follows. The ingest takes it from the pixel port and
transforms it to green-difference form (R-G, G, B-G, each modulo 256). It predicts each channel from
its left, upper and upper-left neighbours inside the tile and keeps the residual bytes. The color
cache is read at the pixel's hash three cycles before the pixel's choice, and every match engine
compares the pixel with its reference pixel in the cycle before the choice. All hit bits are
registered, and in the choice cycle the tokenizer picks one of a match, a cache hit or a residual. It writes a 48-bit token into the tile's
buffer and counts the token's kind and residual classes in the tile's histograms. The pixel's color
is written into the cache at its hash whatever its token kind. A pixel whose frame tag and color repeat
those of the pixel before it neither reads nor writes the cache's SRAM: that pixel left the same entry
at the same hash, so the pixel is a hit, and no repeat is taken across a clear.

When pixel 255 has been counted, the histograms and a descriptor of the tile go to the table builder.
The builder computes four codes from the histograms alone (one for the token kinds and one for the
residual classes of each channel), so it never reads the token buffer. It also computes the coded
size and decides whether the tile is sent coded or raw. The emitter then reads the tile's 256 tokens,
one a cycle, and packs the tile header and the token codes into 64-bit words.

A stage hands its buffer on when it is done with it, so a tile boundary costs no cycle. The
tokenizer may start tile n only when the emitter has released buffer n mod 3 and the histogram set
it reuses has been handed to the builder. Because the builder has a full tile time and the emitter
reads one token a cycle, the pipeline sustains one pixel a cycle with the stream always ready.

The coded stream depends on the pixels and the configuration only. Frame-memory latency and stream
back-pressure change when words leave, never which words leave, and the testbench relies on that.
Each frame is coded with a configuration snapshot, and the snapshot travels with every tile through
tokenize, build and emit. We take the snapshot as soon as the frame's first pixel is offered, and
hold that pixel until the frame is set up, the window holds what tile 0 needs and the engines have
loaded their row-0 segments. The workload run measured about 200 cycles for this at a read latency
of 20 to 60 cycles. From then on the port takes one pixel a cycle.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Module
     - Function
     - Cells (estimate)
   * - ``scc_ingest``
     - Pixel port, frame and tile sequencing, color transform, gradient predictor inside the tile.
       Keeps the last 17 pixels in a shift register, which gives the predictor its neighbours and the
       window the completed tile row.
     - 2,500
   * - ``scc_cache``
     - 256-entry color cache in the two-port 256x32. Lookup three cycles ahead of the choice, bypass
       of the previous pixel's write, no access for a repeated key, clear after reset and at a tag wrap.
     - 900
   * - ``scc_window``
     - 16 tile slots in eight 256x48 banks, refill requests, the refill gearbox (three 128-bit
       beats make one tile row), the current-tile row write and the bank schedule.
     - 3,500
   * - ``scc_rotator``
     - One 16-pixel segment at any horizontal alignment from two tile rows read back to back. It
       serves all engines in turn.
     - 3,000
   * - ``scc_engine`` (x ``NUM_ENGINES``)
     - One backward 2-D offset for the tile, current and next reference segments (768 flops), the
       reference pixel selected a stage before its compare, one registered hit bit per pixel.
     - 2,000 each
   * - ``scc_tokenizer``
     - The per-pixel choice, token write, two histogram sets, hand-off to the builder.
     - 3,500
   * - ``scc_fm_guard``
     - Frame-memory port guard that keeps the port consistent across a core reset. It registers
       ``fm_rsp_valid`` at the pin and drives ``fm_rsp_ready`` from a flop that the window's gearbox
       sets a cycle ahead.
     - in the window's count
   * - ``scc_builder``
     - Four length-limited canonical codes per tile, coded size, coded or raw choice.
     - 3,000
   * - ``scc_emitter``
     - Frame and tile headers, bit packer, stream port, buffer release.
     - 2,500
   * - ``scc_tokens``
     - Three token buffers with one write and one read port.
     - in the tokenizer's count
   * - ``scc_thru``
     - The capture block's 144-bit write path, exactly two register stages and no reset.
     - 300
   * - ``scc_ring``
     - Register-ring node and register file on ``ring_clk``, crossings to ``core_clk``.
     - 900
   * - wrappers
     - ``scc_sram_1p256x48``, ``scc_sram_2p256x32``, ``scc_clock_gate``, ``scc_sync``,
       ``scc_reset_sync``. Kit cells appear only inside these.
     - 500

The scan-enable, reset and tie trees that the kit's fanout limit of 8 forces add about 2,500 cells,
so the estimate for four engines is 31,100 cells. About 9,000 of them are flops. At scan-flop size
(65 to 69 um2 in the kit) the flops take about 0.6 mm2 and the rest about 0.26 mm2, so the
standard cells come to about 0.85 mm2.

Sizing parameter
----------------

``NUM_ENGINES`` sets the number of match engines, from 3 to 5. It is set once after the first
synthesis to the value whose count as placed lies nearest 30,500, and then left alone. The count as
placed is the number of standard cells in the placed database after timing repair and before the
clock tree, without fill, tap or decap cells, and it includes the buffer trees on scan enable, reset
and ties.

We synthesized and placed all three values. Every count came out well above both the estimates
above and 30,500, so three engines lies nearest and ``NUM_ENGINES`` is 3. The counts are in runs/001
to runs/003.

Planned and measured size
-------------------------

The sheet's 30,500 cells as placed is an estimate, and three engines are the fewest that the plan
accepts, with every unit needed by its function. The corrected planned size is the measured one:
41,500 cells as placed before the clock tree for revision A (41,496 in run 003) and about 44,600 for
revision B. Nothing is added or cut to move the count.

The table gives the synthesized revision A netlist (33,606 cells) by unit, against the estimates of
the unit table with three engines. Synthesis keeps the RTL's names on registers and on many gates. A
gate without a name is counted for the unit of the first named cell that it feeds, so the rotator's
multiplexers fall to the engines (``scripts/cell_breakdown.tcl`` on the floorplan database of the
layout at commit ``a3b1221``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Estimate
     - Synthesized
     - Difference
   * - ``scc_emitter``
     - 2,500
     - 6,739
     - +4,239
   * - ``scc_builder``
     - 3,000
     - 5,656
     - +2,656
   * - ``scc_window`` and ``scc_fm_guard``
     - 3,500
     - 4,663
     - +1,163
   * - ``scc_ring``
     - 900
     - 1,921
     - +1,021
   * - ``scc_ingest``
     - 2,500
     - 2,985
     - +485
   * - three ``scc_engine`` and ``scc_rotator``
     - 9,000
     - 8,315
     - -685
   * - ``scc_tokenizer`` and ``scc_tokens``
     - 3,500
     - 2,433
     - -1,067
   * - ``scc_cache``
     - 900
     - 492
     - -408
   * - ``scc_thru``
     - 300
     - 290
     - -10
   * - wrappers, reset synchronizers, ports and the rest
     - 500
     - 112
     - -388
   * - total
     - 26,600
     - 33,606
     - +7,006

The emitter and the builder hold most of the excess. Both keep their state in flops (the emitter's
code tables and word queue, the builder's sorted slot list and count selects), and their wide
selects synthesize to and-or trees rather than the few cells a word of state was taken to cost.
Layout then adds 7,890 cells up to the clock tree (run 003): a tie cell for each flop without a
reset, since every flop of the kit has a reset pin (3,405), buffers for timing, slew and the
scan-enable and reset trees (6,480 in all, after logic restructuring removed 2,565 gates), and port
buffers (570).

The per-pixel choice
====================

The choice of a pixel depends on the engine chosen for the previous pixel, so it is a loop of one
cycle. We keep every 24-bit compare out of it. Engine hits, the cache hit and the cache bypass
compares are registered one stage earlier, and the loop holds only a priority pick over
``NUM_ENGINES`` + 1 hit bits and the update of the last chosen engine. The pick has a spare input,
tied low. It stays tied low in revision B as well, because the palette index is picked by the
gather's own loop beside the kind and never changes the kind. The rule itself, with the token
format, is in the interface specification.

We give the loop at most 70% of the period at placement (5.26 ns), although the pick needs far less,
so that the palette term of revision B still fits without touching the floorplan. The placement
reports give the loop's share of the period.

Match search and window
=======================

Every engine holds one backward offset (dx, dy) into the previous frame or the fixed offset (16, 0)
into the current frame. Offsets are set over the register ring and fixed per frame, and an engine is
offered for a tile only when its whole reference tile lies inside the frame. Previous-frame offsets
are offered only while the previous frame was sent whole, as the interface specification defines.

The window holds 16 tile slots:

* 12 previous-frame slots, which hold the 3x3 tiles around the co-located tile and the next column
  east, which loads during the current tile,
* 2 current-frame slots, the tile being coded (written row by row from the ingest) and its west
  neighbour, which alternate,
* 2 spare slots.

So previous-frame offsets reach 16 pixels each way. Each step east loads one new column of three
tiles. At the end of a tile row, the slots that fall free take the first two columns of the next
row, so a row start costs no stall.

Bank b holds pixels 2b and 2b+1 of every tile row at address slot * 16 + row. One access of all
eight banks therefore reads or writes one whole tile row of one slot. A row is readable only once it
has been written for the tile that its slot now holds, which a row count per slot and a valid bit per
column of three slots track. A column's slots are handed on at a frame start and, for the column two
tiles back, at a tile start, and turn valid when the new column's refill starts. A column's
refill starts only once every request already made for its slots has been written. When the next
frame stops the fetch, a request that has not reached the port's register is dropped, and one that
has is still written into its slot, so the next frame's refill starts with none of the old frame's
requests left to make. An engine whose rows are not yet valid holds the pixel port not ready until
they are.

Bank schedule
-------------

The banks are single-port, so the window runs a fixed schedule of 16 accesses per tile row, aligned
with the column of the pixel that issues. At column 0 the tile row that the ingest finished last
is written into its current-frame slot. At columns 2e+1 and 2e+2 engine e reads the two tile rows of its next reference segment (left
and right tile), the second only for an offset that is not a multiple of 16. Refill takes every
access that the engines and the current-tile write leave free, and also every cycle in which no pixel
issued.

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - Engine reads
     - Current-tile write
     - Refill writes
     - Refill rows per cycle
   * - 3
     - 6
     - 1
     - 9 of 16
     - 0.56
   * - 4
     - 8
     - 1
     - 7 of 16
     - 0.44
   * - 5
     - 10
     - 1
     - 5 of 16
     - 0.31

With three engines, refill therefore has at least columns 7 to 15. The arrangement is internal and
not visible at the ports.

Refill rate and window fill
---------------------------

Frame memory delivers one 128-bit beat a cycle at most, and three beats make a tile row, so the port
alone limits refill to one row every 3 cycles (0.33 rows a cycle). The banks alone would take rows
faster with 3 or 4 engines and slightly slower with 5 (the table above). Between the two, the gearbox
holds only one complete row that waits for its bank write and two beats of the next row. While the
current-tile write and the engine reads hold the banks, the waiting row cannot be written, the
gearbox fills up and ``fm_rsp_ready`` falls. The ready comes from a flop that the gearbox sets a
cycle ahead, so it also stays low for the first free cycle after each such run. The interface
specification gives the exact rule. The window therefore takes fewer beats than the port offers
whenever pixels issue.

We measured the refill in simulation on copies of the workload case, in its second frame, with a
fixed read latency L and with every engine reading two rows, one of them at dy = -16. L counts from
the edge that takes a request to the edge that takes its first beat. These copies are not runs of the
testbench. A column's first request is taken 7 cycles after the tile starts.

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - 144 beats of a column take
     - Beats per 16 cycles
     - 99th beat after the first
     - Largest L without a lost pixel cycle
   * - 3
     - 188 to 193 cycles
     - about 12
     - 126 to 131 cycles
     - 99 (115 with the workload's engines)
   * - 4
     - 248 to 251 cycles
     - about 9
     - 167 to 170 cycles
     - 64 (80 with one current-frame engine)
   * - 5
     - 303 to 317 cycles, with the pixel port held back
     - about 7.5
     - about 188 cycles
     - none, about 0.91 pixels a cycle at L = 6 to 61

A column is therefore complete about L + 190 cycles after its request with three engines. The column
for tile n+1 is requested when tile n starts. The engines load the row-0 segments of tile n+1 during
row 15 of tile n, from cycle 240 on. In the worst case an engine with dy = -16 needs row 0 of the
southern tile of the new column at once. With the column fetched north to south, that row is the
33rd, complete with the 99th beat, which comes at 7 + L + 131 cycles into tile n at the latest. A
read latency up to 99 cycles is absorbed without a stall, and the first pixel cycle is lost at 100.
That leaves about 40 cycles over the 20 to 60 cycles expected of the DRAM controller. With the
workload's engines, whose lowest dy is -13, a latency up to 115 cycles is absorbed. After a pause in
frame memory, refill catches up at about 12 beats every 16 cycles, about 196 beats a tile time against
the 144 that a column needs.

With 4 or 5 engines the gearbox, not the port, sets the refill rate. Four engines take about 147 beats
a tile time, hardly more than the 144 of a column, so a pause in frame memory is not made up and costs
pixel cycles (a response gap in 10% of the cycles at L = 61 lost 149 pixel cycles in the workload's
96-tile frame), and the worst case absorbs only 64 cycles of latency. Five engines that all read two
rows cannot refill a column within a tile time at any latency. Five engines of which two use the
current frame measured exactly as four with one current-frame engine. Either count would need a
second waiting row in the gearbox to keep one pixel a cycle with a margin, which is one more reason
for ``NUM_ENGINES`` = 3. At most four tile requests are outstanding, and a column is requested only
once every earlier request for its slots has been written.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 18 22

   * - Instance
     - Kit macro
     - Count
     - Size (um)
     - Use
   * - ``u_window.bank[0..7]``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 8
     - 596.48 x 118.78
     - window, two pixels a word
   * - ``u_tokens.buffer[0..2]``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 3
     - 596.48 x 118.78
     - token buffers, one token a word
   * - ``u_cache.ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - 702.83 x 136.97
     - color cache, one entry a word

The macros take 0.876 mm2. All signal pins lie on one long edge (the south edge in R0) on Metal2,
and the supply pins are Metal4 stripes. Over a macro only Metal5 is free for routing.

At the slow corner, read data arrives 5.26 to 5.57 ns after the clock, and DOUT drives at most 64 fF.
Every read port is therefore captured by a flop at the macro's pins, with no logic in between, and the
wrappers contain that flop. The macro's output changes only on a read, so the flop loads only in the
cycle after one. The macros also latch their inputs late. At the slow corner and with sharp
slews the hold time is about 1.1 ns on DIN and 0.85 ns on ADDR, while the setup times of both are
negative. We therefore take the macro clock pins from an early branch of the clock tree, about 0.8 ns
ahead of the registers. This clears the input hold without delay cells and gives the same 0.8 ns back
to the read capture. BIST inputs are tied inactive, byte masks write all bits, and A_DLY and B_DLY are
tied to 1.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``core_clk``
     - 7.52 ns (133 MHz)
     - 40 ns
     - everything except the ring node
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``core_clk``
     - 40 ns
     - ring node and register file

Uncertainty is 225 ps for setup and 50 ps for hold in both modes, with 5% OCV. Setup is signed off at
the slow corner (1.08 V, 125 C) and hold at the slow and fast corners.

The core clock tree meets the kit's fanout limit of 8 and has one early branch for the 12 SRAM clock
pins. Wide registers that load only now and then are clocked through ``scc_clock_gate`` (an
``sg13g2_slgcp_1`` inside): the engines' segments, the pixel history and frame snapshot, the
histogram sets and tile descriptors, the rotator's held row and the refill rows. With three engines
that makes 16 gates. The register tree is built to a skew of 2% of the period, the bound that the
clock report holds every register to around the mean. The ring clock tree is small and stays in the
south streets. Insertion delay and skew at the registers, and the SRAM clock arrival against the
registers' mean, are measured at the clock tree stage and recorded in runs/.

Each domain has its own active-low reset, ``core_rst_n`` and ``ring_rst_n``. The ring reset is
asserted asynchronously and released through two flops on ``ring_clk``. The core reset is sampled on
``core_clk`` for both assertion and release, and is asserted asynchronously only while both resets
are low. We sample the core reset because the frame-memory guard must count the same beats that the
DRAM controller sees. Its ports close on a clock edge, and the rest of the core is reset one cycle
later. The pass-through has no reset. What a reset of each domain alone does is part of the interface
specification.

Configuration crosses from ``ring_clk`` to ``core_clk`` as a held register bank qualified by a
synchronized toggle, and status crosses back the same way. The configuration bank stays unchanged
for two ring cycles (80 ns) after each toggle edge and the core captures it within four core cycles
(30 ns). The status bank is refreshed every 32 core cycles (240 ns) and the ring side captures it
within four ring cycles (160 ns). The crossings therefore need a ring period between 2 and 7 core
periods, and 25 MHz against 133 MHz gives 5.3. At 8 the ring side would take the status bank up to one
core period (the bound on the crossing paths) and four ring periods after its toggle flips, 248.2 ns
against the 240.6 ns for which it holds at 133 MHz. Every path between the clocks, and from the two reset
inputs, is bounded to one core period, with hold not checked on them because the synchronizers
decide the cycle. There is no other timing exception.

In the ``shift`` mode both clocks run at 25 MHz, ``scan_mode`` holds every clock gate open and makes
the reset synchronizers transparent. Eight scan chains are stitched by location after global
placement. A chain never mixes the two domains (the ring domain has its own chain), and no chain ends
on the first stage of a synchronizer. ``scan_en`` gets its own buffer tree.

Floorplan
=========

Over an SRAM only Metal5 is free, and Metal5 runs west to east, so no signal can cross a macro from
north to south. We therefore give every SRAM a pin edge that faces a logic band, and run all
north-south traffic through the streets between the macro columns. The macros form four rows of
three. The two middle rows sit back to back.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - Orientation
     - Macros, west to east
     - Pins face
   * - north edge
     - R0
     - banks 0, 1, 2
     - window band
   * - window band
     -
     - bank registers, refill, rotator (middle), engines (both sides of the rotator)
     -
   * - middle, upper
     - MX
     - banks 3, 4, 5
     - window band
   * - middle, lower
     - R0
     - color cache, banks 6, 7
     - entropy band
   * - entropy band
     -
     - ingest (west), tokenizer, histograms, builder, emitter (east)
     -
   * - south edge
     - MX
     - token buffers 0, 1, 2
     - entropy band

Banks 6 and 7 are read into flops at their pins like the others, and their rows rise to the rotator
through the streets one cycle later.

Outline and bands
-----------------

The outline was fixed at RTL freeze from the synthesized revision A netlist. Its standard cells, every flop
counted at scan size, cover 918,400 um2, which is 48.1% of a core of 2,361.60 x 1,179.36 um (4,920 sites by
312 rows, 2:1, long side west to east, 2.785 mm2) less the SRAMs' 875,615 um2. The die adds a margin of one
row and ten sites on each side, 2,371.20 x 1,186.92 um. The first placements used 2,300.16 x 1,149.12 um.
Halos are 10 um on every macro edge and 20 um on the pin edge, and the macros keep at least 10 um
from the core edge. A 1P macro has about 260 signal pins on Metal2 along its 596 um pin edge, and the
wider halo there leaves room for their routes to fan out to the capture flops. The 40 um halos that
are common for these macros would push the density over the placeable area to 64 to 70%.

The rows are placed from both core edges inwards and snapped to the 3.78 um row grid. The window
band gets at least the 350 um that its west-east buses need (see below), and the entropy band takes
what is left. In the lower middle row the cache and banks 6 and 7 align their back edges, so the
entropy band is 15 um taller under banks 6 and 7.

.. list-table::
   :header-rows: 1

   * - Item, from the south
     - y from (um)
     - y to (um)
     - Height (um)
   * - token buffers
     - 11.34
     - 130.12
     - 118.78
   * - entropy band (between the pin-edge halos)
     - 150.12
     - 358.00
     - 207.88
   * - color cache
     - 378.00
     - 514.97
     - 136.97
   * - banks 6, 7
     - 393.12
     - 511.90
     - 118.78
   * - banks 3, 4, 5
     - 536.76
     - 655.54
     - 118.78
   * - window band (between the pin-edge halos)
     - 675.54
     - 1,027.06
     - 351.52
   * - banks 0, 1, 2
     - 1,047.06
     - 1,165.84
     - 118.78

The back edges of the two middle rows are 21.8 um apart, which holds both 10 um halos. The entropy
band is 55 rows tall and the window band 93. The positions are those of the routed layout.

Streets
-------

Three macros of 596.48 um leave 572 um of the width. We keep an edge column of about 105 um on each
side for the pins and the logic that serves them, which leaves two streets of 181.1 um from macro to
macro. Their centres lie at 792 um and 1,569 um, 33.5% and 66.5% of the width, where the pass-through
stages sit. The cache (702.83 um) is centred on the west column, which narrows the street between it
and bank 6 to 128.1 um.

The north-south traffic through the middle rows is about 530 wires: the current-tile row write to
banks 0 to 5 (288 data bits), refill data to banks 6 and 7 (96), their read data to the rotator
(96), and addresses, enables and hit bits. The vertical layers Metal2 and Metal4 have a 0.48 um
pitch, so the two streets of the cache row offer about 1,030 tracks and the east edge column 440
more. We hold the cell density in the streets beside the middle rows to 50%, so that local routing
leaves most of those tracks to the through traffic.

Window band tracks
------------------

The rotator sits in the middle of the window band with the engines on both sides, so 600 to 900
wires cross the densest west-east cut. Metal3 and Metal5 have a 0.42 um pitch, so 351.5 um gives 837
tracks on each layer, or 1,674 in all. Over the logic bands Metal5 carries no straps, so all of them
are open to signals. A 270 um band would give 643 tracks a layer, which is why the band is at least
350 um tall. The placement reports stage counts the nets and tracks of each west-east cut and runs a
global route, and runs/ records the busiest cut.

Placeable area and density
--------------------------

On the frozen outline the macros with their halos, and the rows cut around them, block about
1.13 mm2 of the 2.785 mm2 core, which leaves about 1.656 mm2 placeable. The synthesized revision A
netlist at scan size takes 0.918 mm2, 55.5% of that, and the placed cells of run 003 take 58.8%.
We report utilization and placeable density side by side, and scripts/check_floorplan.tcl checks
both on the placed design. Revision B's figures and ceilings are planned under Revision B.

The window band (0.81 mm2) holds about 14,500 of the estimated cells and the entropy band
(0.43 mm2) about 12,400. The entropy logic therefore also uses the edge columns and streets beside
the two southern macro rows, and we expect it to be the denser band.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Position
   * - west
     - pixel in
     - 28
     - at the height of the entropy band, near the ingest
   * - west
     - pass-through in
     - 145
     - at the height of the token-buffer row
   * - north
     - frame memory
     - 166
     - over the west street, next to the refill logic
   * - east
     - stream out
     - 68
     - at the height of the entropy band, near the emitter
   * - east
     - pass-through out
     - 145
     - at the height of the token-buffer row
   * - south
     - clocks, resets, register ring, scan
     - 44
     - in the streets of the token-buffer row

That makes 596 signal pins. The 145 pass-through pins at each end need 61 um of one horizontal layer
at 0.42 um pitch, which fits in the 118.78 um of the token-buffer row.

Pass-through corridor
---------------------

The pass-through enters the west edge and leaves the east edge at the height of the token-buffer row,
and runs over those macros on Metal5. Its two stages sit in the two streets between the token
buffers, so the three legs are about 776, 747 and 777 um long. The 384-bit segment buses stay inside
the window band and never meet it. Over each token buffer the Metal5 supply straps keep to its two
long edges (see below), which leaves about 90 um of Metal5 in the middle for the 145 wires, which
need 61 um.

Power grid
----------

The grid has Metal1 rails under every cell row and TopMetal1 straps running south to north (4 um
wide at a 90 um pitch), joined by via stacks. Metal5 straps, running west to east, are placed over
the SRAMs only. Straps over the logic bands would cut off the rails beside them and take tracks
from the window band's buses. Two pairs of 4 um Metal5 straps cross each macro, one pair near each
long edge, so whatever the orientation one VDD strap lands on the VDD! stripes by the pin edge and
the other on the VDDARRAY! stripes over the array. The array supply VDDARRAY! is joined to VDD.

The block's supply pins are the TopMetal1 straps, which the chip top feeds from TopMetal2. Nothing of
the block is on TopMetal2. The static IR drop is held to 3% of the supply on each rail, measured from
the TopMetal1 pins.

Budgets
=======

Throughput
----------

A 1080-line frame is padded by the capture block to 68 tile rows, so the encoder codes 1920x1088
pixels, 120 x 68 = 8,160 tiles a frame. At 60 Hz that needs 125.3 Mpixel/s. At 133 MHz a frame time
is 2,216,667 cycles against 2,088,960 pixels, which leaves 127,707 cycles a frame (5.8%) for frame
starts, the first tile's window prologue and the cache clear at a tag wrap (256 cycles every 255
frames). A frame start costs about 200 cycles of that (see the data flow above). Within a frame the
encoder takes one pixel a cycle. The workload run reports ``FIGURE pixels_per_cycle``, the pixels of
its last frame over the core cycles from the acceptance of the frame's first pixel to that of its
last, with the stream always ready. The goal is at least 0.999. The time before the first pixel is
accepted is left out, and the testbench prints it separately.

Stream
------

A raw tile is 18 header bits and 6,144 residual bits, which pads to 97 words. A tile is coded only
when its token payload is below 6,144 bits, and its header is 18 + 14 x ``NUM_ENGINES`` + 105 bits
(165 with three engines, 193 with five). So no tile takes more than 99 words, 38.7% of the 256
cycles of a tile time, or 24.75 bits a pixel. At 1920x1088x60 that is at most 3.10 Gbit/s on a port
of 8.51 Gbit/s.

The emitter is limited by reading one token a cycle, not by the port. It reads the 256 tokens of
consecutive tiles with no gap between them. The whole header words of a tile are queued as one
marker and expanded at the port, so they cost no token cycle, and the last word of a tile leaves 266
or 267 cycles after its first token read. The word queue holds 8 words.

Frame memory
------------

In steady state each tile needs one column of three previous-frame tiles, 144 beats of 128 bits in
256 cycles (56% of the port). At 1920x1088x60 that is 1.13 Gbyte/s. Frames coded without
previous-frame offsets read nothing.

Table builder
-------------

The builder has one tile time, 256 cycles, because there are only three token buffers. It must
finish the four alphabets within 200 cycles of accepting a tile. The other 56 cycles cover the
write of the last token, the hand-off of the histograms and the emitter's start on the new tables.
As built, the builder takes 88 to 124 cycles, depending on how many symbols each alphabet uses.
Revision B adds a fifth alphabet of 16 palette symbols within the same 200 cycles, which we estimate
brings it to 175 to 190 cycles.

Drain
-----

After the last tile of a frame the stages advance with an empty tokenize stage, so the last word of
a frame leaves within two tile times and 16 cycles (528 cycles) after its last pixel is accepted,
even when no further pixels come, with ``cs_ready`` high since the previous frame started. The bound
holds at any pixel rate. The testbench holds the workload and screen runs to this limit.

Port timing
-----------

The budgets outside the block are counted from the mean clock arrival at the port registers. The
share inside is the period less the outside share and the setup uncertainty (225 ps), and it must
hold the flop's clock-to-output or setup and the wire to the pin. Every output leaves a flop or at
most a few gates after one, and every input reaches its first flop through little logic.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside, in (ns)
     - Inside, in (ns)
     - Outside, out (ns)
     - Inside, out (ns)
   * - pixel in (``pix_*``)
     - 3.0
     - 4.30
     - 3.0
     - 4.30
   * - frame memory (``fm_*``)
     - 4.1
     - 3.20
     - 3.8
     - 3.50
   * - stream out (``cs_*``)
     - 3.0
     - 4.30
     - 3.0
     - 4.30
   * - pass-through (``thru_*``)
     - 3.4
     - 3.90
     - 3.4
     - 3.90
   * - register ring (``ring_*``)
     - 16
     - 23.78
     - 16
     - 23.78

In the ``shift`` mode every port has 16 ns outside a 40 ns period. Input drivers are
``sg13g2_buf_4`` and output loads are 10 fF in both modes.

The pass-through has the tightest physical budget. About 3.9 ns from each pin to its stage is ample
for a buffered leg of under 800 um at the slow corner, so the stages sit in the two streets and the
middle leg gets a full period.

SRAM reads
----------

A read leaves 7.52 ns less 5.5 ns of access, 0.225 ns of uncertainty, the capture flop's setup and
5% OCV on the access, which is about 1.4 ns with balanced clocks. With the macro clock 0.8 ns early it
is about 2.2 ns. Only the wire from DOUT to the capture flop goes in that cycle. On the input side the
early clock costs the same 0.8 ns, which the negative setup times of ADDR and DIN largely repay, and
the address, data and enables come straight from flops.

Choice loop
-----------

At most 70% of the period at placement, 5.26 ns, measured from the clock of the last-choice register
through the pick back to its D pin.

Utilization
-----------

Utilization is the standard-cell area of the synthesized revision A netlist, with every flop at scan
size, over the core area less the SRAM area. It is 48% at RTL freeze. Revision B's estimate and
ceilings are given with its flop list.
We also report the placement density over the placeable area, which is the core area less the macros
and their halos.

Static IR drop
--------------

3% of the supply on each rail, flat over the block, from the TopMetal1 pins to every cell. This is
the block's own share of the chip's budget, and the chip top keeps the rest.

Layers
------

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1. Nothing of the block is on
TopMetal2.

150 MHz grade
=============

A second grade of both revisions runs the core at 150 MHz (6.66 ns) for a 1920x1200 display at 60 Hz.
That frame is 120 x 75 tiles (9,000 tiles, 2,304,000 pixels), so the encoder needs 138.2 Mpixel/s
against the 150.2 Mpixel/s it takes at one pixel a cycle. A frame time is 2,502,502 cycles, which
leaves 198,502 cycles (7.9%) for frame starts and cache clears. ``WIDTH`` and ``HEIGHT`` already
reach 255 tiles, and the tile counters and frame-memory addresses hold 9,000 tiles. The stream needs
at most 3.42 Gbit/s of the port's 9.61 Gbit/s, and frame memory 1.24 Gbyte/s at the same 56% of the
port as in the 133 MHz grade.

Everything but the core period is the 133 MHz grade's: the modes, both clocks' names, the ring clock
and scan shift at 25 MHz, the uncertainty, the ports, the outline, the pin positions, the SRAM places
and the grid. Either grade then drops into the same place on the chip. The neighbours and the chip-top
wires are the same too, so every port keeps its outside budget in ns, and the block's own share of
each port path loses the whole 0.86 ns. Both grades are built from one RTL, so an RTL change for
the new grade also rebuilds the 133 MHz grade, which stays signed off at its own limits.

The grade's levels are ``privas_scc_150`` (revision A) and ``privas_scc_revb_150`` (revision B). Each
synthesizes its own netlist at 6.66 ns and places and routes it on the 133 MHz grade's revision A
database from the grid stage, as revision B does. That database keeps release 1.2's pins: the
floorplan places every pin from release 1.2's pin map (``flow/pins.txt``), not by the nets, so an RTL
change moves no pin. The constraints are one file for both grades, which
takes the core period from ``CORE_PERIOD``. Each level's sign-off configuration sets it, and make
reads it from there, so the period is set in one place per level. ``make compare`` holds all three
other final layouts to the 133 MHz grade's revision A.

The ring clock is 6.0 core periods at 150 MHz, inside the 2 to 7 that the crossings need. The core
captures the configuration bank within four core cycles (27 ns) of the 80 ns it is held, and the
status bank is refreshed every 32 core cycles (213 ns).

Budgets at 6.66 ns
------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - How it is met
   * - register to register
     - about 6.2 ns after 225 ps of uncertainty, setup and skew
     - The engines' compare to ``hit`` (16 cells, 2% wire) and the emitter's select of a residual's
       extra bits (18 cells) had almost no wire, so the layout could only size their gates. Each engine
       now selects its reference pixel by column and parity a stage earlier, so the hit stage holds
       only the 24-bit compare, and the emitter selects the residual at the queue's head a cycle
       earlier. The emitter's ports see no change in any cycle, and the engines' ports none outside
       test mode. In test mode the segments load at every edge, and the early select sees each load a
       cycle late.
   * - choice loop
     - 70% of the period at placement, 4.66 ns
     - 2.9 ns (revision A) and 3.1 ns (revision B, palette term 2.6 ns) at the first placement
   * - frame-memory input
     - 6.66 - 4.1 - 0.225 = 2.335 ns inside
     - ``fm_rsp_valid`` to the refill queue's count used 2.45 ns. Now ``fm_rsp_valid`` reaches only the
       guard's pin flop and the load enables of the window's gather registers, which take
       ``fm_rsp_data`` at the pins, and ``fm_rsp_ready`` leaves a flop that the window sets a cycle
       ahead. After a core reset the first owed beat is therefore taken one edge later than in
       release 1.2, in both grades (see the interface specification).
   * - other ports
     - pixel and stream 3.435 ns, frame memory out 2.635 ns, pass-through 3.035 ns inside
     - as built for the 133 MHz grade, with the pass-through stages in the two streets
   * - SRAM read
     - 6.66 ns less 5.26 to 5.57 ns of access, 5% OCV, 225 ps and the capture flop's setup
     - about 0.3 to 0.5 ns with balanced clocks and 1.1 to 1.3 ns with the SRAM branch 0.8 ns early,
       so the early branch stays and only the wire to the capture flop goes in that cycle
   * - SRAM write
     - data and address setup about -0.7 ns, enables +0.3 to +1.0 ns
     - about 5.1 ns for the enables and 6.3 ns for the data with the early branch
   * - hold
     - unchanged by the period, since no multicycle path is set
     - the fast corner and the SRAM inputs behind the early branch are the ends to watch
   * - placement density
     - revision B's ceilings of 58.5% placed utilization and 67.5% placeable density
     - judged at placement; ties at the SRAM pins are shared (0.8 points)
   * - clock skew
     - 2% of the period, 133 ps, at every register
     - the register tree is built to that bound

Power rises about as the clock and is measured on the workload but has no goal in this grade. IR
drop stays near 0.2%, far under 3%.

Revision B
==========

Revision B gathers a 16-entry palette as a tile arrives. A tile with 16 colors or fewer can then be
sent as a palette tile, in which every pixel is a code for its 4-bit index and every color travels
once, inline at its first pixel. It adds a palette term to the choice, a fifth alphabet in the
builder, the palette tile in the emitter and the enable bit ``PALETTE_EN`` in ``CTRL``. Revision A
goes without it until the thin-client decoder firmware accepts the format change, and both revisions
are delivered. The packet, the rule that picks palette, coded or raw and the decoder's state are in
the interface specification under Palette mode.

Every pixel's token carries its ordinary kind and residuals as in revision A, and revision B adds the
new flag and the palette index in bits 12 to 8, which revision A leaves zero. The palette term sets
those bits beside the kind and never replaces it, so kind 7 stays unused. Both histograms are counted
for every pixel, and the builder picks palette, coded or raw per tile. A late 17th color only drops
the palette choice for its tile, and the ordinary coding is still complete. So a tile that is not
sent as a palette tile is exactly revision A's packet, and with ``PALETTE_EN`` low the whole stream
is revision A's.

The RTL change is a patch that make applies to a copy of the frozen RTL. Revision B reuses revision
A's floorplan database (outline, pins, macros and grid) and places and routes its own netlist. Its
sign-off configuration uses the same limits with a frozen table for pins, pin order and outline. The
builder's cycle budget, the token format, the spare input of the choice and the rows of the floorplan
are sized for revision B from the start.

``make compare`` then holds revision B's final DEF to revision A's. It compares the die area, the
rows and tracks, every pin's shapes and direction, the place and orientation of the 12 SRAMs, the
pass-through regions, the street blockages, and every supply shape (Metal1 rails, Metal5 and
TopMetal1 straps, and their vias). The nets of the pins are not compared, because they follow the
netlist. Any difference, an unreadable file or an empty class ends in COMPARE FAIL.

Gather and choice
-----------------

The gather is a loop of its own. Whether a pixel is new depends on the entries that the pixels before
it added, but not on the kind chosen for any pixel, so it never lengthens the kind choice. We keep
its 24-bit compares out of the loop as for the engines. In the cycle before the choice the pixel is
compared with the 16 entries and with the previous pixel, and the 17 results are registered. The
previous-pixel compare covers the entry that the previous pixel adds in the same cycle, since that
write is not yet visible to the entry compares. Each entry compare is masked in the compare cycle
with the count of entries that hold the current tile's colors at that moment, and all of them while
the pixel in the choice cycle is pixel 0 of a tile. An entry left from an earlier tile, or one being
written in that cycle, therefore never matches. For example, when tile T-1 starts with white and
tile T with red and then white, pixel 1 of T compares white with entry 0 while pixel 0 is writing red
there. The mask (count 0) drops the stale white, the previous-pixel compare (red) misses, and pixel 1
becomes entry 1. In the choice cycle the loop only picks the index,
updates the count and the overflow flag, and writes the new entry. It is held to the choice loop's
budget at placement.

The gather state is cleared with pixel 0 of every tile, including the first tile after a frame
start, an abandoned partial tile or a reset. The previous-pixel compare must be ignored at pixel 0,
because the previous pixel then belongs to another tile, and a stale match there would give pixel 0
an index that is not in its list.

Builder and emitter
-------------------

The builder takes PAL[0..15], n and the overflow flag with the other 35 counts and builds the PAL
code by the same steps, in the same 200 cycles. Its sorted slot list grows from 9 to 16 entries. The
palette length P is summed beside the payload, and the builder hands the emitter a tile type (RAW,
CODED or palette) instead of the coded flag.

The builder reads the tokenizer's histogram set in place rather than copying it at the hand-off.
The tokenizer therefore frees a set when the build that reads it ends, not when the tile is taken,
so a new tile cannot clear the set at its pixel 0 while the builder still reads it. This costs no
cycle. The set of tile k is next used by tile k + 2, which comes at least 256 pixels after the last
pixel of tile k and also needs the token buffer of tile k - 1. The builder accepts tile k a few cycles
after its last token, or, if the emitter is behind, a few cycles after the emitter takes the build of
tile k - 1, and the emitter frees that buffer at least 250 cycles after taking it. Either way a build
of at most 200 cycles ends before tile k + 2 can start. A core reset in mid-build clears the
tokenizer's and the builder's state together, and the next tile clears its set at pixel 0 as usual.

A palette tile's header is 66 bits and its longest token field is a 7-bit code and 24 residual bits,
which fits the emitter's 52-bit field. The tile reads its 256 tokens in 256 cycles like the others,
and at 36 words at most it is far inside the port's share.

Flop list
---------

The new state, counted from the decisions above and from the way revision A's units hold theirs.
The tokenizer keeps two histogram sets, and the builder reads the set it is given in place, so every
count is held twice. That also drops revision A's copy of the 35 KIND and CLASS counts, which stands
in the list as a negative row. The builder's output tables and the emitter's tables of the tile being
sent each hold the PAL code.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - State
     - Flops
   * - gather
     - 16 entries of 24 bits
     - 384
   * - gather
     - compare-stage pixel (24), choice-stage pixel (24), 16 entry-equal bits and the
       previous-pixel bit (17)
     - 65
   * - gather
     - color count (5), overflow (1), previous index (4), token fields new and index (5)
     - 15
   * - tokenizer
     - two histogram sets of PAL[0..15] at 9 bits, with n and overflow
     - 300
   * - builder
     - revision A's copy of the KIND and CLASS counts, 35 x 9, dropped
     - -315
   * - builder
     - slot list from 9 to 16 entries (valid, weight, slot), 7 x 14
     - 98
   * - builder
     - per-symbol used, depth and owner, 7 x 9, and limit-stage used and length, 7 x 4
     - 91
   * - builder
     - length tally one bit wider (7), alphabet counters (2), sum P (12), tile type (1)
     - 22
   * - builder
     - PAL lengths (3 bits) and codes (7 bits) handed to the emitter
     - 160
   * - emitter
     - PAL lengths and codes of the tile being sent, tile type
     - 161
   * - emitter
     - new flag and index through the token queue (4 x 5) and the field stage (5)
     - 25
   * - total
     -
     - 1,006

``PALETTE_EN`` needs no new flop, since ``CTRL`` already stores all its bits and the snapshot and the
tile descriptor already carry the bit. The 16 entries load through their own clock gates.

Area and ceilings
-----------------

At 63.5 um2 a scan flop (``sg13g2_sdfrbpq_1``), the 1,006 flops cover 63,900 um2 and the 16 clock
gates 500 um2. For the logic we take about 1,950 cells: 17 compares of 24 bits, 16 count updates,
the longer slot list, the P sum and compare, and the 16-way code select in the emitter. At 9.8 um2,
revision A's average cell other than a flop, that is 19,100 um2. By this count revision B adds about
2,970 cells and 83,500 um2 to the synthesized netlist (52.5%).

Synthesis of the patch at commit 0b49fe2 (``make synth RUN=privas_scc_revb``) gives more. Its netlist
has 38,384 cells and 12,002 flops, 4,778 cells and 1,040 flops over revision A's 33,606 and 10,962
at the same commit. At scan size the cells cover 1,023,768 um2, which is 53.6% of the 1,909,561 um2
of core area less the SRAMs. Placement of revision B on the frozen floorplan (run 011) gave the
placed figures below, both inside their ceilings.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision A (run 003)
     - Revision B (run 011)
     - Revision B, ceiling
   * - utilization, synthesized netlist at scan size
     - 48.1%
     - 53.6%
     - 55.0%
   * - utilization of the placed cells
     - 51.0%
     - 56.8%
     - 58.5%
   * - placeable density (scripts/check_floorplan.tcl)
     - 58.8%
     - 65.5%
     - 67.5%

The requirements expect revision B near 52%, a figure taken from revision A's average cell. State is
what revision B mostly adds, so the flop list puts it at 52.5% and synthesis at 53.6%. Nothing is
cut or padded to meet the lower figure. The floorplan check holds the placed design of revision B to
the two placement ceilings, and the synthesized figure is reported beside them. A ceiling that is missed is a finding
for the plan, not a number to adjust.

Counting the cells of run 006's detail-placed database by row band, the token-buffer row and the
entropy band hold 347,700 um2 on about 577,600 um2 that is free of macros and halos (60.2%). The
window band with the north row holds 60.4%, and the streets beside the middle rows 21.2% against
their 50% ceiling. All of revision B's 112,000 um2 as placed would take the southern part to 80%, so
the placement must spread about half of it into the middle streets and the window band. If the
first global route shows the entropy band's busiest cut short of tracks, the gather moves beside the
engines in the window band. It takes the same compare-stage pixel as the engines and returns a
registered 5-bit field, one stage earlier, so that move takes about 38,000 um2 out of the band
without touching the choice loop. Run 011 records that placement. The entropy band's busiest cut at
global route rose from 622 to 851 of 1,180 tracks, with no edge over its full capacity and no router
marker, so the gather stays in the tokenize stage.

Spare cells and the first metal-only change
============================================

From release 1.4 every level carries spare cells in its base layers, so that a late change of function
costs only the metal and via masks. The first such change, ``CACHE_OFF`` (see the interface
specification), is made on both revisions of the 133 MHz grade as levels ``privas_scc_eco1`` and
``privas_scc_revb_eco1``. The 150 MHz grade carries the same islands and no change.

Islands
-------

The spares sit in islands of one mix, placed after global placement by ``flow/spare_cells.tcl`` and
kept ``FIRM`` through repair, the clock tree and legalization. The mix can build the change below and
another of its size elsewhere. Every input is tied, every output is open, and the flops have their
clock and data at 0 and their reset pin high, so no spare loads a tree or switches. The tie-high also
joins the flops to the base netlist, so a change rewires cells that the base already holds.

.. list-table::
   :header-rows: 1

   * - Cells
     - um2
     - Serves as
   * - 2 x ``sg13g2_sdfrbpq_1``
     - 127.0
     - new registers, of the design's own scan flop type and not stitched
   * - ``sg13g2_mux2_1``
     - 18.1
     - a register's load enable on a free-running leaf, or an AND with a tied input
   * - ``sg13g2_xor2_1``, ``sg13g2_a21o_1``
     - 27.2
     - compares and inversions; an OR of one new term into an existing function
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - 27.2
     - decodes, inversions, and a buffer for a long wire or a hold fix
   * - 3 x ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 29.0
     - the 22 tied inputs, at most eight a tie under the fanout limit, and the flops' resets
   * - 13 cells
     - 228.6
     - one island

Islands sit in the two logic bands, which the script finds as the spans between the macro rows with
their halos, and in the edge columns. Each band has an island row on each edge and more between them at
most 260 um apart: two in the entropy band (at y = 163.9 and 351.8 um) and three in the window band
(689.3, 855.1 and 1,020.8 um). The ten columns are anchored on the centres of the two streets
(x = 796.5 and 1,574.1 um) and on the edge columns (59.8 and 2,311.2 um), with three equal steps of 245
to 259 um between anchors. The islands at the street centres serve the street cells from the band
edges above and below them, since no island goes into a street, the cleared channel beside the cache or
a halo. Five more islands sit in the edge columns beside the token-buffer row, the north row and the
middle rows on the east side. The west edge column beside the middle rows is the cleared channel.

That gives 55 islands of 715 cells and 12,574 um2, 1.2% of the standard cells. They add 0.66 points
of utilization over the 1.91 mm2 of core less the SRAMs and 0.76 points of placeable density over the
1.656 mm2 placeable. Revision B then places at 57.7% and 66.5% at 133 MHz and at 57.5% and 66.3% at
150 MHz, under its ceilings of 58.5% and 67.5% (run 023). Every other standard cell has an island
within 174 um on all four levels. The farthest are the street cells beside the middle rows, which lie
up to 170 um from the band edges. Cells outside the streets are within about 150 um.

Spares are named ``spare_NN_KIND`` (islands numbered from the south-west), and ``spare_pattern``
(``spare_*``) is the one query by which the scan stitch, the scan flush's chain count and the floorplan
check leave them out. The floorplan check holds the count of 55 islands of the full mix, a
nearest-neighbour pitch of at most 260 um and a reach of at most 190 um from every other cell.

The change
----------

``CACHE_OFF`` adds one bit to the held bank (``ring_clk``), to the core copy and to the frame
snapshot, and a fourth flop that takes it at each tile start and feeds the AND on the cache hit where
the tokenizer takes it. ``PARAMS`` bit 3 reads 1. The RTL change is a patch per revision in ``eco/``
(``cache_off_rtl.patch`` on the frozen RTL, ``cache_off_revb_rtl.patch`` on revision B's
palette-patched copy), with the testbench and model patches beside them. The bit is the first field of
each register group, so no existing register changes its name. Resynthesis gives exactly four registers
more in each revision.

``eco/cache_off.tcl`` makes the same change on the base level's final database with spares alone. It
finds its taps by query: registers by name, and the nets that synthesis left unnamed (the ``PARAMS``
decode, ``read_hit``, ``publish_load`` and ``config_capture``) by their truth table over named
registers in the base netlist (``scripts/eco_nets.py``). A tap with no room under the fanout limit of 8
moves to a buffered or inverted copy of the same signal.

.. list-table::
   :header-rows: 1

   * - Bit
     - Spares
     - Clock
   * - bank
     - flop and MUX2, loaded by ``publish_load`` from ``CTRL`` bit 2, no reset
     - a free-running ``ring_clk`` leaf
   * - core copy
     - flop and MUX2, loaded by ``config_capture`` from the bank bit, cleared by the core reset
     - a free-running ``core_clk`` leaf
   * - snapshot
     - flop, from the copy bit
     - a leaf of the snapshot's gated clock with a free slot
   * - tile
     - flop and MUX2, loaded at the tile start from the snapshot bit
     - a free-running ``core_clk`` leaf
   * - AND on the hit
     - MUX2 that passes the hit while the tile bit is 0 and its tied-low input while it is 1
     - none
   * - ``PARAMS`` bit 3
     - AND-OR: the response bit's old next value, or ``read_hit`` and the ``PARAMS`` decode
     - none

A new register joins a leaf with room under the fanout limit whose registers arrive within 0.08 ns of
their tree's mean, half the clock report's bound. The flop and its leaf are chosen together, by the
distance to the flop's loads plus twice the stub, and no stub is longer than 150 um. The leaves are
driven by ``sg13g2_buf_4`` or larger, on which 150 um of Metal2 to Metal4 add under 0.05 ns. The
register groups the plan expected to be gated in groups of eight differ in the base: revision A's bank
loads through muxes on free-running leaves, and only the copy's 16 leaves are full. The change uses
free-running leaves and a spare MUX2 for both anyway, and the clock report is measured after it.

The touched nets lose their wires, and the incremental global route and the detailed route give them new
ones on Metal2 to Metal5. The targets of the change, held by each changed level's configuration:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Reason
   * - cells added, removed, resized or moved
     - 0
     - a metal-only change
   * - nets rerouted
     - at most 60
     - 11 new nets, 9 tapped signals, 4 clock leaves and 6 to 8 tie nets of the used islands, about 32,
       and room for neighbours that the router moves
   * - layers that differ from the base
     - Via1 to Metal5
     - Via1's Metal1 landings sit on the cells' pins, so the Metal1 mask stays as it is
   * - power
     - the base's goal, 67.14 mW (A) and 70.13 mW (B)
     - four sinks more, and no switching in the base's spares
   * - clock report
     - 2% of 7.52 ns, 150 ps
     - measured after the change

Most new wires are under 250 um. One in each revision is longer, because the snapshot's leaves lie in
the ingest while the copy sits by the ring and the choice in the tokenizer: the snapshot bit into the tile
flop runs 581 um in revision A, and the copy bit into the snapshot 734 um in revision B (run 024). Either
changes only at a frame start or a capture and has the whole 7.52 ns, and a 1 mm wire is well under
1 ns. The bank bit's crossing into the
copy has its own ``[[crossing]]`` entry. The four new registers are not in a scan chain, which loses
four flops of scan coverage.

Revision C
==========

Revision C, level ``privas_scc_revc`` at 133 MHz, is the block's next spin: revision B's function with
``CACHE_OFF`` in its RTL, on a smaller outline, with every bus in bit order along its edge. The released
levels stay as they are.

Function
--------

Revision C's sources are made as revision B's changed design's are: the frozen RTL with the palette patch,
then ``eco/cache_off_revb_rtl.patch``, and the testbench with ``eco/palette_tb.patch`` and
``eco/cache_off_revb_tb.patch`` (``make revc-src``). No RTL is written for it, and its synthesized netlist
has revision B's changed design's 39,629 cells. Its four ``CACHE_OFF`` registers are ordinary synthesized
flops, swapped for scan flops and stitched like every other register, so every register but the spares is
in a chain. ``PARAMS`` reads 0x1B.

Its run list is revision B's changed design's with ``test=cut_frame`` added. Sign-off takes at most twelve
runs, so ``test=workload`` (revision A's workload frames with ``PALETTE_EN`` low) gives way:
``test=revb_workload`` runs the same frames with palette mode on, and ``test=random``, ``test=screen`` and
``test=stalls`` still run the palette-off path. The function sign-off (``make function-revc``) gave the
changed design's figures: bench PASS, 99.6% of lines and 98.7% of branches, 27 of 30 mutants and 19 of 20
in control (run 026).

Outline
-------

The limits hold the die at most 2,650,000 um2, about 6% under the base's 2.814 mm2. The outline is set by
that limit on the row and site grid, not by a utilization, since revision C's cells are revision B's. It is
4,707 sites by 305 rows, a core of 2,259.36 x 1,152.90 um and a die of 2,268.96 x 1,160.46 um with the
base's margins, 2,633,037 um2, 16,963 um2 under the limit (about two rows of the die's width). The aspect is
1.96:1, long side west to east. Against the base the core loses 102.24 um of width and 26.46 um of height.

By the specification's definition (the synthesized netlist with every register at scan size over the core
less the SRAMs' 875,615 um2) revision C is at 60.4%: 1,044,936 um2 over 1,729,201 um2. Its placed cells,
spares and repair included, fill 63.7% (1,101,871 um2) before the clock tree. The floorplan check reports
both and holds the placed figure at most 65% (RC-01).

Floorplan from the base's demand
--------------------------------

The macros keep their rows, orientations and order, and ``flow/floorplan.tcl`` builds the floorplan with
``revc/settings.tcl``, which sets only what differs from the base. The saving comes out where revision B's
runs on the base show room. The base figures below are revision B at 133 MHz in run 025's build: densities
by region from the floorplan check on its placed design, north-south demand from
``scripts/street_cuts.tcl`` on its global routes (``make street-cuts-revb``), and west-east demand from the
band report.

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 34

   * - Item
     - Base's demand
     - Revision C
     - Reason
   * - streets
     - 181 um (the west street beside the cache 128 um); held at 50% and placed at 36.0% and 34.6%; in the
       cache row 373 of 532 and 435 of 754 tracks used, in the upper row 391 and 351 of 754
     - about 150 um (the west street beside the cache 97 um), 402 and 624 tracks
     - the width the outline gives up, taken where the cells are sparsest; the busiest street cut needs
       at most 70% of the narrower street's tracks if the same wires cross it
   * - edge columns
     - 105 um; the east column beside the middle rows placed at 39.6% and 208 of 438 tracks used; 173 pins
       on the west edge and 213 on the east
     - 85 um
     - the pins need under 140 um of each edge's 1,160 um, and the logic beside them fits at the bands'
       density
   * - window band
     - 350 um; busiest west-east cut 958 of 1,864 tracks at global route (51.4%)
     - 324 um, 1,738 tracks
     - the same 958 wires would use 55%, under the plan's 75%
   * - entropy band
     - 208 um; busiest cut 668 of 1,180 tracks (56.6%); placed at 70.4%
     - 230.6 um, 1,288 tracks
     - not lower, since it is the tighter band; it gains the height that the smaller halos free
   * - halos
     - 20 um on the pin edge, 10 um elsewhere
     - 20 um on the pin edge, 5 um elsewhere
     - judged at placement (below)

The 0.18 mm2 comes out of placeable area, so the bands, edge columns and the gaps of the outer rows carry
it. The floorplan check measures density by region: the two logic bands; in each macro row, the edge
columns beyond the SRAMs and the gaps between them; and the streets, which are what the floorplan holds
sparse at 50% with a partial blockage (the middle rows' gaps and the east edge column beside them, which
carry the north-south traffic between the bands). The gaps of the south row hold the pass-through stages
and those of the north row the frame-memory logic, as on the base, where they placed at 37% and 71%; they
are held with the bands. For revision C the check holds the bands, edge columns and gaps at most 78% and
the streets at most 50%, each reported on its own line (RC-03). The cost, bands near 77% against about 71%
on the base, is accepted for this spin.

Three floorplans were judged at placement, all on the same outline (run 026):

1. The plan's sizes with the base's halos and global placement at 0.80 put the entropy band at 79.9% and
   the window band at 78.8%, the north row's frame-memory gap at 78.3%, its west edge column at 79.8% and
   the token row's edge columns at 92.1% and 92.5%. It routed globally with 3 gcell edges over the
   adjusted capacity (2 after repair) and none over the full capacity, at +1.049 ns, but missed the
   ceilings.
2. Halos of 5 um off the pin edges: the rows step in from the core's edges and close up, so the entropy
   band grows to 230.6 um while the window band keeps 324 um, and the gaps and edge columns gain 5 um on
   each side. With global placement at 0.74 the bands placed at 77.2% and 75.6%, but the token row's
   edge columns came to 87.7% and 88.0%, the frame-memory gap to 83.4% and the north row's west column to
   79.1%. The cause is the ports: the pass-through's 290 port buffers and the frame memory's 166 come in
   after global placement, next to their pins, in columns that global placement had already filled past
   its target.
3. Those columns are held during global placement by partial blockages that the detailed placement
   removes with the streets', so that the port buffers and repair find room (setting ``column_density``).
   Global placement fills such a region to about its target times the blockage's density. At 88% for
   both rows the token row's columns still ended at 80%, about 15 points over their fill; at 78% for both
   the north row's columns fell to 60% to 67% and pushed the window band to 77.6%. So the south row's
   columns are held at 78% and the north row's at 88%.

The third floorplan passed every ceiling and was routed. Its outline is the one fixed for revision C.

.. list-table::
   :header-rows: 1

   * - Region (third floorplan, placed, run 026)
     - Density
     - Ceiling
   * - entropy band / window band
     - 77.1% / 76.6%
     - 78%
   * - middle rows: gap 1, gap 2, east edge column (streets)
     - 38.4%, 39.0%, 41.2%
     - 50%
   * - middle rows: west edge column
     - 71.7%
     - 78%
   * - north row: west edge column, gap 1 (frame memory), gap 2, east edge column
     - 70.2%, 74.3%, 67.4%, 67.1%
     - 78%
   * - south row: west edge column, gap 1, gap 2, east edge column
     - 75.9%, 45.5%, 45.5%, 72.2%
     - 78%
   * - all placeable area (core less SRAMs and halos)
     - 72.0% of 1,530,162 um2
     - reported

Global route of the third floorplan gave no gcell edge over the adjusted capacity, before or after
repair, and so none over the full capacity, at +0.781 ns setup. The busiest west-east cuts used 944 of
1,738 tracks in the window band (54.3%) and 787 of 1,288 in the entropy band (61.1%), and the busiest
street cuts 241 of 402 tracks in the cache row's west street (60.0%) and 293 of 624 in the upper row
(47.0%).

Pins by rule
------------

The edges, interfaces, layers and pin regions are the base's, placed by the floorplan on the new macro
places. Every bus is placed by rule, not by its nets: ``scripts/pin_rule.py`` reads the regions that the
floorplan writes (``make revc-pin-map``) and spreads each interface's pins evenly over its region on the
edge's track grid, in the order of the ports' names, which takes each bus's bits in ascending order, south
to north on the west and east edges and west to east on the north and south edges. The pins take the
edge's two layers in turn. The pass-through's input and output have the same count and range on opposite
edges, so each ``thru_in_data`` bit lies at the height of its ``thru_out_data`` bit. The map,
``revc/pins.txt``, says it is generated; ``make revc-check-pin-map`` holds it to the rule on the current
floorplan, and ``scripts/check_pins.py`` holds the placed pins to the map, to bit order, to the edge's
layers and to the pass-through's heights. That check failed on a floorplan built from a map with
``fm_rsp_data[5]`` and ``[6]`` swapped, and on revision A's release 1.2 pins, whose buses are out of order.

Grid, clock and spares
----------------------

The grid is the base's scheme, made by ``flow/power_grid.tcl`` on the new macro places: Metal5 straps west
to east over the SRAMs' supply pins only, so the pass-through corridor over the token buffers is free, and
TopMetal1 straps south to north as the supply pins. The clock tree keeps its plan, the SRAMs' branch about
0.8 ns ahead, and the clock report holds the 2% bound. The spare islands follow the base's rules at the
pitch the new bands give: 55 islands of the same mix, a nearest-neighbour pitch of at most 212 um and every
cell within 162 um of one, which the floorplan check holds as on the base.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - sign-off
     - SIGNOFF PASS under ``--release`` with ``signoff/privas_scc_revc.limits.toml``
   * - die
     - at most 2,650,000 um2, about 2:1
   * - power
     - at most revision B's 70.13 mW on revision B's workload
   * - placement
     - placed utilization at most 65%; bands, edge columns and gaps at most 78%, streets at most 50%; no gcell
       edge over the full capacity before the detailed route and no more than 7 over the adjusted capacity
   * - function
     - revision B's changed design's bench with the cut-frame case, coverage 90%, mutants as the base; every
       register in a scan chain
   * - pins
     - every bus in bit order, the pass-through's bits at the same heights

Verification
============

A Python reference model encodes a frame sequence bit for bit, and its decoder rebuilds the pixels
from the stream. The model also writes the testbench's cases into tests/cases/. The self-checking
testbench compares every stream word with the model's and decodes the stream on its own, comparing
every pixel with the input. It is written from the interface specification. In every run it also
checks the pass-through two cycles after each input, the frame-memory and stream handshakes, that
every refill request is a tile of the previous frame's buffer, the port values while a domain is in
reset, and that the core's handshake outputs change only at ``core_clk`` edges outside test mode. Its
runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - two frames of 16x6 tiles of desktop content, the second scrolled in bands by the offsets of
       two previous-frame engines at (7, 5) and (-15, -13), plus the (16, 0) engine.
       Frame-memory latency 20 to 60 cycles and the stream always ready. Prints
       ``FIGURE pixels_per_cycle``, reports the cycles lost per tile, checks the drain limit and gives
       the activity for power.
   * - ``test=random``
     - frames of 4x2 tiles of random pixels (raw tiles) mixed with flat and text tiles, three coded
       tiles whose class codes need the length limit and have tied weights, and two frames one tile
       row high that read the previous frame. Random gaps on the pixel, stream and frame-memory
       ports.
   * - ``test=screen``
     - four frames of 6x4 tiles with matches and cache hits at the extreme offsets, distinct colors
       on one hash, a first frame that opens with black, and frames that open with the color that
       the previous frame ended on. Checks the drain limit.
   * - ``test=tag_wrap``
     - 260 one-tile frames, across a cache tag wrap. Frames f and f + 255 share colors at indices
       that no other frame uses.
   * - ``test=stalls``
     - four frames of 4x3 tiles with stream and frame-memory stalls of up to 300 cycles at tile and
       frame boundaries, a read latency of 60 cycles and random gaps. Run again with ``+seed=7``.
   * - ``test=reset_core``
     - a core reset alone in mid-frame, asserted 2 ns before an edge with a refill burst partly
       delivered and a request waiting, and released with a pixel, a beat and stream ready waiting
       in the first cycle after. ``pix_buffer`` alternates across it, stray pixels come before the
       next frame, and a second core reset falls between frames. Both resets then fall in mid-frame,
       again with a refill partly delivered.
   * - ``test=reset_ring``
     - a ring reset alone while the core codes, once between messages and once inside one, with the
       cut message's next byte and a read waiting from inside the reset. The next frame runs on the
       defaults and is dropped.
   * - ``test=ring``
     - register traffic with commits, readback and messages for other nodes, a write and readback of
       every engine register (engine 4 and absent engines included), core resets after an even and an
       odd number of commits, ring resets likewise, and both resets at once
   * - ``test=config``
     - 14 short frames back to back (one tile each, two of them 2x1) with ``ENABLE`` and
       ``PALETTE_EN`` toggled, the next frame's registers written while the previous one is coded, and
       a change of size
   * - ``test=test_mode``
     - two frames of 2x1 tiles, the last stream word held until the edge after a status refresh and
       ``core_clk`` stopped before the next, so that ``FRAMES`` must still read the count of that
       refresh. Then test mode (``scan_mode`` high, ``scan_en`` low) with a ring reset pulse between
       two ``ring_clk`` edges just after a refresh that lowers the status toggle, a core reset and both
       resets, each with a read, a pixel and ``fm_rsp_ready`` checked in the first cycle after it.

Revision B's testbench is revision A's with a patch in ``eco/``. It runs revision A's cases other
than ``test=config`` on the revision B RTL with ``PALETTE_EN`` low and compares them with revision A's
expected streams (only the ``PARAMS`` readback expects revision 1). Its decoder also decodes palette
tiles. At the end of every run it asserts a core reset alone and checks that ``FRAMES`` and ``STATUS``
bit 0 keep their values during it and read 0 once the core has run for 32 cycles after it. It adds
these runs, whose cases are named ``revb_*``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=revb_palette``
     - tiles of 1, 2, 15, 16 and 17 colors, a 17th color at pixel 255, two colors on one hash with and
       without a 17th color at pixel 255, palette tiles after a raw tile and as the first tile of a
       frame, the all-white tile under the (16, 0) engine, an exact tie, and a 16-color tile whose
       PAL code tree is eight deep, so the length limit lengthens codes of 6, 6 and 4 bits
   * - ``test=revb_config``
     - one-tile frames with ``ENABLE`` and ``PALETTE_EN`` toggled between them and three in flight,
       ``PALETTE_EN`` written while a frame is coded, and a core reset alone and a ring reset alone
       inside a palette tile
   * - ``test=revb_workload``
     - the workload's frames with ``PALETTE_EN`` set. Prints ``FIGURE pixels_per_cycle``.

Sign-off takes twelve runs of a bench, so six more runs of the same testbench are the project's own:
``make bench-more`` (part of ``make ci``) runs them on the sources of revision A, revision B, both
changed designs and revision C. There the bench also holds a monitor of frame-memory requests
(``tb/scc_tb_fetch_monitor.sv``): after a frame's fetch stops, a request new at the port is either new at
the stop edge or a tile of the frame whose fetch has started since, and the stop comes no later than the
edge after the one that takes the pixel with ``pix_sof``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=window_handover``
     - a previous-frame engine at (-16, 0) in frames of 4x1 tiles, each request's first beat 30 cycles
       after it is taken. The last frame's first three tiles equal the frame two back moved 16
       pixels, and its previous frame is unrelated, so no pixel of it may match.
   * - ``test=window_timing``
     - frames of 4x4 tiles whose tile rows repeat, with the (16, 0) engine and previous-frame engines
       at (-6, 7) and (9, -3), then frames of 3x3 and 2x2 tiles with previous-frame engines at
       (9, -15), (-16, 0) and others. Read latency 1 to 200 cycles and frame-memory stalls of up to
       600 cycles at tile starts.
   * - ``test=fetch_cut``
     - frames of 5x2 tiles with previous-frame engines at (3, 12) and (16, -6), cut 6 pixels into
       tile 6, once by an enabled frame without ``PREV_VALID`` and once, after a ring reset, by a
       frame that the defaults disable. Every request must be a tile of the cut frame's previous
       frame.
   * - ``test=fetch_stop``
     - 40 frames of 3x2 tiles with one previous-frame engine at (16, 0), which reads the column before
       the tile's, so no tile of a frame waits for its last column, and frame-memory stalls of up to
       4,000 cycles at tile starts, which hold a request of that column at the port while the next
       waits behind it as the next frame starts. Each frame shows the one before moved 16 pixels east.
   * - ``test=fetch_stop_commit``
     - 40 frames of 6x1 tiles whose engine 0 alternates between (0, 16), which no tile of a one-row
       frame offers, and (0, 0), each committed while the frame before runs. A frame under (0, 0)
       repeats the one before, so every pixel matches its reference. Stalls as in ``fetch_stop``.
   * - ``test=publish_ring_reset``
     - ring resets alone between frames with the publication toggle low and with it high, where the
       reset makes a toggle edge of its own

``test=publish_test_mode``, the last run followed by the test-mode checks of ``test=test_mode``, is a
listed miss: compiled by ``make bench-more`` its last stream word, which the sink holds in test mode,
differs from the expected one, while the bench as sign-off compiles it passes. Its cause is not known.

Sign-off is to cover both modes at the slow and fast corners with extracted parasitics, for revision
A and revision B. The project's own scripts are to add the scan flush through every chain, a
four-state simulation after reset, the cell count as placed, skew and insertion delay, and the
comparison of the two revisions. So far scripts/check_floorplan.tcl checks the placed design against
the floorplan and scan targets, utilization and placeable density included.
