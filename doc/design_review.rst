==========================
Privas-SCC design review
==========================

Before design work the plan was checked against concrete cases worked step by step through it, once
for ordinary operation, limits and budgets (DR-01 to DR-13), and once more for resets, ports and
rates (SR-1 to SR-6). The revision B plan was checked once more in the same way for what palette
mode breaks in the frozen design (RB-01 to RB-03), and once more on the written revision B plan, with only
the requirements and the plan, for the cases in RB-04 to RB-10. Each row gives the failing case, its severity, the change made to the plan, and
what covers it: a run of the top-level testbench (``test=NAME``), a stage of the layout flow, or
scripts/check_floorplan.tcl. Figures from the flow are kept in runs/.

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
     - ``test=workload`` (two frames of 16x6 tiles, both previous-frame engines at unaligned offsets
       plus the (16, 0) engine, read latency 20 to 60 cycles), ``pixels_per_cycle`` at least 0.999
   * - DR-02
     - After a core reset or an enable, previous-frame matches point into a frame the decoder never
       received whole.
     - high
     - ``PREV_VALID`` is set only after a whole coded frame with no reset, enable or change of size
       or base since. The frame header carries it, and the stream restarts with a frame header.
     - ``test=reset_core``, ``test=ring``, ``test=config`` (enable toggled). The testbench's
       decoder rejects ``PREV_VALID`` without a whole previous frame.
   * - DR-03
     - The last tile of a frame waits in build or emit until the next frame arrives, so its
       ``cs_last`` can wait for ever.
     - high
     - After a frame's last tile the stages advance with an empty tokenize stage.
     - ``test=workload`` and ``test=screen``, last word within 2 x 256 + 16 cycles of the last
       pixel
   * - DR-04
     - A barrier at each tile boundary waits for the write of token 255 and for the whole west tile,
       so a tile takes about 260 cycles.
     - medium
     - Buffers are handed on stage by stage, token and histogram sets switch with token 0, and window
       rows become valid one by one.
     - ``test=workload`` with the (16, 0) engine in use, which reports the cycles lost per tile
   * - DR-05
     - A cleared cache entry {0, 0} looks like a live black entry of frame 0, so a first black pixel
       is coded as a hit the decoder cannot follow.
     - medium
     - Tag 0 marks a cleared entry, frames take the tags 1 to 255 with a clear at the wrap, and an
       entry hits only with its frame's tag and the pixel's color.
     - ``test=screen`` (frame opening with black, colors sharing a hash, a color running across
       frame boundaries), ``test=tag_wrap`` (260 one-tile frames)
   * - DR-06
     - A core reset during a refill leaves beats owed, which then land in a new slot, and the reset
       drops ``fm_req_valid`` before ready.
     - high
     - A frame-memory guard, reset only when both domains are, completes the waiting request and
       drops the owed beats.
     - ``test=reset_core``, with the reset 2 ns before an edge, a burst 16 to 32 of 48 beats in, a
       request held and a beat in the first cycle after. Every run checks the frame-memory protocol.
   * - DR-07
     - A core reset clears the pass-through, so capture writes during and just before it are lost.
     - high
     - The pass-through has no reset and is flushed by the capture block's own valid.
     - the pass-through check in every run, across core resets, ring resets and both
   * - DR-08
     - The configuration toggle misses a reset on either side, so the core and the ring disagree
       after an even number of writes, and a frame start between two writes applies half a change.
     - high
     - Software publishes through ``COMMIT``. The ring side publishes its defaults after its own
       reset, and republishes its committed bank while the core holds no copy.
     - ``test=ring`` (core reset after 2 and 3 commits, ring reset after 3 and 4, both resets,
       readback), ``test=reset_ring``, and ``test=publish_ring_reset`` of ``make bench-more`` (ring
       resets with the toggle low and high, under ``publish_bank_held`` for every toggle edge)
   * - DR-09
     - One configuration copy serves stages holding tiles of two frames, so a change hits tiles
       already tokenized.
     - high for revision B
     - A snapshot taken at each frame's start travels with every tile.
     - ``test=config`` (14 short frames back to back, ``ENABLE`` and ``PALETTE_EN`` toggled, writes
       while the previous frame is coded, a change of size)
   * - DR-10
     - The rotator cut carries 600 to 900 west-east wires, against about 560 Metal3 tracks in a
       270 um band.
     - medium
     - The window band uses Metal3 and Metal5 and is at least 350 um tall.
     - the placement reports and routing stages, runs/001 and runs/004 (worst cut 1,059 of 1,864
       tracks placed, Metal3 and Metal5 about 48% used at global route, no overflow)
   * - DR-11
     - The SRAMs latch their inputs late, so about 600 write and address pins miss hold by about
       0.75 ns with balanced clocks.
     - medium
     - SRAM clock pins on an early branch about 0.8 ns ahead of the registers.
     - the clock tree stage and scripts/clock_report.tcl, runs/004 (SRAM branch 0.820 ns ahead of
       the registers at the slow corner; 236 of 1,299 hold buffers lie on paths into SRAM pins, where the
       flow keeps a 0.1 ns margin), hold at both corners in runs/006
   * - DR-12
     - The cell estimate left out the buffer trees that the fanout limit of 8 forces, so four engines
       would land near 34,000 cells.
     - medium
     - The estimate includes the trees, the count as placed is defined before the clock tree, and
       ``NUM_ENGINES`` is set from the first synthesis and placement.
     - first synthesis and placement for 3, 4 and 5 engines, runs/001 and runs/002, which set
       ``NUM_ENGINES`` to 3 (41,496 cells as placed)
   * - DR-13
     - With 40 um macro halos the 48% outline gives 64 to 70% density over the placeable area.
     - medium
     - Halos of 10 um, 20 um on the pin edge, and placeable density reported beside utilization.
     - scripts/check_floorplan.tcl on the placed design, runs/003 (51.0% placed utilization, 58.8%
       placeable density)
   * - SR-1
     - After a core reset the encoder guesses which buffer holds the previous frame. If capture went
       on alternating, it matches against a buffer partly overwritten by the next frame, and the
       decoder copies from another frame without any error.
     - high
     - ``pix_buffer`` is sampled with each frame's first pixel, the previous frame is read from the
       buffer the last frame named, and ``PREV_VALID`` needs the two numbers to differ.
     - ``test=reset_core``, buffer numbers alternating across the reset. In every run each refill
       request must be a tile of the previous frame's buffer.
   * - SR-2
     - A core reset cuts a tile packet before its ``cs_last``. The packetizer takes the following
       frame header as tile data, and the frame cannot be decoded while later frames use it as
       reference.
     - high
     - ``cs_first`` marks the frame header word, and the packetizer drops an unfinished packet when it
       sees it.
     - ``test=reset_core`` and ``test=ring``. The testbench's decoder drops a cut packet only at
       ``cs_first``.
   * - SR-3
     - ``core_rst_n`` falling shortly before an edge closes ``fm_rsp_ready`` while the controller
       still takes a beat, so the guard's count is one short and a later refill is shifted.
     - high
     - The core reset is asserted on a ``core_clk`` edge, the guard's ports close from a register,
       and the rest of the core is reset a cycle later. Asynchronous assertion remains only while both
       resets are low.
     - ``test=reset_core`` with the reset 2 ns before an edge and beats flowing, and the beat count
       at the end of every run. Every run checks that the core's handshake outputs change only at
       ``core_clk`` edges.
   * - SR-4
     - A single choice per pixel cannot decide palette coding at the end of a tile. A 17th color in
       the last pixel leaves palette-coded pixels without ordinary symbols, and engine hits leave
       pixels without an index.
     - high for revision B
     - Every token carries its ordinary kind and residuals and, in revision B, a palette index and
       flag in bits 12 to 8. Both histograms are counted, and the builder chooses per tile.
     - ``test=revb_palette`` on revision B (a 17th color at pixel 255, and palette tiles whose
       pixels also hit engines and the cache)
   * - SR-5
     - Bytes sent right after a ring reset are lost while the node is still in reset, and the node
       then takes a later byte as the start of a message.
     - high
     - ``ring_in_ready`` and ``ring_out_ready``, low in reset, and first flags on byte 0. After reset
       the node drops bytes until a first flag.
     - ``test=reset_ring``, with a first byte, and a cut message's next byte, offered in the first
       cycle after the reset. Every run checks ``ring_in_ready`` low during a ring reset.
   * - SR-6
     - With 3 refill writes per 16 accesses a column takes 256 cycles plus latency, so the encoder
       falls to 0.86 pixel a cycle and misses 60 Hz.
     - high
     - Refill takes every access the engines and the current-tile write leave free (9 of 16 with
       three engines) and every cycle without a pixel. A column then takes 144 cycles plus latency.
       With the refill gearbox a column was later measured at 188 to 193 cycles plus latency with
       three engines, still within a tile time (plan, Refill rate and window fill).
     - ``test=workload`` at 20 to 60 cycles of latency, ``test=stalls`` at 60 cycles with gaps
   * - RB-01
     - A palette hit taken as the pixel's kind (kind 7) turns most pixels of a two-color tile on one
       hash into tokens without residuals. When a late 17th color, or a shorter coded packet, sends
       the tile CODED, the decoder cannot rebuild it or any later frame that refers to it.
     - high
     - The palette term sets the token's new flag and index (bits 12 to 8) beside the ordinary kind
       and never replaces it, and kind 7 stays unused. A tile that is not sent as type 10 is then
       revision A's packet for it, bit for bit.
     - ``test=revb_palette`` (two colors on one hash, with and without a 17th color at pixel 255),
       and the model's self-test that every tile of a palette frame not sent as type 10 equals
       revision A's packet
   * - RB-02
     - The palette packet's fields and "when that is shorter" were not defined. An all-white tile
       under the (16, 0) engine is 421 bits coded and 346 as a palette packet, so model and RTL could
       both follow the text and disagree.
     - high
     - The interface specifies the type-10 packet and the rule: type 10 only when its whole packet is
       strictly shorter than the CODED or RAW packet, with a tie going to CODED or RAW.
     - ``test=revb_palette`` (the all-white tile under the (16, 0) engine, and a tie at 421 bits),
       decoded by the testbench's decoder
   * - RB-03
     - The 52% figure assumed revision A's average cell. The new state alone uses the whole step from
       48%, a color table in the header would add 768 flops more, and the entropy band would reach 64
       to 68% placeable density.
     - medium-high
     - Area planned from a flop list (1,471 flops, 54.0% synthesized, then 1,006 flops and 53.6% once
       the builder reads the histogram set in place, RB-08). Colors travel inline, so no
       palette outlives the tokenize stage. Ceilings of 58.5% placed utilization and 67.5% placeable
       density, and the gather moves beside the engines if the band is short of tracks.
     - first placement of revision B on the frozen floorplan: scripts/check_floorplan.tcl with the
       ceilings, and the run record of utilization, density and the entropy band's busiest cut at
       global route (runs/009)
   * - RB-04
     - A new color could match a stale entry. When pixel p-1 is new and pixel p equals what entry n
       held before (an earlier tile's color, or the entry being written in that cycle), pixel p gets
       index n and is not new, so the decoder rebuilds it with p-1's color.
     - high
     - Each entry compare is masked in the compare cycle with the count of the current tile's
       entries, and all of them while pixel 0 is in the choice cycle. The plan states the mask with
       the example of tile T-1 starting white and tile T with red then white.
     - ``test=revb_palette`` (a tile starting white, then one starting red and white, and one whose
       new colors at pixels 14 and 15 are the previous tile's entries 13 and 14)
   * - RB-05
     - The builder's 200 cycles were not shown for the worst palette alphabet. Counts such as 104, 9,
       8, 2, 7, 2, 33, 1, 1, 12, 62, 5, 1, 1, 1 and 7 need five steps of the length limit, and with
       every pixel a residual all five alphabets are full in one tile.
     - medium
     - Measured on the builder alone: 175 cycles for these counts and 181 at most with all five
       kinds in use, within the 200.
     - ``test=revb_palette`` (16-color tiles whose code needs the length limit), and the throughput
       of ``test=revb_workload``
   * - RB-06
     - The choice's spare input was described both as the palette term and as tied low, so an
       implementation could still wire the gather into the kind pick.
     - low
     - The spare input stays tied low in revision B, and the palette index comes from the gather's
       own loop.
     - revision A's cases on revision B with ``PALETTE_EN`` set (``test=revb_workload``), every
       tile not sent as type 10 equal to revision A's packet
   * - RB-07
     - The fallback that moves the gather beside the engines took its pixel one stage too late.
     - low
     - The gather stays in the tokenize stage, where placement left it inside the loop budget
       (36.2% of the period), so the fallback is not used.
     - run 011 (palette loop at placement)
   * - RB-08
     - The plan's 54% disagreed with the sheet's "near 52%", and the builder held a third copy of
       every count that it could read in place.
     - medium
     - The builder reads the set it is given in place, which removes 460 flops (55.3% to 53.6%
       synthesized). The sheet's 52% stays an estimate, and the plan's ceilings are held as written.
     - synthesis of revision B and scripts/check_floorplan.tcl with the ceilings (runs/011)
   * - RB-09
     - Only whole-block ceilings were checked, while the entropy band could reach 74 to 81% if the new
       logic stayed there.
     - medium
     - The global route report gives each band's busiest cut, and the run record gives where the
       new cells went.
     - run 011 (the entropy band's busiest cut at global route is 851 of 1,180 tracks against 622 in
       revision A, with no edge over its full capacity and no router marker)
   * - RB-10
     - The placeable-area paragraph still gave the figures of an earlier outline.
     - low
     - Restated for the frozen outline (1.656 mm2 placeable).
     - scripts/check_floorplan.tcl's placeable area

150 MHz grade
=============

The plan's section on the 150 MHz grade and its limits were checked in one pass against the requirements,
the plan and the released design's run records, hunting what fails against the budgets at 6.66 ns. The two
faults below were fixed in the plan and the limits before the design work started.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-01
     - With every outside delay scaled by 6.66/7.52, the neighbours and the chip-top wires would have had
       0.34 to 0.46 ns less than they were given. ``fm_rsp_valid`` to the refill queue's count used 2.452
       ns inside in release 1.0, which passes a scaled 3.64 ns budget but misses the DRAM controller's 4.1
       ns by 0.117 ns.
     - high
     - Every port keeps its budget in ns. The frame-memory response is registered at the pins:
       ``fm_rsp_valid`` goes into a pin flop from which every count takes the beat, ``fm_rsp_data`` into
       the window's gather registers, and ``fm_rsp_ready`` comes from a flop. The plan's two-entry skid
       buffer in the guard was built first (``d78c869``) and replaced by a ready that the window sets a
       cycle ahead (``b38f830``), because its 256 data flops only copied the gather registers.
     - run 019 (``fm_`` paths at the first placement, -0.061 and -0.269 ns with the tree), run 020 (the
       same paths on the changed RTL), ``test=stalls``, ``test=stalls +seed=7`` and ``test=reset_core``
       on both revisions and both grades
   * - SG-02
     - Register-to-register paths lose the whole 0.86 ns. The engines' compare to ``hit``, the emitter's
       select of extra bits and the builder's code length missed 6.66 ns on five of the six released
       layouts, and their paths are almost all gates.
     - high
     - Each engine selects its reference pixel a stage earlier (``a00c598``) and the emitter selects the
       residual at its queue's head a cycle earlier (``67d0c20``), with no change at either unit's ports.
       The builder keeps its logic, since the layout meets it. Both grades are built from one RTL, and the
       133 MHz grade is signed off again on it.
     - run 019 (paths by class before the change), run 020 (after it), the locked testbench on both
       grades, and the 133 MHz grade's sign-off with its power goals (run 021)

The RTL changes for the grade (``a00c598``, ``67d0c20``, ``d78c869``, ``93453cb``, ``b38f830``) were then checked
once more in the plan's review, with only the specification, the interface specification and the change at
hand. No functional fault was found. Each finding was worked again on the RTL, in simulation where the
specification and the change alone could not decide it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-01
     - After a core reset alone, ``fm_rsp_ready`` now rises one edge later than in release 1.2, and the
       interface did not say so.
     - medium
     - Simulation gave the edges, one earlier than the finding's count: with edge 1 the first with
       ``core_rst_n`` high, the guard opens after edge 2, the ready rises at edge 3 and the first owed
       beat is taken at edge 4 (edge 2 in test mode), one edge later than release 1.2. The interface
       gives these edges for both modes and both grades.
     - ``test=reset_core`` on both revisions and both grades; the edges were read from a copy of it with a
       monitor, not committed
   * - CR-02
     - The documents said ``fm_rsp_ready`` is low only while the banks are busy. It can stay low into a
       cycle with free banks, and one missing beat can delay later ones by up to 2 x ``NUM_ENGINES`` + 1
       cycles.
     - medium
     - The interface and the plan state the rule as built and the bound.
     - ``test=stalls``, ``test=stalls +seed=7``, and the throughput of ``test=workload``
   * - CR-03
     - The plan's refill figures ignored that the gearbox holds one waiting row and two beats, so a column
       takes 188 to 193 cycles with three engines, not 144 plus the latency. This predates the change.
     - medium
     - The plan gives the measured figures: 99 cycles of read latency absorbed in the worst case with three
       engines, 64 with four, and none with five, which would need a second waiting row.
     - ``test=workload`` (1.000 pixel a cycle at 20 to 60 cycles of latency); the sweep ran on copies of
       the workload case, not committed
   * - CR-04
     - ``fm_rsp_valid`` still reaches the enables of the gather registers' clock gates, whose clock comes
       early by their branch's delay, so that path has less than the 2.335 ns of the budget row.
     - low
     - Kept, because the gates then load only with a beat taken. The path is timed by sign-off with the
       frame-memory budget at every corner.
     - sign-off's ``slack`` on both revisions of the grade (run 020 gives the path's slack)
   * - CR-05
     - The emitter's head registers must always equal the queue's count and head residual, and nothing
       checked it.
     - low
     - Two assertions in the emitter (``d31fb51``), seen to fire on a broken copy of each.
     - every bench run on both revisions
   * - CR-06
     - In test mode a core-reset pulse with no clock edge inside it starts no discard, so owed beats reach
       the reset window. This predates the change.
     - low
     - Not changed in the RTL. The interface says that in test mode such a pulse must span a ``core_clk``
       edge while beats are owed.
     - none in the locked testbench; seen in a copy of it, not committed
   * - CR-07
     - The plan said the engines' ports see no change in any cycle, which holds only outside test mode,
       where the segments load at every edge.
     - low
     - The plan says so.
     - ``test=test_mode`` (no pixels in test mode)
   * - CR-08
     - ``fm_req_valid`` drops a request when both resets are low, which the list of valids that may drop
       left out. This predates the change.
     - low
     - Added to the list.
     - ``test=reset_core``

The plan for spare cells and the first metal-only change was checked in one pass against the
requirements, the plan and the released design's RTL, scripts and run 022, for what fails in ordinary
operation, at resets, mode changes and frame boundaries, and against the budgets. Each finding was worked
again on the RTL, the synthesis settings, the scan scripts and the patch rules before the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-01
     - With the AND fed from the frame snapshot, which loads two cycles after a frame's last pixel issues
       while pixels 254 and 255 reach the choice three and four cycles after it, a cache-off frame
       followed back to back by one with the bit clear codes pixel 255 (a repeat, so a hit by
       construction) as CACHE, and the reverse loses a hit.
     - high
     - The bit travels with the tile in a fourth flop that loads at the tile start. The assertion
       ``cache_off_settled_at_choice`` holds that the flop is stable for three cycles before every pixel
       in the choice. It fired on a copy with the AND fed from the snapshot, and the bench then found two
       CACHE tokens at the end of such frames.
     - ``test=cache_off_frames`` and ``test=revb_cache_off_frames`` (frames that toggle the bit back to
       back, each ending on repeated colors) on the changed RTL, and sign-off's gate-level run of the
       changed layouts (run 025)
   * - MO-02
     - A new bit on a gated leaf of exactly eight registers makes nine and breaks the fanout limit, and a
       long stub on a small leaf driver delays that leaf's registers against 10 ps left under revision
       A's clock-report bound in run 022.
     - medium-high
     - The bank, copy and tile bits hang on free-running leaves with a spare MUX2 holding the value. The
       flop and its leaf are chosen together, on leaves with room whose registers arrive within 0.08 ns of
       the tree's mean, with the stub under 150 um. The released base differs from the finding in one
       point: revision A's bank already loads through muxes on free-running leaves, and only the copy
       sits on full gated leaves.
     - the changed layouts' clock reports, sign-off's fanout and timing, and the crossing check with the
       bank bit's own entry (runs 024 and 025)
   * - MO-03
     - Spare flops are the design's scan flop type, so the scan flush would count them as scan flops
       outside every chain (11,206 against 11,096 with 55 islands of two), and a stitch run with the
       islands present would stop on their tied clock pins.
     - medium
     - The stitch, the scan flush's chain count and the floorplan check find spares by one name query,
       ``spare_*``, and leave them out.
     - scan flush and floorplan check on all six levels (run 025)
   * - MO-04
     - Patches apply without fuzz, and the palette patch rewrites the ``PARAMETERS`` line and the lines
       around the tokenizer's cache hit, so a change patch written on the frozen RTL does not apply to
       revision B's copy.
     - medium
     - One RTL patch and one testbench and model patch per revision, revision B's written against the
       palette-patched copy. Revision A's RTL patch was seen to fail on revision B's copy (five hunks).
     - ``make eco1-src revb-eco1-src`` from a clean checkout, and both revisions' benches on them
   * - MO-05
     - The plan put about 0.5 points under revision B's ceilings with the spares, where 10,000 um2 takes
       0.52 points of utilization and 0.60 of placeable density and leaves about 1.0 and 1.1.
     - low
     - Figures corrected. The islands as built take 12,574 um2, 0.66 and 0.76 points.
     - floorplan check of revision B at both grades with the spares: 57.7% and 66.5% at 133 MHz, 57.5% and
       66.3% at 150 MHz (run 023)

Revision C
==========

The plan for revision C, the next spin on a smaller outline, was checked in one pass against the
requirements, the whole plan and the locked limits, for what fails in ordinary operation, at limits and
against the budgets (area, density, tracks per cut, pins per edge, the pass-through, port budgets, clock,
power and spares). Three faults were found, all in the outline, area and density figures, and each was
fixed in the plan before the work started. Pins per edge, the window band's tracks, the pass-through, the
port budgets, the clock, IR drop and the spares' reach were worked and found sound.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-01
     - The outline was sized at 59% utilization from 1.03 mm2 of cells, but revision C's cells are revision
       B's, about 1.10 mm2 placed with spares and 1.03 to 1.06 mm2 synthesized. At the die limit the placed
       cells fill about 63% of the core less SRAMs, and 59% with 1.10 mm2 needs a 2.77 mm2 die.
     - high
     - The outline is set by the die limit on the row and site grid, and the plan states the utilization it
       gives. The floorplan check reports the synthesized utilization beside the placed one and holds the
       placed one at most 65%.
     - floorplan check of revision C at placement: placed 63.7%, synthesized 60.4% (runs 026 and 027); it
       failed on the first floorplan's region densities
   * - RC-02
     - The band table's outline (a core of 2,311.6 x 1,134.4 um) makes a 2,650,578 um2 die, over the limit,
       and on the grid only one outline passes, with no row of margin, so any correction after a global
       route could only grow the outline past the limit.
     - high
     - The outline is 4,707 sites by 305 rows, 2,633,037 um2 of die, 16,963 um2 under the limit, with the
       width taken from the streets and edge columns and the window band at 324 um. Growth past the limit
       is a miss of the area target, not a fix.
     - run 026's record of the first floorplans and global routes: outline, margin, the busiest cut of each
       band and street; sign-off's die area goal (run 027)
   * - RC-03
     - A 75% ceiling over the whole placeable area averages in the streets, held at 50% and placed near 35%,
       so the bands could run at about 77% while the check reports 74% and passes.
     - medium
     - The check measures density per band, edge column, gap and street, and holds the bands, edge columns
       and gaps at most 78% and the streets at most 50%. The cost, bands near 77%, is accepted.
     - the floorplan check's per-region densities on revision C at placement, in run 026's record and the
       README; it failed on the first two floorplans (entropy band 79.9%, token row's edge columns 88.0%)
