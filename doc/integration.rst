=============================
Privas-SCC integration notes
=============================

Privas-SCC is one flat hard block, ``privas_scc``, placed in the chip top between the capture block
on the west, the DRAM controller on the north and the network packetizer on the east. Its outline is
a rectangle of about 2:1 with the long side west to east: the die is 2,371.2 x 1,186.92 um, fixed at
RTL freeze, and both revisions in both grades keep it together with the pin positions, the SRAM places
and the supply grid. Since release 1.3 the floorplan places every pin from release 1.2's pin map
(``flow/pins.txt``), so the pins do not move when the netlist changes, and a chip top built on release
1.2's abstract takes release 1.3's without a change to its pins. The abstract of each revision gives the
exact outline and pins. Revision C (release 1.5) is the exception: a smaller outline with
its own pins, every bus in bit order (section Revision C).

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

Four buses are not in bit order along their edge. They keep the places that release 1.2's pin placer chose
by their nets, which the pin map (``flow/pins.txt``, written by ``scripts/pin_map.py``) holds for every
release. The chip top must route them bit by bit to the pins as placed and leave room near the edge for
the bits to cross. Each bus uses two layers, and where two bits share a position along the edge they sit
one on each layer. Positions lie on a 0.84 um grid on the west and east edges and a 0.96 um grid on the
north edge. The span gives the centres of the first and last pin, measured from the block's south-west
corner. The abstract and the pin map give the place of every bit.

.. list-table::
   :header-rows: 1

   * - Bus
     - Edge
     - Layers
     - Span (um)
     - Positions (with two bits)
     - Order of the bits
   * - ``pix_data`` (24)
     - west
     - Metal3, Metal5
     - 351.54 to 361.62
     - 13 (11)
     - From north to south 0, 10 to 19, 1, 20 to 23, 2 to 9, alternating between the layers.
   * - ``cs_data`` (64)
     - east
     - Metal3, Metal5
     - 229.74 to 361.62
     - 49 (15)
     - No order. Most of bits 44 to 63 sit at the south end (63 is the southernmost), and most of bits
       25 to 39 at the north end, together with bit 0.
   * - ``fm_req_addr`` (28)
     - north
     - Metal2, Metal4
     - 706.08 to 726.24
     - 15 (13)
     - From west to east 16 to 27 in no order, then 2, 3, 1, 0, 7, 6, 5, 4, then 10 to 14 in no order,
       and 8, 9 and 15 after a gap of 7.68 um.
   * - ``fm_rsp_data`` (128)
     - north
     - Metal2, Metal4
     - 746.40 to 886.56
     - 82 (46)
     - No order. Bits from every part of the word are mixed along the whole span.

Clocks and resets
=================

``core_clk`` runs at 133 MHz or, in the 150 MHz grade, at 150 MHz, and ``ring_clk`` at 25 MHz, with no
relation between them. The
crossings between them hold for any ``ring_clk`` period from 2 to 7 ``core_clk`` periods. In the
``shift`` mode both run at 25 MHz with ``scan_mode`` high. ``scan_en`` and ``scan_mode`` must be low in
the ``func`` mode. The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, and each stays
within one clock domain.

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time without a clock.
Each domain may be reset alone while the other runs, and the interface specification gives what each
does. The release needs the domain's clock. The core's ports open at the third ``core_clk`` edge
after ``core_rst_n`` rises, and a frame-memory response beat owed from before the reset is taken at the
fourth at the earliest, one edge later than in release 1.2 (the interface specification gives the edges).
The ring takes its first byte at the fifth ``ring_clk`` edge at the earliest after
``ring_rst_n`` rises. Asserting both
resets together resets everything, including the frame-memory guard that remembers owed response
beats, and any overlap of the two low periods counts, however short. The chip top must therefore
either reset the DRAM controller's read port for this block with every overlap, or keep the two low
periods apart (releasing one reset and asserting the other in one write can overlap them by the skew
between the two), and never reset that port while only ``core_rst_n`` is low. Software writes
``COMMIT`` only while ``core_clk`` runs, since two publications while it is stopped cancel.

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
word is always a frame header with ``cs_first`` high and without the previous-frame flag, so the
remote decoder can restart there. Its frame number is 0, or one more for each frame after the reset
that was cut inside its first tile, which sends nothing.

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

What the chip top must do
=========================

