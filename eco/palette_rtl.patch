diff -ruN a/rtl/privas_scc.sv b/rtl/privas_scc.sv
--- a/rtl/privas_scc.sv
+++ b/rtl/privas_scc.sv
@@ -135,6 +135,13 @@
   logic [383:0] segment_data;
   logic [NUM_ENGINES-1:0] engine_hit;
 
+  // Palette gather
+  logic [PALETTE_ENTRIES-1:0] palette_hit;
+  logic                       palette_repeat;
+  logic [4:0]                 palette_colors;
+  logic                       palette_write;
+  logic [3:0]                 palette_entry;
+
   // Window to guard
   logic        window_req_valid;
   logic        window_req_ready;
@@ -145,26 +152,30 @@
   logic        window_rsp_ready_next;
 
   // Tokens, builder and emitter
-  logic          tok_we;
-  logic [1:0]    tok_buffer;
-  logic [7:0]    tok_addr;
-  logic [47:0]   tok_wdata;
-  logic          rd_en;
-  logic [1:0]    rd_buffer;
-  logic [7:0]    rd_addr;
-  logic [47:0]   rd_data;
-  logic          buffer_release;
-  logic [1:0]    release_buffer;
-  logic          tile_valid;
-  logic          tile_ready;
-  tile_t         tile;
-  logic [314:0]  tile_hist;
-  logic          build_valid;
-  logic          build_ready;
-  tile_t         build_tile;
-  logic          build_coded;
-  logic [104:0]  build_len;
-  logic [244:0]  build_code;
+  logic                      tok_we;
+  logic [1:0]                tok_buffer;
+  logic [7:0]                tok_addr;
+  logic [47:0]               tok_wdata;
+  logic                      rd_en;
+  logic [1:0]                rd_buffer;
+  logic [7:0]                rd_addr;
+  logic [47:0]               rd_data;
+  logic                      buffer_release;
+  logic [1:0]                release_buffer;
+  logic                      tile_valid;
+  logic                      tile_ready;
+  tile_t                     tile;
+  logic [4:0]                tile_colors;
+  logic [HIST_ENTRIES*9-1:0] hist_set;
+  logic                      hist_overflow;
+  logic                      hist_release;
+  logic                      build_valid;
+  logic                      build_ready;
+  tile_t                     build_tile;
+  logic                      build_coded;
+  logic                      build_palette;
+  logic [HIST_ENTRIES*3-1:0] build_len;
+  logic [HIST_ENTRIES*7-1:0] build_code;
 
   // Reset synchronizers
   scc_reset_sync u_core_reset (
@@ -341,7 +352,20 @@
     );
   end
 
