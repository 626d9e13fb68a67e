diff -ruN a/rtl/privas_scc.sv b/rtl/privas_scc.sv
--- a/rtl/privas_scc.sv
+++ b/rtl/privas_scc.sv
@@ -106,6 +106,7 @@
   logic  tile_start;
   logic  tile_parity;
   tile_t tile_info;
+  logic  tile_cache_off;
   logic  abandon;
 
   // Pixel stages
@@ -235,6 +236,7 @@
     .tile_start       (tile_start),
     .tile_parity      (tile_parity),
     .tile_info        (tile_info),
+    .tile_cache_off   (tile_cache_off),
     .abandon          (abandon),
     .issue_valid      (issue_valid),
     .issue_rgb        (issue_rgb),
@@ -350,6 +352,7 @@
     .scan_mode      (scan_mode),
     .tile_start     (tile_start),
     .tile_info      (tile_info),
+    .tile_cache_off (tile_cache_off),
     .abandon        (abandon),
     .start_ok       (start_ok),
     .choice_valid   (choice_valid),
diff -ruN a/rtl/scc_ingest.sv b/rtl/scc_ingest.sv
--- a/rtl/scc_ingest.sv
+++ b/rtl/scc_ingest.sv
@@ -61,6 +61,7 @@
   output logic             tile_start,
   output logic             tile_parity,
   output tile_t            tile_info,
+  output logic             tile_cache_off,
   output logic             abandon,
 
   // Issue stage pixel for the cache
@@ -593,6 +594,7 @@
   assign tile_start = issue && !tile_open;
   assign tile_parity = tile_low[0];
   assign abandon = frame_request && (state == STATE_RUN) && tile_open;
+  assign tile_cache_off = snapshot.cache_off;
 
   always_comb begin
     tile_info = '0;
diff -ruN a/rtl/scc_pkg.sv b/rtl/scc_pkg.sv
--- a/rtl/scc_pkg.sv
+++ b/rtl/scc_pkg.sv
@@ -5,6 +5,7 @@
 
   // Published register copy, as the core sees it
   typedef struct packed {
+    logic                 cache_off;
     logic                 enable;
     logic                 palette_en;
     logic [7:0]           width;
diff -ruN a/rtl/scc_ring.sv b/rtl/scc_ring.sv
--- a/rtl/scc_ring.sv
+++ b/rtl/scc_ring.sv
@@ -43,7 +43,7 @@
   localparam logic [NUM_ENGINES_MAX-1:0][7:0] ENGINE_ADDRESS = {8'h24, 8'h1C, 8'h18, 8'h14, 8'h10};
 
   localparam logic [7:0] IDENTITY = 8'h5C;
-  localparam logic [7:0] PARAMETERS = {4'h0, 1'b0, 3'(NUM_ENGINES)};
+  localparam logic [7:0] PARAMETERS = {4'h0, 1'b1, 3'(NUM_ENGINES)};
 
   localparam logic [1:0] COMMAND_WRITE = 2'b01;
   localparam logic [1:0] COMMAND_READ = 2'b10;
@@ -51,6 +51,7 @@
 
   // Published fields, without the engines beyond NUM_ENGINES
   typedef struct packed {
+    logic                        cache_off;
     logic                        enable;
     logic                        palette_en;
     logic [7:0]                  width;
@@ -276,6 +277,7 @@
   always_comb begin
     staged.enable = control_register[0];
     staged.palette_en = control_register[1];
+    staged.cache_off = control_register[2];
     staged.width = width_register;
     staged.height = height_register;
     staged.base0 = base0_word;
@@ -414,6 +416,7 @@
     cfg_core = '0;
     cfg_core.enable = core_config.enable;
     cfg_core.palette_en = core_config.palette_en;
+    cfg_core.cache_off = core_config.cache_off;
     cfg_core.width = core_config.width;
     cfg_core.height = core_config.height;
     cfg_core.base0 = core_config.base0;
diff -ruN a/rtl/scc_tokenizer.sv b/rtl/scc_tokenizer.sv
--- a/rtl/scc_tokenizer.sv
+++ b/rtl/scc_tokenizer.sv
@@ -15,6 +15,7 @@
   // Tile events from the ingest
   input  logic                     tile_start,
   input  tile_t                    tile_info,
+  input  logic                     tile_cache_off,
   input  logic                     abandon,
   output logic                     start_ok,
 
@@ -64,6 +65,7 @@
   logic            handoff;
 
   // Choice loop
+  logic            cache_off;
   logic [4:0]      hits;
   logic [4:0]      last_engine;
   logic [4:0]      last_effective;
@@ -171,6 +173,15 @@
     descriptor_odd <= started;
   end
 
+  // Cache off of the started tile
+  // The next frame's snapshot loads two cycles after the last pixel of a frame issues, while that pixel reaches
+  // the choice four cycles after its issue, so the bit is taken with the tile instead of from the snapshot.
+  always_ff @(posedge clk) begin
+    if (tile_start) begin
+      cache_off <= tile_cache_off;
+    end
+  end
+
   // Choice loop
   always_comb begin
     hits = '0;
@@ -186,7 +197,7 @@
           kind = KIND_MATCH + 3'(e);
         end
       end
-    end else if (cache_hit) begin
+    end else if (cache_hit && !cache_off) begin
       kind = KIND_CACHE;
     end else if (palette_hit) begin
       kind = KIND_RESERVED;
@@ -303,4 +314,13 @@
   endproperty
   assert property (tile_offer_held);
 
+  // Every pixel issued before a tile start is in the choice within three cycles of the load, so a changed bit
+  // that has not been stable that long meets no pixel there
+  property cache_off_settled_at_choice;
+    @(posedge clk) disable iff (!rst_n)
+      choice_valid |-> cache_off == $past(cache_off) && cache_off == $past(cache_off, 2)
+                       && cache_off == $past(cache_off, 3);
+  endproperty
+  assert property (cache_off_settled_at_choice);
+
 endmodule