* Fill and density. The block carries no metal fill. The chip top adds fill over the whole die,
  the block's area included, and runs the kit's density check there. The block's own DRC run used
  the kit's main deck only, without the density rules and without the extra rules.
* TopMetal2 belongs to the chip top. It must reach the block's TopMetal1 supply straps with vias
  where the two cross, and keep its share of the IR drop budget (see Power).
* The pass-through takes exactly two ``core_clk`` cycles in every cycle, and the neighbours must
  rely on that latency alone (see Pass-through).
* Both resets low together reset the frame-memory guard, so the DRAM controller's read port for
  this block must be reset at the same time (see Clocks and resets).
* Keep the chip's 5% derates on the block's timing model, and give the resets an asynchronous
  bound of the chip top's own (see Timing model).
* Leave ``PALETTE_EN`` clear on revision B until the decoder firmware takes palette tiles.

Revisions A and B
=================

Both revisions are delivered in both grades, each with GDS, netlist, constraints, abstract (LEF), timing
model (Liberty) and parasitics. Revision B keeps revision A's outline, pin positions and order, macro
placement and power grid, so the chip top can take either one without a change to its floorplan. The
netlists and timing models differ.

Revision A has no palette mode. Its ``PALETTE_EN`` bit is stored and read back but has no effect,
and the ``PARAMS`` register reads revision 0. Revision B adds palette coding, enabled by
``PALETTE_EN``, and reads revision 1. A revision B encoder sends palette tiles only while
``PALETTE_EN`` is set, so software must leave it clear until the thin-client decoder firmware
accepts the new tile type.

The 150 MHz grade
=================

The 150 MHz grade, ``privas_scc_150`` (revision A) and ``privas_scc_revb_150`` (revision B), runs ``core_clk`` at
6.66 ns for a 1920x1200 display at 60 Hz. Its layouts keep the 133 MHz grade's outline, pins and pin order, SRAM
places and grid (``make compare``), so the chip top takes either grade into the same place with no change to its
floorplan. Only the netlist, the timing model, the parasitics and the clock arrivals differ. The ring clock, scan
shift and every port budget in ns are those of the 133 MHz grade, so the neighbours and the chip-top wires need no
change. The block's own share of each port path is 0.86 ns shorter:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside, in / out (ns)
     - Inside at 7.52 ns, in / out (ns)
     - Inside at 6.66 ns, in / out (ns)
   * - pixel in (``pix_*``)
     - 3.0 / 3.0
     - 4.295 / 4.295
     - 3.435 / 3.435
   * - frame memory (``fm_*``)
     - 4.1 / 3.8
     - 3.195 / 3.495
     - 2.335 / 2.635
   * - stream out (``cs_*``)
     - 3.0 / 3.0
     - 4.295 / 4.295
     - 3.435 / 3.435
   * - pass-through (``thru_*``)
     - 3.4 / 3.4
     - 3.895 / 3.895
     - 3.035 / 3.035
   * - register ring (``ring_*``)
     - 16 / 16
     - 23.775 / 23.775
     - 23.775 / 23.775

``make views RUN=privas_scc_150`` and ``make views RUN=privas_scc_revb_150`` write the grade's views, as for the
133 MHz grade, and ``make check-model`` compares each model with the flat layout. The constraints are the same
file for both grades. It reads the core period from ``CORE_PERIOD``, and the standalone SDC of each level is
written with that level's period and arrivals.

Spare cells and the changed designs
===================================

From release 1.4 every level holds 55 islands of spare cells in its base layers, 715 cells and
12,574 um2 in all, so that a late change of function costs only metal and via masks. Each island has
two ``sg13g2_sdfrbpq_1``, a ``sg13g2_mux2_1``, a ``sg13g2_xor2_1``, a ``sg13g2_a21o_1``, a
``sg13g2_nand2_1``, a ``sg13g2_nor2_1``, a ``sg13g2_inv_1``, a ``sg13g2_buf_1``, three ``sg13g2_tielo``
and a ``sg13g2_tiehi``. The islands stand in rows on the edges of the entropy band (y = 163.9 and
351.8 um) and on the edges and middle of the window band (y = 689.3, 855.1 and 1,020.8 um), in ten
columns from x = 59.8 to 2,311.2 um that include the two street centres, and five more in the edge
columns beside the macro rows. Every other standard cell has an island within 176 um (run 031). The spares are
named ``spare_NN_KIND`` in the netlist. Their inputs are tied, their outputs are open, and the flops
take no clock, so they draw only leakage. A chip-top flow must keep them as they are: they have no
load, and a tool that removes cells without loads would take the base's spares away.