-  // The palette term of revision B enters the choice here
+  scc_palette u_palette (
+    .clk         (core_clk),
+    .rst_n       (core_rst_sync_n),
+    .pixel_valid (compare_valid),
+    .pixel_rgb   (compare_rgb),
+    .choice_valid(choice_valid),
+    .choice_index(choice_index),
+    .colors      (palette_colors),
+    .write       (palette_write),
+    .write_entry (palette_entry),
+    .hit         (palette_hit),
+    .repeated    (palette_repeat)
+  );
+
   scc_tokenizer #(
     .NUM_ENGINES(NUM_ENGINES)
   ) u_tokenizer (
@@ -359,7 +383,11 @@
     .engine_hit     (engine_hit),
     .cache_hit      (cache_hit),
     .cache_index    (cache_index),
-    .palette_hit    (1'b0),
+    .palette_hit    (palette_hit),
+    .palette_repeat (palette_repeat),
+    .palette_colors (palette_colors),
+    .palette_write  (palette_write),
+    .palette_entry  (palette_entry),
     .tok_we         (tok_we),
     .tok_buffer     (tok_buffer),
     .tok_addr       (tok_addr),
@@ -369,7 +397,10 @@
     .tile_valid     (tile_valid),
     .tile_ready     (tile_ready),
     .tile           (tile),
-    .tile_hist      (tile_hist)
+    .tile_colors    (tile_colors),
+    .hist_set       (hist_set),
+    .hist_overflow  (hist_overflow),
+    .hist_release   (hist_release)
   );
 
   scc_fm_guard u_fm_guard (
@@ -404,19 +435,25 @@
     .rd_data  (rd_data)
   );
 
-  scc_builder u_builder (
-    .clk        (core_clk),
-    .rst_n      (core_rst_sync_n),
-    .tile_valid (tile_valid),
-    .tile_ready (tile_ready),
-    .tile       (tile),
-    .tile_hist  (tile_hist),
-    .build_valid(build_valid),
-    .build_ready(build_ready),
-    .build_tile (build_tile),
-    .build_coded(build_coded),
-    .build_len  (build_len),
-    .build_code (build_code)
+  scc_builder #(
+    .NUM_ENGINES(NUM_ENGINES)
+  ) u_builder (
+    .clk          (core_clk),
+    .rst_n        (core_rst_sync_n),
+    .tile_valid   (tile_valid),
+    .tile_ready   (tile_ready),
+    .tile         (tile),
+    .tile_colors  (tile_colors),
+    .hist_set     (hist_set),
+    .hist_overflow(hist_overflow),
+    .hist_release (hist_release),
+    .build_valid  (build_valid),
+    .build_ready  (build_ready),
+    .build_tile   (build_tile),
+    .build_coded  (build_coded),
+    .build_palette(build_palette),
+    .build_len    (build_len),
+    .build_code   (build_code)
   );
 
   scc_emitter #(
@@ -428,6 +465,7 @@
     .build_ready   (build_ready),
     .build_tile    (build_tile),
     .build_coded   (build_coded),
+    .build_palette (build_palette),
     .build_len     (build_len),
     .build_code    (build_code),
     .rd_en         (rd_en),
diff -ruN a/rtl/scc_builder.sv b/rtl/scc_builder.sv
--- a/rtl/scc_builder.sv
+++ b/rtl/scc_builder.sv
@@ -1,33 +1,43 @@
-// The table builder makes one length-limited canonical code per alphabet and tile, and picks coded or raw.
-// We keep the used symbols of one alphabet as a list sorted by (weight, slot), so the two lightest slots are
+// The table builder makes one length-limited canonical code per alphabet and tile, and picks palette, coded or
+// raw. We keep the used symbols of one alphabet as a list sorted by (weight, slot), so the two lightest slots are
 // always at its head and a merge is one add followed by one sorted insert (two cycles). A second engine takes
 // the finished lengths of one alphabet while the first one works on the next, limits them to seven bits,
-// assigns the canonical codes and adds the alphabet's share of the payload.
+// assigns the canonical codes and adds the alphabet's share of the payload, or of the palette packet for PAL.
+// The counts are read in place from the tokenizer's histogram set, which is held until hist_release.
 module scc_builder
   import scc_pkg::*;
-(
-  input  logic         clk,
-  input  logic         rst_n,
-
-  input  logic         tile_valid,
-  output logic         tile_ready,
-  input  tile_t        tile,
-  input  logic [314:0] tile_hist,
-
-  output logic         build_valid,
-  input  logic         build_ready,
-  output tile_t        build_tile,
-  output logic         build_coded,
-  output logic [104:0] build_len,
-  output logic [244:0] build_code
+#(
+  parameter int NUM_ENGINES = 4
+) (
+  input  logic                      clk,
+  input  logic                      rst_n,
+
+  input  logic                      tile_valid,
+  output logic                      tile_ready,
+  input  tile_t                     tile,
+  input  logic [4:0]                tile_colors,
+  input  logic [HIST_ENTRIES*9-1:0] hist_set,
+  input  logic                      hist_overflow,
+  output logic                      hist_release,
+
+  output logic                      build_valid,
+  input  logic                      build_ready,
+  output tile_t                     build_tile,
+  output logic                      build_coded,
+  output logic                      build_palette,
+  output logic [HIST_ENTRIES*3-1:0] build_len,
+  output logic [HIST_ENTRIES*7-1:0] build_code
 );
 
-  localparam int ENTRIES = 35;
-  localparam int ALPHABETS = 4;
-  localparam int SLOTS = 9;
+  localparam int ENTRIES = HIST_ENTRIES;
+  localparam int ALPHABETS = 5;
+  localparam int SLOTS = PALETTE_ENTRIES;
   localparam int LEAVES = 16;
   localparam int LIMIT = 7;
   localparam int RAW_PAYLOAD = 6144;
+  localparam int RAW_BITS = 18 + RAW_PAYLOAD;
+  localparam int CODED_FIXED = 18 + 14 * NUM_ENGINES + 3 * HIST_PALETTE_BASE;
+  localparam int PALETTE_FIXED = 18 + 3 * PALETTE_ENTRIES;
   localparam int COUNT_BITS = 9;
   localparam int SLOT_BITS = $clog2(LEAVES);
   localparam int DEPTH_BITS = 4;
@@ -35,6 +45,7 @@
   localparam int ENTRY_BITS = $clog2(ENTRIES);
   localparam int ALPHABET_BITS = $clog2(ALPHABETS);
   localparam int PAYLOAD_BITS = 15;
+  localparam int PALETTE_ALPHABET = 4;
 
   typedef logic [COUNT_BITS-1:0] count_t;
   typedef logic [SLOT_BITS-1:0] slot_t;
@@ -66,19 +77,25 @@
     POST_ASSIGN
   } post_state_t;
 
-  // Alphabet 0 is KIND (8 symbols), alphabets 1 to 3 are the class codes of channels 0 to 2 (9 symbols).
+  // Alphabet 0 is KIND (8 symbols), alphabets 1 to 3 are the class codes of channels 0 to 2 (9 symbols), and
+  // alphabet 4 is PAL (16 symbols), whose entries follow CH2.
   function automatic entry_t alphabet_base(alphabet_t alphabet);
     return (alphabet == '0) ? entry_t'(0) : entry_t'(8 + 9 * (int'(alphabet) - 1));
   endfunction
 
   function automatic slot_t alphabet_last(alphabet_t alphabet);
