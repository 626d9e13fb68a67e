--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,7 +15,8 @@
 
 # Each run reads four files: the run record (timing knobs, expected status), one record per frame (registers,
 # pix_buffer, resets around it), the pixels in arrival order and the expected stream words.
-# Run record and frame record layout, as tb/scc_tb_pkg.sv reads them (frame words 20..39 registers, 40..41 refill)
+# Run record and frame record layout, as tb/scc_tb_pkg.sv reads them (frame words 20..39 registers, 40..41 refill,
+# 42 CACHE_OFF of the frame's snapshot)
 RUN_FIELDS = ["num_engines", "frames", "pixels", "words", "sessions", "latency_min", "latency_max",
               "response_gap_percent", "request_stall_percent", "sink_stall_percent", "boundary_stalls",
               "boundary_stall_cycles", "pixel_gap_percent", "ring_stall_percent", "measure", "drain_limit",
@@ -193,9 +194,10 @@
 
 # Configuration
 
-def config(width, height, engines, enable=1, palette=0, base0=0x0000100, base1=0x0040000):
+def config(width, height, engines, enable=1, palette=0, base0=0x0000100, base1=0x0040000, cache_off=0):
     """engines: list of (dx, dy), "this" for the (16, 0) engine, or None for a disabled engine."""
-    cfg = model.Config(enable=enable, palette_en=palette, width=width, height=height, base0=base0, base1=base1)
+    cfg = model.Config(enable=enable, palette_en=palette, cache_off=cache_off, width=width, height=height,
+                       base0=base0, base1=base1)
     for index, entry in enumerate(engines):
         if entry is None:
             continue
@@ -234,8 +236,8 @@
     for engine in range(model.NUM_ENGINES_MAX):
         engine_fields += [(cfg.engine_enable[engine] & 1) | (cfg.engine_this_frame[engine] & 1) << 1,
                           cfg.engine_dx[engine] & 0xFF, cfg.engine_dy[engine] & 0xFF]
-    return [(cfg.enable & 1) | (cfg.palette_en & 1) << 1, cfg.width & 0xFF, cfg.height & 0xFF,
-            cfg.base0, cfg.base1] + engine_fields
+    return [(cfg.enable & 1) | (cfg.palette_en & 1) << 1 | (cfg.cache_off & 1) << 2, cfg.width & 0xFF,
+            cfg.height & 0xFF, cfg.base0, cfg.base1] + engine_fields
 
 
 def build(case):
@@ -329,7 +331,7 @@
         record = [int(values[name]) & 0xFFFFFFFF for name in FRAME_FIELDS]
         record += [0] * (FRAME_REGISTERS - len(record))
         record += registers_of(entry["registers"])
-        record += [entry["refill"], entry["refill_base"]]
+        record += [entry["refill"], entry["refill_base"], cfg.cache_off & 1]
         record += [0] * (FRAME_WORDS - len(record))
         frame_lines += ["%08x" % value for value in record]
         pixels += model.pixel_stream(entry["pixels"], width, height)[:values["pixel_count"]]
@@ -943,9 +945,81 @@
     return case
 
 
+# CACHE_OFF
+
+def repeated_tail(pixels, color):
+    """The last six pixels of the frame in one color, so its last five pixels are cache hits by construction."""
+    for position in range(250, 256):
+        pixels[len(pixels) - 16 + position // 16][len(pixels[0]) - 16 + position % 16] = color
+
+
+def cache_off_frames(name, num_engines, revision):
+    """Screen content with CACHE_OFF set, back-to-back frames that toggle it, a frame with it set cut short, COMMITs
+    just before a frame start and just after its pix_sof pixel is taken, and each reset alone in mid-frame with the
+    bit set."""
+    rng = random.Random(31 if revision == "A" else 32)
+    palette = int(revision == "B")
+    case = Case(name, num_engines, revision, latency_min=20, latency_max=40, sink_stall_percent=10, timeout_us=3000)
+    width, height = 3, 2
+    engines = [(2, 1), "this", None, None, None][:num_engines]
+    moved = [(-1, 2), "this", None, None, None][:num_engines]
+    inks = [(240, 240, 230), (0, 0, 0), (200, 0, 0)]
+
+    # Screen content with the bit clear, then with it set. The testbench offers a frame soon after its COMMIT, close
+    # to the earliest start that must use it.
+    first = desktop(rng, width, height)
+    case.frame(first, 0, config(width, height, engines, palette=palette))
+    case.frame(scrolled(first, [(0, 32, 2, 1)], rng), 1, config(width, height, engines, cache_off=1), readback=1)
+    case.frame(few_colors(rng, width, height, inks), 0, config(width, height, engines, palette=palette, cache_off=1))
+
+    # Back-to-back frames, each programmed while the one before is coded, and one with the bit set cut short inside
+    # its last tile. Revision B's last tiles have more than 16 colors, so they are coded tiles with or without
+    # PALETTE_EN.
+    for f in range(12):
+        pixels = few_colors(rng, 2, 1, inks)
+        if palette:
+            for x in range(16, 32):
+                pixels[14][x] = (rng.randrange(256), rng.randrange(256), rng.randrange(256))
+        repeated_tail(pixels, (40 + 16 * f, 200 - 8 * f, 90))
+        cfg = config(2, 1, [None] * num_engines, palette=palette * (f // 2 % 2), cache_off=1 - f % 2)
+        case.frame(pixels, f & 1, cfg, overlap=1, cut=256 + 100 if f == 8 else None)
+
+    # COMMITs around a frame start, each changing the bit and engine 0 together. The second and fourth frames only
+    # stage the new values, and the extra COMMIT of the frame after them is taken just after their pix_sof pixel,
+    # so it applies from that next frame. A frame that mixed two copies would differ in its offers or its tokens.
+    clear = config(width, height, engines, palette=palette)
+    set_moved = config(width, height, moved, cache_off=1)
+    pictures = [desktop(rng, width, height)]
+    for dx, dy in [(2, 1), (-1, 2), (-1, 2), (2, 1), (-1, 2), (-1, 2), (-1, 2), (-1, 2), (-1, 2), (2, 1)]:
+        pictures.append(scrolled(pictures[-1], [(0, 32, dx, dy)], rng))
+    case.frame(pictures[0], 0, clear)
+    case.frame(pictures[1], 1, set_moved, commit=0)
+    case.frame(pictures[2], 0, set_moved, commit=0, extra_commits=1, overlap=1)
+    case.frame(pictures[3], 1, clear, commit=0)
+    case.frame(pictures[4], 0, clear, commit=0, extra_commits=1, overlap=1)
+
+    # Each reset alone in mid-frame with the bit set. After the core reset the core's copy is the ring side's
+    # committed bank again, so the next frame has the bit set without a new COMMIT.
+    case.frame(pictures[5], 1, set_moved, event_during=RING_RESET, event_pixels=2 * 256 + 30)
+    case.frame(pictures[6], 0, set_moved, readback=1)
+    case.frame(pictures[7], 1, set_moved, commit=0, event_during=CORE_RESET, event_pixels=256 + 40)
+    case.frame(pictures[8], 0, set_moved, commit=0, junk_pixels=20)
+    case.frame(pictures[9], 1, set_moved, commit=0, readback=1)
+    case.frame(pictures[10], 0, clear)
+    return case
+
+
+def case_cache_off_frames(num_engines):
+    return cache_off_frames("cache_off_frames", num_engines, "A")
+
+
+def case_revb_cache_off_frames(num_engines):
+    return cache_off_frames("revb_cache_off_frames", num_engines, "B")
+
+
 CASES = [case_workload, case_random, case_screen, case_tag_wrap, case_stalls, case_reset_core, case_reset_ring,
          case_ring, case_config, case_test_mode, case_cut_frame, case_revb_palette, case_revb_config,
-         case_revb_workload]
+         case_revb_workload, case_cache_off_frames, case_revb_cache_off_frames]
 
 
 def rtl_engines(root):
--- a/model/scc_model.py
+++ b/model/scc_model.py
@@ -46,6 +46,9 @@
 FLAG_PREV_VALID = 1 << 8
 FLAG_PALETTE = 1 << 9
 
+# PARAMS: [7:4] revision, [3] CACHE_OFF present, [2:0] NUM_ENGINES
+PARAMS_CACHE_OFF = 1 << 3
+
 
 # Configuration and frames
 
@@ -53,6 +56,7 @@
 class Config:
     enable: int = 0
     palette_en: int = 0
+    cache_off: int = 0
     width: int = 1
     height: int = 1
     base0: int = 0
@@ -81,7 +85,7 @@
 
     def registers(self):
         """Register image as address -> byte, for the RW registers only."""
-        image = {0x02: (self.enable & 1) | (self.palette_en & 1) << 1,
+        image = {0x02: (self.enable & 1) | (self.palette_en & 1) << 1 | (self.cache_off & 1) << 2,
                  0x03: self.width & 0xFF,
                  0x04: self.height & 0xFF}
         for index in range(4):
@@ -122,6 +126,10 @@
     return Config(**value)
 
 
+def params_register(num_engines, revision="A"):
+    return (1 if revision == "B" else 0) << 4 | PARAMS_CACHE_OFF | num_engines
+
+
 def signed_byte(value):
     value &= 0xFF
     return value - 256 if value >= 128 else value
@@ -598,7 +606,8 @@
     hits = engine_hits(pixels, previous, tx, ty, engines)
     cache_hits = [hit for hit, _ in lookups]
     cache_indices = [index for _, index in lookups]
-    kinds = choose_kinds(hits, cache_hits)
+    # CACHE_OFF hides the hit from the choice alone, so the cache is read and written as before
+    kinds = choose_kinds(hits, [hit and not cfg.cache_off & 1 for hit in cache_hits])
     histogram = tile_histogram(kinds, residuals)
     tables = build_codes(histogram)
     other_bits = coded_packet_bits(tables, num_engines)
@@ -1388,6 +1397,41 @@
           "complete tiles of a cut frame", failures)
 
 
+def cache_off_answers(font, failures):
+    """CACHE_OFF: the black tile as residuals while the cache still hits, and a session that toggles the bit."""
+    check(Config(enable=1, palette_en=1, cache_off=1).registers()[0x02] == 0x07, "CTRL with CACHE_OFF", failures)
+    check(params_register(3) == 0x0B and params_register(5, "B") == 0x1D, "PARAMS values", failures)
+    tile = trace_session([Frame(blank(1, 1, (0, 0, 0)), 0, Config(enable=1, cache_off=1))], 4)[0].tiles[0]
+    check(tile.kinds == [KIND_RESIDUAL] * 256 and tile.cache_hits == [False] + [True] * 255
+          and tile.payload_bits == 1024, "black tile with CACHE_OFF", failures)
+
+    # Against the same frames with the bit clear, every CACHE token and nothing else becomes a RESIDUAL
+    rng = random.Random(7)
+    pictures = [screen(rng, font, 4, 2)]
+    for _ in range(3):
+        pictures.append(shifted(pictures[-1], 1, 0, rng))
+    frames = []
+    plain = []
+    for index, picture in enumerate(pictures):
+        cfg = engines_config(4, 2, ["this", (1, 0), (0, 2)])
+        plain.append(Frame(picture, index & 1, cfg))
+        cfg = copy_config(cfg, 0)
+        cfg.cache_off = index & 1
+        frames.append(Frame(picture, index & 1, cfg))
+    traces = trace_session(frames, 3)
+    for trace, base in zip(traces, trace_session(plain, 3)):
+        kinds = [kind for tile in trace.tiles for kind in tile.kinds]
+        wanted = [KIND_RESIDUAL if kind == KIND_CACHE and trace.cfg.cache_off else kind
+                  for tile in base.tiles for kind in tile.kinds]
+        check(kinds == wanted and (KIND_CACHE in kinds) != bool(trace.cfg.cache_off),
+              "frame %d with CACHE_OFF %d: kinds" % (trace.index, trace.cfg.cache_off), failures)
+        if not trace.cfg.cache_off:
+            check(trace.words == base.words, "frame %d with CACHE_OFF clear differs" % trace.index, failures)
+    decoded = decode_frames([word for trace in traces for word in trace.words], 3)
+    check([frame.pixels for frame in decoded] == pictures, "CACHE_OFF session decoded", failures)
+    identical_rule("cache off", frames, 3, failures, {"palette": 0, "other": 0, "ties": 0, "overflow": 0})
+
+
 def self_test():
     failures = []
     rng = random.Random(5)
@@ -1403,6 +1447,7 @@
     run_session("five", five_frames, 5, failures, totals)
     cut_stream(desktop, failures)
     cut_frames(font, failures)
+    cache_off_answers(font, failures)
 
     # revision B
     palette_answers(failures)
--- a/tb/privas_scc_tb.sv
+++ b/tb/privas_scc_tb.sv
@@ -319,6 +319,9 @@
                                  (frame_field(f, FRAME_WIDTH) == 0 ? 1 : frame_field(f, FRAME_WIDTH))
                                  * (frame_field(f, FRAME_HEIGHT) == 0 ? 1 : frame_field(f, FRAME_HEIGHT)));
         sof_presented_cycle[f] = core_cycle;
+        if (core_cycle - commit_cycle < 100)
+          $display("note %0t: frame %0d: pix_sof offered %0d core cycles after the last COMMIT was taken", $time, f,
+                   core_cycle - commit_cycle);
       end
       send_pixel(pixel_data[offset + i], i == 0, buffer, accepted);
       if (!accepted) return;
@@ -327,6 +330,7 @@
       frame_last_cycle[f] = core_cycle;
       if (i == 0) begin
         frame_first_cycle[f] = core_cycle;
+        frame_started = f;
         if (frame_count <= 20)
           $display("note %0t: frame %0d starts at cycle %0d (%0d cycles after the previous pixel)", $time, f, core_cycle,
                    core_cycle - last_pixel_cycle);
@@ -351,6 +355,31 @@
     pix_sof <= #DRIVE_DELAY 0;
   endtask
 
+  // COMMIT messages taken at ring_in, timed against the frame starts
+  longint commit_cycle = -1000;
+  int frame_started = -1;
+  int ring_in_count = 0;
+  logic [7:0] ring_in_head[2];
+
+  always @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      ring_in_count = 0;
+    end
+    else if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
+      if (ring_in_first) ring_in_count = 0;
+      if (ring_in_count < 2) begin
+        ring_in_head[ring_in_count] = ring_in_data;
+      end
+      else if (ring_in_count == 2 && ring_in_head[0] == {2'b01, NODE_ID} && ring_in_head[1] == REG_COMMIT) begin
+        commit_cycle = core_cycle;
+        if (frame_started >= 0 && core_cycle - frame_first_cycle[frame_started] < 100)
+          $display("note %0t: COMMIT taken %0d core cycles after the pix_sof pixel of frame %0d was taken", $time,
+                   core_cycle - frame_first_cycle[frame_started], frame_started);
+      end
+      ring_in_count++;
+    end
+  end
+
   // Register programming for a frame, published before its first pixel
   int writes_done = 0;
 
@@ -686,6 +715,7 @@
     int idle = 0;
     int words = sink.words_received;
     int coded_last = 0;
+    int cache_off_frames = 0;
     logic [7:0] value;
 
     // Whole stream of the last session
@@ -735,6 +765,14 @@
 
     if (sink.mismatches != 0) $display("note: %0d stream words differ from the expected stream", sink.mismatches);
 
+    // The CACHE_OFF check must have met a tile where the case has such frames
+    for (int f = 0; f < frame_count; f++)
+      if (frame_field(f, FRAME_CODED) != 0 && frame_field(f, FRAME_CACHE_OFF) != 0) cache_off_frames++;
+    if (cache_off_frames != 0 && sink.cache_off_tiles == 0)
+      fail($sformatf("no tile of the %0d frames with CACHE_OFF set was decoded", cache_off_frames));
+    $display("note: %0d tiles of frames with CACHE_OFF set decoded without a CACHE token, %0d CACHE tokens elsewhere",
+             sink.cache_off_tiles, sink.cache_tokens);
+
     // Figures
     $display("note: %0d pixels, %0d stream words, %0d tiles and %0d frames decoded, %0d packets dropped at cs_first",
              pixels_accepted, sink.words_received, sink.decoder.decoded_tiles, sink.decoder.decoded_frames,
--- a/tb/scc_tb_pkg.sv
+++ b/tb/scc_tb_pkg.sv
@@ -63,6 +63,7 @@
   localparam int FRAME_REGISTER_COUNT = 20;
   localparam int FRAME_REFILL = 40;
   localparam int FRAME_REFILL_BASE = 41;
+  localparam int FRAME_CACHE_OFF = 42;
 
   // Events around a frame
   localparam int EVENT_NONE = 0;
@@ -85,6 +86,7 @@
   localparam logic [7:0] REG_STATUS = 8'h21;
   localparam logic [7:0] REG_FRAMES = 8'h22;
   localparam logic [7:0] ID_VALUE = 8'h5C;
+  localparam int PARAMS_CACHE_OFF = 8'h08;
   localparam logic [5:0] NODE_ID = 6'd1;
 
   // Stream record: {session, frame number, tile, flags, data}
@@ -197,6 +199,7 @@
     logic [7:0] plane[256][3];
     int dropped_packets;
     int decoded_tiles;
+    int tile_cache_tokens;
     int decoded_frames;
 
     // engine fields of the tile
@@ -378,6 +381,7 @@
       tile_x = tx;
       tile_y = ty;
       tile_coded = (kind_type == 1);
+      tile_cache_tokens = 0;
 
       if (kind_type == 0) begin
         for (int index = 0; index < 256; index++) begin
@@ -421,6 +425,7 @@
               return;
             end
             set_pixel(index, cache[slot][23:0]);
+            tile_cache_tokens++;
           end
           else begin
             int engine = kind - 2;
--- a/tb/scc_tb_ring_master.sv
+++ b/tb/scc_tb_ring_master.sv
@@ -62,7 +62,7 @@
   // Value a read must return, or -1 where it depends on the core
   function automatic int predicted(logic [7:0] address);
     if (address == REG_ID) return int'(ID_VALUE);
-    if (address == REG_PARAMS) return num_engines;
+    if (address == REG_PARAMS) return PARAMS_CACHE_OFF | num_engines;
     if (address == REG_STATUS || address == REG_FRAMES) return -1;
     if (is_rw(address)) return int'(staged[address]);
     return 0;
--- a/tb/scc_tb_stream_sink.sv
+++ b/tb/scc_tb_stream_sink.sv
@@ -32,6 +32,10 @@
   longint session_done_cycle = 0;
   int frames_in_session = 0;
 
+  // Decoded tiles of frames whose snapshot has CACHE_OFF set, and CACHE tokens of the other frames
+  int cache_off_tiles = 0;
+  int cache_tokens = 0;
+
   // Word presented and not yet taken
   bit word_waiting = 0;
   logic [65:0] waiting_word;
@@ -103,6 +107,16 @@
     end
     width = frame_field(frame, FRAME_WIDTH);
     base = frame_field(frame, FRAME_PIXEL_OFFSET) + 256 * (decoder.tile_y * width + decoder.tile_x);
+    if (frame_field(frame, FRAME_CACHE_OFF) == 0) begin
+      cache_tokens += decoder.tile_cache_tokens;
+    end
+    else begin
+      cache_off_tiles++;
+      if (decoder.tile_cache_tokens != 0)
+        fail($sformatf("frame %0d (session %0d number %0d) has CACHE_OFF set, but tile (%0d,%0d) carries %0d CACHE tokens",
+                       frame, current_session, decoder.frame_number, decoder.tile_x, decoder.tile_y,
+                       decoder.tile_cache_tokens));
+    end
     for (int p = 0; p < 256; p++) begin
       if (decoder.tile[p] !== pixel_data[base + p]) begin
         string kind = decoder.tile_coded ? "coded" : "raw";