The first change, ``CACHE_OFF``, is made with these spares on both revisions of the 133 MHz grade, as
``privas_scc_eco1`` (revision A) and ``privas_scc_revb_eco1`` (revision B). It is specified in the
interface specification under Cache off. ``PARAMS`` reads 0x0B in the changed revision A and 0x1B in
the changed revision B, against 0x03 and 0x13 before. The changed designs keep their base's outline,
pins and pin order, cells and their places, and every layer below Via1, and ``make views
RUN=privas_scc_eco1`` or ``RUN=privas_scc_revb_eco1`` writes their views as for the other levels. The
chip top takes them into the same place with no change to its floorplan, and only the netlist, the
timing model, the parasitics and the GDS's metal differ. The 150 MHz grade has no such change.

The change costs eight masks on each revision: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
Metal5. Via1's Metal1 landings fall on the cells' own pins, so the Metal1 mask is unchanged, and
nothing below it moves. ``make masks-LEVEL BASE_LEVEL=BASE`` lists the layers from the two GDS files
(``scripts/mask_layers.py``), and runs/ records the shapes of each (run 031). The four new registers
are not in a scan chain, so the changed designs have four flops less scan coverage than their bases.

Revision C
==========

Release 1.5 adds revision C, ``privas_scc_revc`` at 133 MHz: revision B's function with ``CACHE_OFF`` in
its RTL (``PARAMS`` reads 0x1B), on a smaller outline and with every bus in bit order. It does not fit
the other levels' place in the chip top: its die is 2,268.96 x 1,160.46 um (2.633 mm2, against the
base's 2,371.2 x 1,186.92 um), with the core at (4.80, 3.78) um, and its pins are placed by rule. The
edges, interfaces and layers are the base's (table above): pixel input and pass-through input on the
west edge, stream output and pass-through output on the east, the frame memory on the north over the
street between banks 0 and 1, clocks, resets and the ring on the south below the street between token
buffers 0 and 1, and scan below the street between token buffers 1 and 2. The SRAMs keep their rows,
orientations and order, with 5 um halos off their pin edges, so they sit closer to the core's edges
than in the base.

Every bus lies in ascending bit order along its edge, from south to north on the west and east edges and
from west to east on the north and south edges. The pins of one interface are spread evenly over its
region in the order of the ports' names and take the edge's two layers in turn, so no two pins share a
place. ``thru_in_data[i]`` and ``thru_out_data[i]`` lie at the same height on the same layer, and so do
the two valid pins, so the chip top can run the pass-through straight across. The pin map is
``revc/pins.txt``, generated by ``scripts/pin_rule.py`` from the floorplan's regions; ``make
revc-check-pins`` holds the placed pins to it and to bit order. The span gives the centres of the first
and last bit, from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - Bus or pins
     - Edge
     - Layers
     - Span (um)
   * - ``thru_in_valid``, then ``thru_in_data`` 0 to 143
     - west
     - Metal3, Metal5
     - 7.14, then 7.98 to 134.40
   * - ``pix_buffer``, ``pix_data`` 0 to 23, ``pix_ready``, ``pix_sof``, ``pix_valid``
     - west
     - Metal3, Metal5
     - 150.78; 159.18 to 354.48; 363.30, 371.70, 380.10
   * - ``thru_out_valid``, then ``thru_out_data`` 0 to 143
     - east
     - Metal3, Metal5
     - 7.14, then 7.98 to 134.40, each at its input's height
   * - ``cs_data`` 0 to 63, ``cs_first``, ``cs_last``, ``cs_ready``, ``cs_valid``
     - east
     - Metal3, Metal5
     - 150.78 to 366.24; 370.02 to 380.10
   * - ``fm_req_addr`` 0 to 27, ``fm_req_len`` 0 to 5, ``fm_req_ready``, ``fm_req_valid``
     - north
     - Metal2, Metal4
     - 686.88 to 711.36; 712.32 to 716.64; 717.60, 718.56
   * - ``fm_rsp_data`` 0 to 127, ``fm_rsp_ready``, ``fm_rsp_valid``
     - north
     - Metal2, Metal4
     - 719.52 to 833.76; 834.72, 835.68
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_in_data`` 0 to 7, ``ring_in_first``, ``_ready``,
       ``_valid``, ``ring_out_data`` 0 to 7, ``ring_out_first``, ``_ready``, ``_valid``, ``ring_rst_n``
     - south
     - Metal2, Metal4
     - 686.88 to 835.68 (``ring_in_data`` 704.64 to 746.40, ``ring_out_data`` 770.40 to 811.68)
   * - ``scan_en``, ``scan_in`` 0 to 7, ``scan_mode``, ``scan_out`` 0 to 7
     - south
     - Metal2, Metal4
     - 1,433.28 to 1,582.08 (``scan_in`` 1,441.92 to 1,503.36, ``scan_out`` 1,520.64 to 1,582.08)