+    if (alphabet == alphabet_t'(PALETTE_ALPHABET))
+      return slot_t'(15);
     return (alphabet == '0) ? slot_t'(7) : slot_t'(8);
   endfunction
 
   // Bits per occurrence of a symbol besides its code: the cache index of KIND 1, the extra bits of class k.
+  // A new palette color's 24 bits are counted per color, not per occurrence.
   function automatic logic [3:0] extra_bits(alphabet_t alphabet, slot_t symbol);
     if (alphabet == '0)
       return (symbol == slot_t'(1)) ? 4'd8 : 4'd0;
+    if (alphabet == alphabet_t'(PALETTE_ALPHABET))
+      return 4'd0;
     return 4'(symbol);
   endfunction
 
@@ -88,9 +105,10 @@
     return low;
   endfunction
 
-  // Tile copy
+  // Tile in build
   logic                           build_active;
   count_t [ENTRIES-1:0]           counts;
+  logic                           overflow;
 
   logic                           accept;
   logic                           huff_start;
@@ -153,13 +171,20 @@
 
   // Payload sum
   logic                           term_valid;
+  logic                           term_palette;
   count_t                         term_count;
   logic [3:0]                     term_bits;
   logic                           product_valid;
+  logic                           product_palette;
   logic [12:0]                    product;
   logic [PAYLOAD_BITS-1:0]        payload;
+  logic [PAYLOAD_BITS-1:0]        palette_size;
   logic [1:0]                     drain;
 
+  // Packet choice
+  logic                           coded_fits;
+  logic                           palette_shorter;
+
   // Tile handshake
   assign accept = tile_valid && tile_ready;
 
@@ -169,6 +194,7 @@
       build_active <= 1'b0;
       build_valid <= 1'b0;
       build_coded <= 1'b0;
+      build_palette <= 1'b0;
       drain <= '0;
     end else begin
       tile_ready <= !build_active && !build_valid && !accept;
@@ -183,7 +209,8 @@
       if (build_finished) begin
         build_active <= 1'b0;
         build_valid <= 1'b1;
-        build_coded <= (payload < PAYLOAD_BITS'(RAW_PAYLOAD));
+        build_coded <= coded_fits && !palette_shorter;
+        build_palette <= palette_shorter;
       end else if (build_valid && build_ready) begin
         build_valid <= 1'b0;
       end
@@ -193,7 +220,21 @@
   assign build_finished = (drain == 2'd1);
   assign huff_start = accept;
 
-  // The count is read a cycle ahead of its insert to keep the 35-way select out of the compare cycle.
+  // Histogram set, read in place
+  // The overflow flag is the last of the set to be read, in the finishing cycle, so the set is released there.
+  assign counts = hist_set;
+  assign overflow = hist_overflow;
+  assign hist_release = build_finished;
+
+  // Palette, coded or raw
+  // A palette packet must be strictly shorter than the packet the tile would otherwise get, so a tie stays coded or
+  // raw. An overflowed tile's palette code is built but never used.
+  assign coded_fits = (payload < PAYLOAD_BITS'(RAW_PAYLOAD));
+  assign palette_shorter = build_tile.palette_en && !overflow
+                           && (coded_fits ? (palette_size < payload + PAYLOAD_BITS'(CODED_FIXED))
+                                          : (palette_size < PAYLOAD_BITS'(RAW_BITS)));
+
+  // The count is read a cycle ahead of its insert to keep the wide select out of the compare cycle.
   // At the end of the last alphabet the entry runs past the table, so that unused read gives 0.
   always_ff @(posedge clk) begin
     fetched_count <= '0;
@@ -204,12 +245,16 @@
   end
 
   always_ff @(posedge clk) begin
-    if (accept) begin
-      counts <= tile_hist;
+    if (accept)
       build_tile <= tile;
-    end
   end
 
+  // The set read in place holds still until it is released
+  property hist_set_held;
+    @(posedge clk) disable iff (!rst_n) build_active && !build_finished |=> $stable(hist_set) && $stable(hist_overflow);
+  endproperty
+  assert property (hist_set_held);
+
   // Sorted insert of one (weight, slot) key
   always_comb begin
     insert_weight = merge_weight;
@@ -538,7 +583,7 @@
     end
   end
 
-  // Payload: occurrences times (code length + extra bits), summed over all entries
+  // Payload: occurrences times (code length + extra bits), summed over the entries of each packet
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       term_valid <= 1'b0;
@@ -550,6 +595,11 @@
   end
 
   always_ff @(posedge clk) begin
+    term_palette <= (post_alphabet == alphabet_t'(PALETTE_ALPHABET));
+    product_palette <= term_palette;
+  end
+
+  always_ff @(posedge clk) begin
     if (post_state == POST_ASSIGN) begin
       term_count <= '0;
       for (int entry = 0; entry < ENTRIES; entry++) begin
@@ -564,8 +614,14 @@
 
     if (huff_start)
       payload <= '0;
-    else if (product_valid)
+    else if (product_valid && !product_palette)
       payload <= payload + PAYLOAD_BITS'(product);
+
+    // Palette packet: header, 24 bits for each color at its first pixel, and the PAL codes
+    if (huff_start)
+      palette_size <= PAYLOAD_BITS'(PALETTE_FIXED) + PAYLOAD_BITS'(tile_colors) * PAYLOAD_BITS'(24);
+    else if (product_valid && product_palette)
+      palette_size <= palette_size + PAYLOAD_BITS'(product);
   end
 
 endmodule
diff -ruN a/rtl/scc_emitter.sv b/rtl/scc_emitter.sv
--- a/rtl/scc_emitter.sv
+++ b/rtl/scc_emitter.sv
@@ -3,7 +3,8 @@
 // into one field of up to 52 bits, which the packer places into 64-bit words. Because every packet starts on
 // a word boundary, the whole header words of a tile are fixed slices of its header. The packer therefore
 // only queues a marker for them and starts the tile with the header bits that do not fill a word, and the
-// output stage expands the marker, so header words never cost a token cycle.
+// output stage expands the marker, so header words never cost a token cycle. A palette tile is read the same way,
+// with each token's PAL code and, at a color's first pixel, its residual bytes.
 module scc_emitter
   import scc_pkg::*;
 #(
@@ -14,18 +15,16 @@
 
   input  logic         build_valid,
   output logic         build_ready,
-  // The palette flag of the descriptor is used from revision B on.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  tile_t        build_tile,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic         build_coded,
-  input  logic [104:0] build_len,
-  input  logic [244:0] build_code,
+  input  logic         build_palette,
+  input  logic [HIST_ENTRIES*3-1:0] build_len,
+  input  logic [HIST_ENTRIES*7-1:0] build_code,
 
   output logic         rd_en,
   output logic [1:0]   rd_buffer,
   output logic [7:0]   rd_addr,
-  // Token bits 12:0 are reserved for revision B.
+  // Token bits 7:0 are always 0.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [47:0]  rd_data,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -42,14 +41,17 @@
   output logic         frame_done
 );
 
-  localparam int ENTRIES = 35;
+  localparam int ENTRIES = HIST_ENTRIES;
   localparam int TOKEN_SLOTS = 4;
   localparam int WORD_SLOTS = 8;
   localparam int FIELD_BITS = 52;
-  localparam int HEADER_BITS = 18 + 14 * NUM_ENGINES + 3 * ENTRIES;
+  localparam int HEADER_BITS = 18 + 14 * NUM_ENGINES + 3 * HIST_PALETTE_BASE;
   localparam int HEADER_WORDS = HEADER_BITS / 64;
   localparam int HEADER_REST = HEADER_BITS % 64;
   localparam int RAW_REST = 18;
+  localparam int PALETTE_BITS = 18 + 3 * PALETTE_ENTRIES;
+  localparam int PALETTE_WORDS = PALETTE_BITS / 64;
+  localparam int PALETTE_REST = PALETTE_BITS % 64;
 
   typedef struct packed {
     logic       first;
@@ -58,6 +60,8 @@
     logic [2:0] kind;
     logic [7:0] index;
     logic [2:0][7:0] residual;
+    logic       color_new;
+    logic [3:0] color;
   } token_t;
 
   typedef struct packed {
@@ -75,12 +79,14 @@
   logic [7:0]                table_width;
   logic [7:0]                table_height;
   logic                      table_prev_valid;
+  logic                      table_palette_en;
   logic [15:0]               table_frame_number;
   logic [4:0]                table_offered;
   logic [4:0]                table_this_frame;
   logic [4:0][5:0]           table_dx;
   logic [4:0][5:0]           table_dy;
   logic                      table_coded;
+  logic                      table_palette;
   logic [ENTRIES-1:0][2:0]   table_len;
   logic [ENTRIES-1:0][6:0]   table_code;
   logic                      table_bit;
@@ -130,6 +136,8 @@
   logic [2:0]                a_kind;
   logic [7:0]                a_index;
   logic [2:0][7:0]           a_residual;
+  logic                      a_color_new;
+  logic [3:0]                a_color;
   logic [2:0][3:0]           a_class;
   logic [2:0][7:0]           a_extra;
   logic [2:0][3:0]           source_class;
@@ -204,6 +212,7 @@
 
   // Header of the tile in the tables
   logic [HEADER_BITS-1:0]    coded_header;
+  logic [PALETTE_BITS-1:0]   palette_header;
   logic [63:0]               frame_word;
 
   always_comb begin
@@ -217,16 +226,28 @@
           coded_header[HEADER_BITS-19-14*engine -: 14] = {2'b10, table_dx[engine], table_dy[engine]};
       end
     end
-    for (int entry = 0; entry < ENTRIES; entry++)
-      coded_header[3*(ENTRIES-1-entry) +: 3] = table_len[entry];
+    for (int entry = 0; entry < HIST_PALETTE_BASE; entry++)
+      coded_header[3*(HIST_PALETTE_BASE-1-entry) +: 3] = table_len[entry];
+  end
+
+  always_comb begin
+    palette_header = '0;
+    palette_header[PALETTE_BITS-1 -: 18] = {2'b10, table_tx, table_ty};
+    for (int color = 0; color < PALETTE_ENTRIES; color++)
+      palette_header[3*(PALETTE_ENTRIES-1-color) +: 3] = table_len[HIST_PALETTE_BASE + color];
   end
 
-  // Palette flag (bit 9) stays 0 in revision A.
   assign frame_word = {16'h5CC5, table_width, table_height, table_frame_number,
-                       3'b000, 3'(NUM_ENGINES), 1'b0, table_prev_valid, 8'h00};
+                       3'b000, 3'(NUM_ENGINES), table_palette_en, table_prev_valid, 8'h00};
 
-  assign rest_word = table_coded ? {coded_header[HEADER_REST-1:0], (64 - HEADER_REST)'(0)}
-                                 : {2'b00, table_tx, table_ty, (64 - RAW_REST)'(0)};
+  always_comb begin
+    if (table_coded)
+      rest_word = {coded_header[HEADER_REST-1:0], (64 - HEADER_REST)'(0)};
+    else if (table_palette)
+      rest_word = {palette_header[PALETTE_REST-1:0], (64 - PALETTE_REST)'(0)};
+    else
+      rest_word = {2'b00, table_tx, table_ty, (64 - RAW_REST)'(0)};
+  end
 
   // Table swap
   // The next tile's tables replace the current ones in the cycle that looks up the current tile's last token,
@@ -243,7 +264,7 @@
       if (build_ready) begin
         table_bit <= !table_bit;
         table_remaining <= 9'd256;
-        header_pending <= build_tile.first || build_coded;
+        header_pending <= build_tile.first || build_coded || build_palette;
       end else begin
         if (a_to_b)
           table_remaining <= table_remaining - 9'd1;
@@ -262,12 +283,14 @@
       table_width <= build_tile.width;
       table_height <= build_tile.height;
       table_prev_valid <= build_tile.prev_valid;
+      table_palette_en <= build_tile.palette_en;
       table_frame_number <= build_tile.frame_number;
       table_offered <= build_tile.offered;
       table_this_frame <= build_tile.this_frame;
       table_dx <= build_tile.dx;
       table_dy <= build_tile.dy;
       table_coded <= build_coded;
+      table_palette <= build_palette;
       table_len <= build_len;
       table_code <= build_code;
     end
@@ -332,7 +355,8 @@
   // Reads are issued against free queue slots, so every token in flight has a place when stage A stalls.
   assign incoming_valid = meta_valid[2];
   assign incoming = '{first: meta_first[2], last: meta_last[2], tile_bit: meta_bit[2], kind: rd_data[47:45],
-                      index: rd_data[44:37], residual: rd_data[36:13]};
+                      index: rd_data[44:37], residual: rd_data[36:13], color_new: rd_data[12],
+                      color: rd_data[11:8]};
 
   assign source_valid = (token_count != '0) || incoming_valid;
   assign token_pop = a_take && (token_count != '0);
@@ -434,6 +458,8 @@
       a_index <= source.index;
       for (int channel = 0; channel < 3; channel++)
         a_residual[channel] <= source.residual[2 - channel];
+      a_color_new <= source.color_new;
+      a_color <= source.color;
       a_class <= source_class;
       a_extra <= source_extra;
     end
@@ -458,7 +484,16 @@
     head_len = '0;
     piece = '0;
     piece_len = '0;
-    if (table_coded) begin
+    if (table_palette) begin
+      head = 15'(table_code[6'(HIST_PALETTE_BASE) + 6'(a_color)]);
+      head_len = 4'(table_len[6'(HIST_PALETTE_BASE) + 6'(a_color)]);
+      if (a_color_new) begin
+        for (int channel = 0; channel < 3; channel++) begin
+          piece[channel] = 15'(a_residual[channel]);
+          piece_len[channel] = 4'd8;
+        end
+      end
+    end else if (table_coded) begin
       head = 15'(table_code[a_kind]);
       head_len = 4'(table_len[a_kind]);
       if (a_kind == 3'd1) begin
@@ -531,13 +566,24 @@
   end
 
   // Packer, first stage: bit position of the field
-  assign fill_start = d_first ? (table_coded ? 6'(HEADER_REST) : 6'(RAW_REST)) : fill;
+  always_comb begin
+    fill_start = fill;
+    if (d_first) begin
+      if (table_coded)
+        fill_start = 6'(HEADER_REST);
+      else if (table_palette)
+        fill_start = 6'(PALETTE_REST);
+      else
+        fill_start = 6'(RAW_REST);
+    end
+  end
+
   assign total = 7'(fill_start) + 7'(d_len);
 
   // Packer, second stage: place the field and cut words
   assign start_word = e_first ? rest_word : accumulator;
   assign window = {start_word, 64'd0} | (128'(e_field) << e_shift);
-  assign marker_needed = e_first && (table_first || table_coded);
+  assign marker_needed = e_first && (table_first || table_coded || table_palette);
 
   always_comb begin
     push0 = 1'b0;
@@ -599,7 +645,8 @@
 
   // Stream port
   assign load_output = !cs_valid || cs_ready;
-  assign header_count = 2'(table_first) + (table_coded ? 2'(HEADER_WORDS) : 2'd0);
+  assign header_count = 2'(table_first) + (table_coded ? 2'(HEADER_WORDS) : 2'd0)
+                        + (table_palette ? 2'(PALETTE_WORDS) : 2'd0);
   assign header_frame_word = table_first && (header_index == 2'd0);
   assign word_pop = load_output && (word_count != '0)
                     && (!word_head.marker || header_index == header_count - 2'd1);
@@ -609,9 +656,13 @@
     part = int'(header_index) - int'(table_first);
     header_word = frame_word;
     for (int word = 0; word < HEADER_WORDS; word++) begin
-      if (!header_frame_word && part == word)
+      if (!header_frame_word && table_coded && part == word)
         header_word = coded_header[HEADER_BITS-1-64*word -: 64];
     end
+    for (int word = 0; word < PALETTE_WORDS; word++) begin
+      if (!header_frame_word && table_palette && part == word)
+        header_word = palette_header[PALETTE_BITS-1-64*word -: 64];
+    end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/scc_ingest.sv b/rtl/scc_ingest.sv
--- a/rtl/scc_ingest.sv
+++ b/rtl/scc_ingest.sv
@@ -603,7 +603,7 @@
     tile_info.width = width;
     tile_info.height = height;
     tile_info.prev_valid = prev_valid;
-    tile_info.palette_en = 1'b0;
+    tile_info.palette_en = snapshot.palette_en;
     tile_info.frame_number = frame_number;
     tile_info.offered = place_current.offered;
     tile_info.this_frame = place_current.this_frame;
diff -ruN a/rtl/scc_palette.sv b/rtl/scc_palette.sv
--- a/rtl/scc_palette.sv
+++ b/rtl/scc_palette.sv
@@ -0,0 +1,76 @@
+// Palette gather of the tokenize stage, which lists the first 16 colors of a tile in order of first occurrence.
+// A pixel is compared with every gathered entry one stage ahead of the choice, like the engine hits, and the
+// hits are registered. The entry that the pixel just ahead of it writes in that cycle is not yet in the compare,
+// so a second registered compare with that pixel's color covers it. The tokenizer picks the index, counts the
+// colors and tells us which entry to write.
+module scc_palette
+  import scc_pkg::*;
+(
+  input  logic                        clk,
+  input  logic                        rst_n,
+
+  // Pixel of the compare stage and the choice stage behind it
+  input  logic                        pixel_valid,
+  input  logic [23:0]                 pixel_rgb,
+  input  logic                        choice_valid,
+  input  logic [7:0]                  choice_index,
+
+  // Entries in use and the entry write of the choice
+  input  logic [4:0]                  colors,
+  input  logic                        write,
+  input  logic [3:0]                  write_entry,
+
+  output logic [PALETTE_ENTRIES-1:0]  hit,
+  output logic                        repeated
+);
+
+  logic                              compare_valid;
+  logic [23:0]                       compare_rgb;
+  logic [23:0]                       choice_rgb;
+  logic [PALETTE_ENTRIES-1:0][23:0]  entry;
+  logic [PALETTE_ENTRIES-1:0]        filled;
+
+  // Own copies of the pixel
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      compare_valid <= 1'b0;
+    end else begin
+      compare_valid <= pixel_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    compare_rgb <= pixel_rgb;
+    choice_rgb <= compare_rgb;
+  end
+
+  // Entries in use. A tile that starts in the choice stage this cycle empties the palette for the pixel behind it.
+  always_comb begin
+    for (int j = 0; j < PALETTE_ENTRIES; j++) begin
+      filled[j] = (5'(j) < colors) && !(choice_valid && choice_index == 8'd0);
+    end
+  end
+
+  // Registered compares
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hit <= '0;
+      repeated <= 1'b0;
+    end else begin
+      for (int j = 0; j < PALETTE_ENTRIES; j++) begin
+        hit[j] <= compare_valid && filled[j] && (entry[j] == compare_rgb);
+      end
+      repeated <= compare_valid && choice_valid && (choice_rgb == compare_rgb);
+    end
+  end
+
+  // Entry write
+  always_ff @(posedge clk) begin
+    for (int j = 0; j < PALETTE_ENTRIES; j++) begin
+      if (write && write_entry == 4'(j)) begin
+        entry[j] <= choice_rgb;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/scc_pkg.sv b/rtl/scc_pkg.sv
--- a/rtl/scc_pkg.sv
+++ b/rtl/scc_pkg.sv
@@ -38,12 +38,15 @@
   localparam logic [2:0] KIND_RESIDUAL = 3'd0;
   localparam logic [2:0] KIND_CACHE = 3'd1;
   localparam logic [2:0] KIND_MATCH = 3'd2;
-  localparam logic [2:0] KIND_RESERVED = 3'd7;
 
-  // Histogram entries, KIND 0..7 and then nine CLASS counts for each channel
-  localparam int HIST_ENTRIES = 35;
+  // Histogram entries, KIND 0..7, nine CLASS counts for each channel, then PAL 0..15
+  localparam int HIST_ENTRIES = 51;
   localparam int HIST_CLASS_BASE = 8;
   localparam int HIST_CLASSES = 9;
+  localparam int HIST_PALETTE_BASE = 35;
+
+  // Palette gathered per tile
+  localparam int PALETTE_ENTRIES = 16;
 
   // Window slots of this frame, after the 12 previous-frame slots
   localparam int SLOT_THIS_BASE = 12;
diff -ruN a/rtl/scc_ring.sv b/rtl/scc_ring.sv
--- a/rtl/scc_ring.sv
+++ b/rtl/scc_ring.sv
@@ -43,7 +43,7 @@
   localparam logic [NUM_ENGINES_MAX-1:0][7:0] ENGINE_ADDRESS = {8'h24, 8'h1C, 8'h18, 8'h14, 8'h10};
 
   localparam logic [7:0] IDENTITY = 8'h5C;
-  localparam logic [7:0] PARAMETERS = {4'h0, 1'b0, 3'(NUM_ENGINES)};
+  localparam logic [7:0] PARAMETERS = {4'h1, 1'b0, 3'(NUM_ENGINES)};
 
   localparam logic [1:0] COMMAND_WRITE = 2'b01;
   localparam logic [1:0] COMMAND_READ = 2'b10;
diff -ruN a/rtl/scc_tokenizer.sv b/rtl/scc_tokenizer.sv
--- a/rtl/scc_tokenizer.sv
+++ b/rtl/scc_tokenizer.sv
@@ -1,8 +1,10 @@
 // Per-pixel token choice, token writes and per-tile histograms.
 // The choice is a one-cycle loop over registered hit bits. It stays on the engine that matched the previous
-// pixel, else takes the lowest hitting engine, else a cache hit, else the residual. Tile n writes its tokens into
-// buffer n mod 3 and counts into one of two histogram sets. A finished tile is offered to the builder with its
-// descriptor, and a new tile may start only when its buffer and its histogram set are free again.
+// pixel, else takes the lowest hitting engine, else a cache hit, else the residual. Beside that kind, the same
+// cycle picks the pixel's palette index from the gather's hits, or lists its color as new, or marks the tile as
+// overflowed. Tile n writes its tokens into buffer n mod 3 and counts into one of two histogram sets. A finished
+// tile is offered to the builder with its descriptor, the builder reads its set in place until the build ends,
+// and a new tile may start only when its buffer and its histogram set are free again.
 module scc_tokenizer
   import scc_pkg::*;
 #(
@@ -26,7 +28,13 @@
   input  logic [NUM_ENGINES-1:0]   engine_hit,
   input  logic                     cache_hit,
   input  logic [7:0]               cache_index,
-  input  logic                     palette_hit,
+
+  // Palette gather
+  input  logic [PALETTE_ENTRIES-1:0] palette_hit,
+  input  logic                     palette_repeat,
+  output logic [4:0]               palette_colors,
+  output logic                     palette_write,
+  output logic [3:0]               palette_entry,
 
   // Token buffers
   output logic                     tok_we,
@@ -40,7 +48,10 @@
   output logic                     tile_valid,
   input  logic                     tile_ready,
   output tile_t                    tile,
-  output logic [314:0]             tile_hist
+  output logic [4:0]               tile_colors,
+  output logic [HIST_ENTRIES*9-1:0] hist_set,
+  output logic                     hist_overflow,
+  input  logic                     hist_release
 );
 
   typedef logic [HIST_ENTRIES-1:0][8:0] hist_t;
@@ -72,6 +83,15 @@
   logic            any_hit;
   logic [2:0]      kind;
 
+  // Palette pick, beside the kind
+  logic            palette_found;
+  logic [3:0]      found_entry;
+  logic [3:0]      last_entry;
+  logic            overflowed;
+  logic            palette_new;
+  logic            palette_lost;
+  logic [3:0]      palette_index;
+
   // Token stage
   logic            token_valid;
   logic            token_first;
@@ -81,6 +101,9 @@
   logic [7:0]      token_cache_index;
   logic [23:0]     token_residual;
   logic [11:0]     token_class;
+  logic            token_listed;
+  logic            token_new;
+  logic [3:0]      token_palette;
   logic [1:0]      token_buffer;
   logic            token_set;
 
@@ -89,6 +112,12 @@
   hist_t           hist_odd;
   hist_t           hist_current;
   hist_t           hist_update;
+  logic [4:0]      colors_even;
+  logic [4:0]      colors_odd;
+  logic [4:0]      colors_update;
+  logic            overflow_even;
+  logic            overflow_odd;
+  logic            overflow_update;
   logic            hist_clock_even;
   logic            hist_clock_odd;
 
@@ -111,9 +140,14 @@
         buffer_free[release_buffer] <= 1'b1;
       end
       if (handoff) begin
-        set_free[handoff_set] <= 1'b1;
         buffer_owned[tile.buffer] <= 1'b0;
       end
+      // The set stays with the builder until its build ends, so that the next tile on it cannot clear it at pixel
+      // 0. That tile also waits for the tile before it and for the buffer of three tiles back, which the emitter
+      // frees about 250 cycles after it takes the previous build, so a build of up to 200 cycles never delays it.
+      if (hist_release) begin
+        set_free[!handoff_set] <= 1'b1;
+      end
       if (tile_start) begin
         buffer_free[buffer_pointer] <= 1'b0;
         buffer_owned[buffer_pointer] <= 1'b1;
@@ -188,8 +222,6 @@
       end
     end else if (cache_hit) begin
       kind = KIND_CACHE;
-    end else if (palette_hit) begin
-      kind = KIND_RESERVED;
     end
   end
 
@@ -201,6 +233,55 @@
     end
   end
 
+  // Palette pick
+  // Pixel 0 always opens the palette. A repeat of the previous pixel takes its entry, because that entry may be
+  // the one written last cycle, which the registered hits cannot see yet.
+  always_comb begin
+    palette_found = |palette_hit;
+    found_entry = '0;
+    for (int j = 0; j < PALETTE_ENTRIES; j++) begin
+      if (palette_hit[j]) begin
+        found_entry = found_entry | 4'(j);
+      end
+    end
+    palette_new = 1'b0;
+    palette_lost = 1'b0;
+    palette_index = palette_colors[3:0];
+    if (choice_index == 8'd0) begin
+      palette_new = 1'b1;
+      palette_index = 4'd0;
+    end else if (palette_repeat) begin
+      palette_index = last_entry;
+      palette_lost = overflowed;
+    end else if (palette_found) begin
+      palette_index = found_entry;
+      palette_lost = overflowed;
+    end else if (palette_colors[4]) begin
+      palette_lost = 1'b1;
+    end else begin
+      palette_new = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      palette_colors <= '0;
+      overflowed <= 1'b0;
+      last_entry <= '0;
+    end else if (choice_valid) begin
+      if (choice_index == 8'd0) begin
+        palette_colors <= 5'd1;
+      end else if (palette_new) begin
+        palette_colors <= palette_colors + 5'd1;
+      end
+      overflowed <= palette_lost;
+      last_entry <= palette_index;
+    end
+  end
+
+  assign palette_write = choice_valid && palette_new;
+  assign palette_entry = palette_index;
+
   // Token stage
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -226,17 +307,20 @@
     token_cache_index <= (kind == KIND_CACHE) ? cache_index : 8'd0;
     token_residual <= choice_residual;
     token_class <= choice_class;
+    token_listed <= !palette_lost;
+    token_new <= palette_new;
+    token_palette <= palette_lost ? 4'd0 : palette_index;
   end
 
   assign tok_we = token_valid;
   assign tok_buffer = token_buffer;
   assign tok_addr = token_index;
-  assign tok_wdata = {token_kind, token_cache_index, token_residual, 13'd0};
+  assign tok_wdata = {token_kind, token_cache_index, token_residual, token_new, token_palette, 8'd0};
 
   // Histograms. One count update serves the set in use, and each set loads through its own clock gate.
   always_comb begin
     hist_current = token_set ? hist_odd : hist_even;
-    for (int j = 0; j < HIST_ENTRIES; j++) begin
+    for (int j = 0; j < HIST_PALETTE_BASE; j++) begin
       logic count;
       if (j < HIST_CLASS_BASE) begin
         count = (token_kind == 3'(j));
@@ -247,6 +331,13 @@
       end
       hist_update[j] = (token_first ? 9'd0 : hist_current[j]) + {8'd0, count};
     end
+    for (int j = HIST_PALETTE_BASE; j < HIST_ENTRIES; j++) begin
+      logic count;
+      count = token_listed && (token_palette == 4'(j - HIST_PALETTE_BASE));
+      hist_update[j] = (token_first ? 9'd0 : hist_current[j]) + {8'd0, count};
+    end
+    colors_update = (token_first ? 5'd0 : (token_set ? colors_odd : colors_even)) + 5'(token_new);
+    overflow_update = (token_first ? 1'b0 : (token_set ? overflow_odd : overflow_even)) || !token_listed;
   end
 
   scc_clock_gate u_gate_hist_even (
@@ -265,10 +356,14 @@
 
   always_ff @(posedge hist_clock_even) begin
     hist_even <= hist_update;
+    colors_even <= colors_update;
+    overflow_even <= overflow_update;
   end
 
   always_ff @(posedge hist_clock_odd) begin
     hist_odd <= hist_update;
+    colors_odd <= colors_update;
+    overflow_odd <= overflow_update;
   end
 
   // Hand-off in tile order
@@ -289,7 +384,13 @@
 
   assign tile_valid = set_done[handoff_set];
   assign tile = handoff_set ? descriptor_odd : descriptor_even;
-  assign tile_hist = handoff_set ? hist_odd : hist_even;
+  assign tile_colors = handoff_set ? colors_odd : colors_even;
+
+  // Set in build
+  // The builder holds the set handed off last, which is the one before handoff_set. The next hand-off waits for
+  // the build to end, so handoff_set cannot move on while the set is read.
+  assign hist_set = handoff_set ? hist_even : hist_odd;
+  assign hist_overflow = handoff_set ? overflow_even : overflow_odd;
 
   // Token writes only reach a buffer that the tokenize stage holds
   property token_into_owned_buffer;
@@ -303,4 +404,10 @@
   endproperty
   assert property (tile_offer_held);
 
+  // Release only while the builder holds a set, never with a hand-off
+  property release_of_held_set;
+    @(posedge clk) disable iff (!rst_n) hist_release |-> !handoff && !set_free[!handoff_set];
+  endproperty
+  assert property (release_of_held_set);
+
 endmodule
