// Types and sizes shared by the Privas-SCC units
package scc_pkg;

  localparam int NUM_ENGINES_MAX = 5;

  // Published register copy, as the core sees it
  typedef struct packed {
    logic                 enable;
    logic                 palette_en;
    logic [7:0]           width;
    logic [7:0]           height;
    logic [27:0]          base0;
    logic [27:0]          base1;
    logic [4:0]           eng_en;
    logic [4:0]           eng_this;
    logic [4:0][7:0]      eng_dx;
    logic [4:0][7:0]      eng_dy;
  } cfg_t;

  // Tile descriptor, from the tokenize stage to the emitter
  typedef struct packed {
    logic [1:0]           buffer;
    logic [7:0]           tx;
    logic [7:0]           ty;
    logic                 first;
    logic                 last;
    logic [7:0]           width;
    logic [7:0]           height;
    logic                 prev_valid;
    logic                 palette_en;
    logic [15:0]          frame_number;
    logic [4:0]           offered;
    logic [4:0]           this_frame;
    logic [4:0][5:0]      dx;
    logic [4:0][5:0]      dy;
  } tile_t;

  localparam logic [2:0] KIND_RESIDUAL = 3'd0;
  localparam logic [2:0] KIND_CACHE = 3'd1;
  localparam logic [2:0] KIND_MATCH = 3'd2;
  localparam logic [2:0] KIND_RESERVED = 3'd7;

  // Histogram entries, KIND 0..7 and then nine CLASS counts for each channel
  localparam int HIST_ENTRIES = 35;
  localparam int HIST_CLASS_BASE = 8;
  localparam int HIST_CLASSES = 9;

  // Window slots of this frame, after the 12 previous-frame slots
  localparam int SLOT_THIS_BASE = 12;
  localparam int SLOTS_USED = 14;

  // Frame memory request length, one tile
  localparam logic [5:0] TILE_BEATS = 6'd48;

  function automatic logic [7:0] color_hash(input logic [23:0] rgb);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    red = rgb[23:16];
    green = rgb[15:8];
    blue = rgb[7:0];
    return red ^ {green[6:0], green[7]} ^ {blue[5:0], blue[7:6]};
  endfunction

  function automatic logic [23:0] color_transform(input logic [23:0] rgb);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    red = rgb[23:16];
    green = rgb[15:8];
    blue = rgb[7:0];
    return {red - green, green, blue - green};
  endfunction

endpackage