Pins on the west and east edges are 0.72 um deep and 0.20 um wide on the 0.42 um track grid, those on
the north and south edges the same on the 0.48 um grid, as in the base. Revision C's abstract
(``make views RUN=privas_scc_revc``) has its outline, the 596 signal pins (105 on Metal2, 194 on Metal3,
105 on Metal4 and 192 on Metal5) with their antenna values, obstructions on Metal1 to Metal5 and the
TopMetal1 supply straps as ``VDD`` and ``VSS``, as the other levels'. Its timing model matched its flat
timing within 3.1 ps (``make check-model``, run 031). Its port budgets are the base's, and its clock
arrivals at the port registers are in its standalone constraints. It carries the same 55 islands of
spare cells, at the places its bands give.

Library and corners
===================

Both revisions are implemented, signed off and modeled on one library release: the kit's standard-cell
Liberty, ``sg13g2_stdcell`` release 0.1.4 of 4 November 2025, and the kit's views of the two SRAMs
(``RM_IHPSG13_1P_256x48_c2_bm_bist`` revision 1.0.4, ``RM_IHPSG13_2P_256x32_c2_bm_bist`` revision 1.0.0).
``signoff/libraries.toml`` names the files, and synthesis, layout, sign-off, the timing models and their check
all read them from there.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Used for
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup and hold, both modes
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - setup and hold, both modes, and power
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit's only fast SRAM corner)
     - setup and hold, both modes

Release 0.1.4 gives the pin capacitances as ranges, where 0.1.3 gave one value, and its delay tables differ by
4 ps at most. With the ranges the loads along the worst setup paths rose by 4 to 12% and those along hold paths
fell by 2 to 7%, so on the layouts of release 1.0 the older release read up to 116 ps more setup slack and 37
ps more hold slack (run 013). The chip top should read the block's views with the same release.

Hand-off views
==============

Each revision's views are built from its routed layout by ``make views``, with ``RUN=privas_scc`` for
revision A and ``RUN=privas_scc_revb`` for revision B. They are written to ``build/<run>/views/`` and
are not kept in the repository. The target reads the layout's ``final.odb`` and ``final.gds`` as they
stand and never reruns a layout step, so ``make gds`` must have run first. The sizes and times below
are revision A's of release 1.0, from ``make views RUN=privas_scc THREADS=2``, which took 38 s in all (run
012). Those of release 1.1 differ from them by up to 7% (run 016).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
     - Size
     - Time (s)
   * - GDS
     - ``privas_scc.gds``
     - a copy of the merged ``final.gds``
     - 62.0 MB
     - under 1
   * - Netlist
     - ``privas_scc.v``
     - the final database, fillers left out (``flow/write_netlists.tcl``)
     - 6.9 MB
     - 0.5 for both
   * - Netlist with supply pins
     - ``privas_scc.pg.v``
     - the same, with ``VDD`` and ``VSS`` on every cell and SRAM
     - 8.3 MB
     -
   * - Abstract
     - ``privas_scc.lef``
     - the final database (``flow/write_abstract.tcl``)
     - 0.66 MB
     - 1.5
   * - Constraints
     - ``privas_scc.sdc``, ``privas_scc.shift.sdc``
     - ``constraints/privas_scc.sdc`` and the mean clock arrivals
       (``flow/clock_latency.tcl``, ``scripts/standalone_sdc.tcl``)
     - 4.9 kB, 5.9 kB
     - 2.6 and 2.4 for the arrivals
   * - Timing model
     - ``privas_scc_slow.lib``, ``_typ``, ``_fast``
     - one session a corner (``flow/write_liberty.tcl``)
     - 1.9 MB each
     - 5.2, 5.3, 5.0
   * - Parasitics
     - ``privas_scc.slow.spef``, ``.typ``, ``.fast``
     - extraction of the final database (``flow/write_spef.tcl``)
     - 80 MB each
     - 5.1, 4.9, 5.4

The netlist without supply pins is the same file as the one sign-off reads (``cmp`` finds no
difference). In the netlist with supply pins the SRAMs' ``VDD!`` and ``VDDARRAY!`` both connect to
``VDD``.

Abstract
--------

The abstract has the block's outline (2,371.2 x 1,186.92 um), its 596 signal pins (128 on Metal2,
336 on Metal3, 82 on Metal4 and 50 on Metal5, as in release 1.2) with their antenna values, obstructions on Metal1 to
Metal5, and the supply pins ``VDD`` and ``VSS`` as the TopMetal1 straps. The abstract writer merges
the TopMetal1 shapes into one obstruction that also covers the straps, which would leave the chip top
no room for its vias onto them. The view step cuts the straps out of that obstruction, so the layer between them
stays blocked and the straps are open from TopMetal2.

Constraints
-----------

``privas_scc.sdc`` holds the block's ``func`` constraints in plain SDC and ``privas_scc.shift.sdc``
the ``shift`` ones. Neither sources anything. The script runs ``constraints/privas_scc.sdc`` with each
SDC command only recording itself, and writes the commands out under the comments of their groups, so
every exception keeps its written reason. It stops on any command that it can't translate. Two things
differ from the block's own file:

* There is no ``set_driving_cell``. The chip top's own cells drive the ports, and a driver on the clock
  ports would be counted into every arc of the timing model.
* Port budgets count from the clock pins. The block counts each budget from the mean clock arrival at
  its registers, so the script adds that arrival to input delays and subtracts it from output
  delays. The ``-max`` figures take the slow corner's arrival and the ``-min`` figures the fast
  corner's. For example, the pixel inputs' 3.0 ns becomes ``-max 4.806`` and their 0 ns becomes
  ``-min 0.796`` (revision A at 150 MHz, run 031).

The arrivals are measured on the routed layout under the block's own constraints, with each corner's
parasitics, and are the same in both modes. Release 1.7 (run 031):

.. list-table::
   :header-rows: 1

   * - Level
     - ``core_clk``, slow / fast (ns)
     - ``ring_clk``, slow / fast (ns)
   * - A, 133 MHz (``privas_scc``)
     - 1.882 / 0.837
     - 0.774 / 0.320
   * - B, 133 MHz (``privas_scc_revb``)
     - 1.893 / 0.814
     - 0.768 / 0.319
   * - A, 150 MHz (``privas_scc_150``)
     - 1.806 / 0.797
     - 1.069 / 0.463
   * - B, 150 MHz (``privas_scc_revb_150``)
     - 1.867 / 0.848
     - 0.750 / 0.316

Note that each figure holds at its own corner only, and read at the other corner it is off by the change in
arrival (about 1.0 ns for ``core_clk``). Timing the flat layout with ``privas_scc.sdc`` at the slow corner
therefore shows hold misses at inputs that the block's own constraints don't have: 181 in revision A at 133 MHz,
the worst -0.644 ns at ``pix_data[12]``, 227 in revision B (worst -0.548 ns at ``pix_data[22]``), 186 in
revision A at 150 MHz (-0.520 ns at ``pix_valid``) and 264 in revision B at 150 MHz (-0.649 ns at
``fm_rsp_data[92]``). At the fast corner no port misses hold (all from ``model_check/flat_*.txt`` of ``make
check-model``, run 031).

Timing model
------------

Each corner's model is written in a session that loads only that corner's libraries and SPEF (slow
1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C), from ``privas_scc.sdc``. With several
corners in one session, a fast model gets the slow corner's clock-to-output, which would hide hold
misses at the chip top. The session times the inputs of each gate one at a time, as sign-off does. The
router's timer by default takes inputs that carry one signal as switching together, which shortens min
delays, and a model written that way asked 34.7 ps more hold at revision B's ``fm_rsp_valid`` than the flat
layout (run 014). A chip top whose timer does count such inputs together will see slightly shorter min
delays inside the block than the model gives. The model holds each input's setup and hold against ``core_clk`` or
``ring_clk``, each output's clock-to-output, the clock pins' insertion delay and the pin capacitances.
It is written in the ``func`` mode, so ``scan_en``, ``scan_mode`` and ``scan_in`` have no arcs.

The chip top must apply its usual 5% derates to the block as well. The clock-to-output arcs take the
derate of the session that reads them. With the derate of the model's instance set to 1.0, the
outputs came out up to 0.24 ns (``pix_ready``, slow corner) better than in the flat layout, while the
inputs' setup and hold stayed as they were.

The model can't hold two kinds of exception. The bounds between the two clocks name a ``-to`` clock
and are left out, which changed no port's timing in the comparison below. The resets' bound ignores clock latency, so
the model times ``core_rst_n`` and ``ring_rst_n`` against the clock pin like data inputs, up to 1.45 ns
(slow) and 0.61 ns (fast) looser than the flat layout. The chip top must give the resets its own
asynchronous bound.

``make check-model`` compares each model with the flat layout. It times the netlist with the corner's
SPEF, and the model inside a shell with the netlist's ports, both in OpenSTA under ``privas_scc.sdc``,
and compares the worst setup and hold slack of every port. For an output these are its latest and
earliest clock-to-output. A port that is timed on one side only fails the check, and the resets are
listed and left out. The tolerance is 10 ps, a fifth of the hold uncertainty. Of the 1,156 checks a
corner, 20 belong to ``scan_en``, ``scan_mode`` and ``scan_in``, which are held by case analysis and
read a slack of 0 on both sides. Run 022 (release 1.3) gave:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Port checks
     - Largest difference (ps)
     - Where
     - Result
   * - A 133 MHz, slow
     - 1,156
     - 6.4
     - ``pix_ready`` setup
     - MODEL PASS
   * - A 133 MHz, fast
     - 1,156
     - 1.6
     - ``ring_in_ready`` setup
     - MODEL PASS
   * - B 133 MHz, slow
     - 1,156
     - 3.5
     - ``thru_out_data[105]`` hold
     - MODEL PASS
   * - B 133 MHz, fast
     - 1,156
     - 2.6
     - ``fm_req_addr[4]`` setup
     - MODEL PASS
   * - A 150 MHz, slow
     - 1,156
     - 2.7
     - ``ring_in_data[2]`` hold
     - MODEL PASS
   * - A 150 MHz, fast
     - 1,156
     - 1.6
     - ``pix_ready`` setup
     - MODEL PASS
   * - B 150 MHz, slow
     - 1,156
     - 3.9
     - ``cs_data[30]`` setup
     - MODEL PASS
   * - B 150 MHz, fast
     - 1,156
     - 2.3
     - ``cs_data[57]`` setup
     - MODEL PASS

The check was seen to fail on a copy of the slow model with one setup value of ``pix_valid`` raised
by 50 ps (a difference of 52.1 ps), and on a copy of the fast model with the hold arc of ``cs_ready``
removed.

Parasitics
----------

Each corner's SPEF is extracted from the final database with the kit's pattern rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``), its only calibrated set, which is nominal.
As in sign-off, the slow and fast corners scale the capacitance by 1.12 and 0.88 through the SPEF's
capacitance unit (``*C_UNIT 1.12 PF``), and the resistance stays nominal. A reader must honour that
unit. The kit's min, nom and max rules (``ihp-sg13g2.*.magic.rules``) gave about three times the
capacitance of the pattern rules (0.066 pF against 0.023 pF on the first net, max rules) and a
setup slack of -9.57 ns at the slow corner under the block's own constraints, so they are not used.

What was not checked
--------------------

* The GDS is a copy of the file that sign-off checks. No DRC or LVS was run on the copy.
* The netlist with supply pins was neither simulated nor compared with the layout.
* The abstract was read back into OpenROAD with the flow platform's technology LEF (598 pins,
  obstructions as above) but has not been placed or routed in a chip top.
* The typical model is not compared with flat timing. The ``shift`` mode has constraints but no
  timing model, and its constraints were only read into a timer without errors.
* The SPEF files are not compared with sign-off's own extraction, which sign-off makes afresh.
* ``make signoff`` builds both revisions' views and runs ``make check-model`` on each after their
  sign-off. The figures above are revision A's; revision B's come from the same targets and are
  given in the release notes.
