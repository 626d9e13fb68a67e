// Pixel port, frame and tile sequencing, and the residual pipeline.
// A frame is set up and its first row prepared while its first pixel still waits at the port, so the port then
// takes one pixel per cycle. A pixel issues from the input register once the window holds the rows its column
// reads and, at a tile start, a token buffer and a histogram set are free. It then passes the transform (B),
// prediction (C), residual (D) and class (E) stages, and the last 17 issued pixels give the neighbours and rows.
module scc_ingest
  import scc_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // Pixel port
  input  logic             pix_valid,
  output logic             pix_ready,
  input  logic [23:0]      pix_data,
  input  logic             pix_sof,
  input  logic             pix_buffer,

  // Configuration and status
  input  cfg_t             cfg,
  input  logic             cfg_present,
  output logic             status_prev_valid,

  // Color cache control
  input  logic             cache_busy,
  output logic             cache_clear,
  output logic [7:0]       frame_tag,

  // Tile start permission and window readiness
  input  logic             start_ok,
  input  logic [15:0]      column_ready,

  // Frame setup for the window
  output logic             frame_start,
  output logic             frame_stop,
  output logic             frame_fetch,
  output logic [7:0]       frame_width,
  output logic [7:0]       frame_height,
  output logic [27:0]      frame_base,

  // Row being prepared by the engines
  output logic             prep_valid,
  output logic [3:0]       prep_row,
  output logic [1:0]       prep_tile,
  output logic [NUM_ENGINES-1:0]      prep_offered,
  output logic [NUM_ENGINES-1:0]      prep_this,
  output logic [NUM_ENGINES-1:0][5:0] prep_dx,
  output logic [NUM_ENGINES-1:0][5:0] prep_dy,

  // Bank slot event and current-tile row write
  output logic             slot_valid,
  output logic [3:0]       slot_column,
  output logic             row_write,
  output logic             row_write_slot,
  output logic [3:0]       row_write_row,
  output logic [383:0]     row_data,

  // Tile events
  output logic             tile_start,
  output logic             tile_parity,
  output tile_t            tile_info,
  output logic             abandon,

  // Issue stage pixel for the cache
  output logic             issue_valid,
  output logic [23:0]      issue_rgb,

  // Pixel for the engines, one stage ahead of their compare
  output logic             compare_valid,
  output logic [23:0]      compare_rgb,
  output logic [3:0]       compare_column,
  output logic             compare_parity,

  // Choice stage pixel for the tokenizer
  output logic             choice_valid,
  output logic [7:0]       choice_index,
  output logic [23:0]      choice_residual,
  output logic [11:0]      choice_class
);

  typedef enum logic [3:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_SNAPSHOT,
    STATE_SETUP,
    STATE_WRAP,
    STATE_PLAN,
    STATE_PREPARE,
    STATE_WAIT,
    STATE_PROLOGUE,
    STATE_RUN
  } state_t;

  // Tile fields that depend on the tile position
  typedef struct packed {
    logic [4:0]       offered;
    logic [4:0]       this_frame;
    logic [4:0][5:0]  dx;
    logic [4:0][5:0]  dy;
    logic             first;
    logic             last;
  } place_t;

  state_t state;

  // Port sample of the previous cycle
  logic        port_valid;
  logic        port_sof;
  logic        port_buffer;
  logic        port_taken;
  logic        waiting_sof;
  logic        waiting_plain;

  // Input register
  logic        in_valid;
  logic [23:0] in_data;
  logic        in_sof;
  logic        in_buffer;
  logic        consume;

  // Frame snapshot and derived values
  cfg_t        snapshot;
  logic        snapshot_buffer;
  logic [7:0]  width;
  logic [7:0]  height;
  logic        prev_valid;
  logic [4:0]  engine_previous;
  logic [4:0]  engine_this;
  logic [15:0] frame_number;
  logic [15:0] frame_count;
  logic [7:0]  tag_next;

  // Previous coded frame
  logic        previous_complete;
  logic [7:0]  previous_width;
  logic [7:0]  previous_height;
  logic [27:0] previous_base0;
  logic [27:0] previous_base1;
  logic        previous_buffer;

  // Position of the next pixel to issue
  logic [3:0]  column;
  logic [3:0]  row;
  logic [7:0]  tile_x;
  logic [7:0]  tile_y;
  logic [7:0]  next_x;
  logic [7:0]  next_y;
  logic        next_east;
  logic [1:0]  tile_low;
  logic        tile_open;
  logic        frame_first;
  place_t      place_current;
  place_t      place_next;
  logic [3:0]  prologue_column;
  logic [1:0]  wait_count;

  // Issue decisions
  logic        frame_request;
  logic        issue;
  logic        frame_end;
  logic        prologue_step;
  logic        event_valid;
  logic [3:0]  event_column;
  logic        tile_end;

  // Pixel history, newest at index 16
  logic [16:0][23:0] history;
  logic        history_clock;
  logic        snapshot_clock;

  // Pipeline stages
  logic        b_valid;
  logic [7:0]  b_index;
  logic [23:0] b_rgb;
  logic [23:0] b_value;
  logic [23:0] b_left;
  logic [23:0] b_above;
  logic [23:0] b_corner;
  logic        c_valid;
  logic [7:0]  c_index;
  logic [23:0] c_rgb;
  logic [23:0] c_value;
  logic [23:0] c_prediction;
  logic        d_valid;
  logic [7:0]  d_index;
  logic [23:0] d_residual;
  logic        e_valid;
  logic [7:0]  e_index;
  logic [23:0] e_residual;
  logic [11:0] e_class;

  // Offered engines and header fields of tile (x, y)
  function automatic place_t place_tile(input logic [7:0] x, input logic [7:0] y, input logic [7:0] w,
                                        input logic [7:0] h, input logic [4:0] previous_ok,
                                        input logic [4:0] this_ok, input logic [4:0][7:0] shift_x,
                                        input logic [4:0][7:0] shift_y);
    place_t result;
    logic   west_edge;
    logic   east_edge;
    logic   north_edge;
    logic   south_edge;
    logic   dx_positive;
    logic   dx_negative;
    logic   dy_positive;
    logic   dy_negative;
    west_edge = (x == 8'd0);
    east_edge = (x == w - 8'd1);
    north_edge = (y == 8'd0);
    south_edge = (y == h - 8'd1);
    result = '0;
    result.first = west_edge & north_edge;
    result.last = east_edge & south_edge;
    for (int e = 0; e < NUM_ENGINES_MAX; e++) begin
      dx_positive = !shift_x[e][7] && (shift_x[e] != 8'd0);
      dx_negative = shift_x[e][7];
      dy_positive = !shift_y[e][7] && (shift_y[e] != 8'd0);
      dy_negative = shift_y[e][7];
      if (previous_ok[e] && !(dx_positive && west_edge) && !(dx_negative && east_edge)
          && !(dy_positive && north_edge) && !(dy_negative && south_edge)) begin
        result.offered[e] = 1'b1;
        result.dx[e] = shift_x[e][5:0];
        result.dy[e] = shift_y[e][5:0];
      end
      if (this_ok[e] && !west_edge) begin
        result.offered[e] = 1'b1;
        result.this_frame[e] = 1'b1;
        result.dx[e] = 6'd16;
      end
    end
    return result;
  endfunction

  function automatic logic offset_in_range(input logic [7:0] offset);
    return (offset[7] == 1'b0) ? (offset <= 8'd16) : (offset >= 8'hF0);
  endfunction

  // A pixel seen and not taken last cycle is still the one presented now
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= pix_valid;
      port_taken <= pix_valid && pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_sof <= pix_sof;
    port_buffer <= pix_buffer;
  end

  assign waiting_sof = port_valid && !port_taken && port_sof;
  assign waiting_plain = port_valid && !port_taken && !port_sof;

  // Input register, loaded only while a frame runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (state == STATE_RUN && pix_ready) begin
      in_valid <= pix_valid;
    end else if (consume) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_RUN && pix_ready && pix_valid) begin
      in_data <= pix_data;
      in_sof <= pix_sof;
      in_buffer <= pix_buffer;
    end
  end

  // Issue conditions
  always_comb begin
    frame_request = 1'b0;
    issue = 1'b0;
    consume = 1'b0;
    prologue_step = 1'b0;
    pix_ready = 1'b0;
    case (state)
      STATE_IDLE: begin
        // Outside a frame only a pixel known to be no frame start is taken, so a frame start waits at the port
        frame_request = (in_valid ? in_sof : waiting_sof) && cfg_present;
        consume = in_valid && !in_sof;
        pix_ready = !in_valid && waiting_plain;
      end
      STATE_SETUP: begin
        consume = in_valid && !snapshot.enable;
        pix_ready = !in_valid && !snapshot.enable;
      end
      STATE_PROLOGUE: begin
        prologue_step = column_ready[prologue_column];
      end
      STATE_RUN: begin
        frame_request = in_valid && in_sof && !frame_first && cfg_present;
        issue = in_valid && (in_sof == frame_first) && column_ready[column]
                && (tile_open || start_ok);
        consume = issue;
        pix_ready = !in_valid || (issue && !frame_end);
      end
      default: begin
      end
    endcase
  end

  assign frame_end = (row == 4'd15) && (column == 4'd15) && place_current.last;

  assign event_valid = issue || prologue_step;
  assign event_column = (state == STATE_PROLOGUE) ? prologue_column : column;
  assign tile_end = issue && (row == 4'd15) && (column == 4'd15);

  // Frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      wait_count <= '0;
      prologue_column <= '0;
    end else begin
      case (state)
        STATE_CLEAR: begin
          if (!cache_busy) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (frame_request) begin
            state <= STATE_SNAPSHOT;
          end
        end
        STATE_SNAPSHOT: begin
          state <= STATE_SETUP;
        end
        STATE_SETUP: begin
          if (!snapshot.enable) begin
            state <= STATE_IDLE;
          end else if (tag_next == 8'd0) begin
            state <= STATE_WRAP;
          end else begin
            state <= STATE_PLAN;
          end
        end
        STATE_WRAP: begin
          if (!cache_busy) begin
            state <= STATE_PLAN;
          end
        end
        STATE_PLAN: begin
          state <= STATE_PREPARE;
        end
        STATE_PREPARE: begin
          state <= STATE_WAIT;
          wait_count <= '0;
        end
        STATE_WAIT: begin
          // Three cycles let the window take the prepared row, its addresses and its readiness
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= STATE_PROLOGUE;
            prologue_column <= '0;
          end
        end
        STATE_PROLOGUE: begin
          if (prologue_step) begin
            prologue_column <= prologue_column + 4'd1;
            if (prologue_column == 4'd15) begin
              state <= STATE_RUN;
            end
          end
        end
        STATE_RUN: begin
          if (frame_request) begin
            state <= STATE_SNAPSHOT;
          end else if (tile_end && place_current.last) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_CLEAR;
        end
      endcase
    end
  end

  // Snapshot of the frame's first pixel, taken one cycle after it was seen while it still waits
  scc_clock_gate u_gate_snapshot (
    .clk      (clk),
    .enable   (state == STATE_SNAPSHOT),
    .scan_mode(scan_mode),
    .gclk     (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= cfg;
    snapshot_buffer <= in_valid ? in_buffer : port_buffer;
  end

  // Frame values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width <= 8'd1;
      height <= 8'd1;
      prev_valid <= 1'b0;
      engine_previous <= '0;
      engine_this <= '0;
      frame_number <= '0;
      frame_count <= '0;
      tag_next <= 8'd1;
      frame_tag <= 8'd1;
      previous_complete <= 1'b0;
      previous_width <= '0;
      previous_height <= '0;
      previous_base0 <= '0;
      previous_base1 <= '0;
      previous_buffer <= 1'b0;
      status_prev_valid <= 1'b0;
    end else begin
      if (state == STATE_SETUP) begin
        width <= (snapshot.width == 8'd0) ? 8'd1 : snapshot.width;
        height <= (snapshot.height == 8'd0) ? 8'd1 : snapshot.height;
        previous_complete <= 1'b0;
        if (snapshot.enable) begin
          prev_valid <= previous_complete
                        && (previous_width == ((snapshot.width == 8'd0) ? 8'd1 : snapshot.width))
                        && (previous_height == ((snapshot.height == 8'd0) ? 8'd1 : snapshot.height))
                        && (previous_base0 == snapshot.base0) && (previous_base1 == snapshot.base1)
                        && (previous_buffer != snapshot_buffer);
          previous_width <= (snapshot.width == 8'd0) ? 8'd1 : snapshot.width;
          previous_height <= (snapshot.height == 8'd0) ? 8'd1 : snapshot.height;
          previous_base0 <= snapshot.base0;
          previous_base1 <= snapshot.base1;
          previous_buffer <= snapshot_buffer;
          frame_number <= frame_count;
          frame_count <= frame_count + 16'd1;
          if (tag_next == 8'd0) begin
            frame_tag <= 8'd1;
            tag_next <= 8'd2;
          end else begin
            frame_tag <= tag_next;
            tag_next <= tag_next + 8'd1;
          end
        end
      end
      if (state == STATE_PLAN) begin
        status_prev_valid <= prev_valid;
        for (int e = 0; e < NUM_ENGINES_MAX; e++) begin
          engine_previous[e] <= (e < NUM_ENGINES) && prev_valid && snapshot.eng_en[e] && !snapshot.eng_this[e]
                                && offset_in_range(snapshot.eng_dx[e]) && offset_in_range(snapshot.eng_dy[e]);
          engine_this[e] <= (e < NUM_ENGINES) && snapshot.eng_en[e] && snapshot.eng_this[e];
        end
      end
      if (tile_end && place_current.last) begin
        previous_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_clear <= 1'b0;
    end else begin
      cache_clear <= (state == STATE_SETUP) && snapshot.enable && (tag_next == 8'd0);
    end
  end

  // Frame setup for the window, one cycle after the engine flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= (state == STATE_PREPARE);
    end
  end

  // A frame request stops the window's fetch at once, since the values below change for the new frame from
  // STATE_SETUP on
  assign frame_stop = frame_request;
  assign frame_fetch = |engine_previous;
  assign frame_width = width;
  assign frame_height = height;

  // The previous frame lies in the other buffer
  always_ff @(posedge clk) begin
    if (state == STATE_PLAN) begin
      frame_base <= snapshot_buffer ? snapshot.base0 : snapshot.base1;
    end
  end

  // Tile position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      tile_x <= '0;
      tile_y <= '0;
      next_x <= '0;
      next_y <= '0;
      tile_low <= '0;
      tile_open <= 1'b0;
      frame_first <= 1'b0;
    end else if (state == STATE_PLAN) begin
      column <= '0;
      row <= '0;
      tile_x <= '0;
      tile_y <= '0;
      next_x <= (width == 8'd1) ? 8'd0 : 8'd1;
      next_y <= (width == 8'd1) ? 8'd1 : 8'd0;
      tile_low <= '0;
      tile_open <= 1'b0;
      frame_first <= 1'b1;
    end else if (issue) begin
      column <= column + 4'd1;
      frame_first <= 1'b0;
      tile_open <= !tile_end;
      if (column == 4'd15) begin
        row <= row + 4'd1;
      end
      if (tile_end) begin
        tile_x <= next_x;
        tile_y <= next_y;
        tile_low <= tile_low + 2'd1;
        if (next_east) begin
          next_x <= '0;
          next_y <= next_y + 8'd1;
        end else begin
          next_x <= next_x + 8'd1;
        end
      end
    end
  end

  // Placement of the current and the next tile, settled long before the next tile starts
  always_ff @(posedge clk) begin
    next_east <= (next_x == width - 8'd1);
    place_next <= place_tile(next_x, next_y, width, height, engine_previous, engine_this,
                           snapshot.eng_dx, snapshot.eng_dy);
    if (state == STATE_PREPARE) begin
      place_current <= place_tile(tile_x, tile_y, width, height, engine_previous, engine_this,
                           snapshot.eng_dx, snapshot.eng_dy);
    end else if (tile_end) begin
      place_current <= place_next;
    end
  end

  // During row r the engines read row r+1, so the prepared row moves on at column 11, after the last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
      prep_row <= '0;
      prep_tile <= '0;
      prep_offered <= '0;
      prep_this <= '0;
      prep_dx <= '0;
      prep_dy <= '0;
    end else begin
      if (state == STATE_WAIT && wait_count == 2'd0) begin
        prep_valid <= 1'b1;
        prep_row <= 4'd0;
        prep_tile <= tile_low;
        prep_offered <= place_current.offered[NUM_ENGINES-1:0];
        prep_this <= place_current.this_frame[NUM_ENGINES-1:0];
        prep_dx <= place_current.dx[NUM_ENGINES-1:0];
        prep_dy <= place_current.dy[NUM_ENGINES-1:0];
      end else if (prologue_step && prologue_column == 4'd11) begin
        prep_row <= 4'd1;
      end else if (issue && column == 4'd11) begin
        prep_row <= row + 4'd2;
        if (row >= 4'd14) begin
          prep_valid <= !place_current.last;
          prep_tile <= tile_low + 2'd1;
          prep_offered <= place_next.offered[NUM_ENGINES-1:0];
          prep_this <= place_next.this_frame[NUM_ENGINES-1:0];
          prep_dx <= place_next.dx[NUM_ENGINES-1:0];
          prep_dy <= place_next.dy[NUM_ENGINES-1:0];
        end
      end
    end
  end

  // Slot event and row write
  always_comb begin
    slot_valid = event_valid;
    slot_column = event_column;
    row_write = issue && (column == 4'd0) && !frame_first;
    row_write_slot = (row == 4'd0) ? !tile_low[0] : tile_low[0];
    row_write_row = row - 4'd1;
    for (int i = 0; i < 16; i++) begin
      row_data[24 * i +: 24] = history[i];
    end
  end

  // Tile events
  assign tile_start = issue && !tile_open;
  assign tile_parity = tile_low[0];
  assign abandon = frame_request && (state == STATE_RUN) && tile_open;

  always_comb begin
    tile_info = '0;
    tile_info.tx = tile_x;
    tile_info.ty = tile_y;
    tile_info.first = place_current.first;
    tile_info.last = place_current.last;
    tile_info.width = width;
    tile_info.height = height;
    tile_info.prev_valid = prev_valid;
    tile_info.palette_en = 1'b0;
    tile_info.frame_number = frame_number;
    tile_info.offered = place_current.offered;
    tile_info.this_frame = place_current.this_frame;
    tile_info.dx = place_current.dx;
    tile_info.dy = place_current.dy;
  end

  // Pixel history
  scc_clock_gate u_gate_history (
    .clk      (clk),
    .enable   (issue),
    .scan_mode(scan_mode),
    .gclk     (history_clock)
  );

  always_ff @(posedge history_clock) begin
    for (int i = 0; i < 16; i++) begin
      history[i] <= history[i + 1];
    end
    history[16] <= in_data;
  end

  assign issue_valid = issue;
  assign issue_rgb = in_data;

  // Transform stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      b_valid <= issue;
      c_valid <= b_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_index <= {row, column};
    b_rgb <= in_data;
    b_value <= color_transform(in_data);
    b_left <= color_transform(history[16]);
    b_above <= color_transform(history[1]);
    b_corner <= color_transform(history[0]);
  end

  // Prediction stage
  always_ff @(posedge clk) begin
    c_index <= b_index;
    c_rgb <= b_rgb;
    c_value <= b_value;
    for (int ch = 0; ch < 3; ch++) begin
      logic [9:0] gradient;
      gradient = {2'b00, b_left[8 * ch +: 8]} + {2'b00, b_above[8 * ch +: 8]} - {2'b00, b_corner[8 * ch +: 8]};
      if (b_index == 8'd0) begin
        c_prediction[8 * ch +: 8] <= 8'd0;
      end else if (b_index[7:4] == 4'd0) begin
        c_prediction[8 * ch +: 8] <= b_left[8 * ch +: 8];
      end else if (b_index[3:0] == 4'd0) begin
        c_prediction[8 * ch +: 8] <= b_above[8 * ch +: 8];
      end else if (gradient[9]) begin
        c_prediction[8 * ch +: 8] <= 8'd0;
      end else if (gradient[8]) begin
        c_prediction[8 * ch +: 8] <= 8'd255;
      end else begin
        c_prediction[8 * ch +: 8] <= gradient[7:0];
      end
    end
  end

  // Residual stage
  always_ff @(posedge clk) begin
    d_index <= c_index;
    for (int ch = 0; ch < 3; ch++) begin
      d_residual[8 * ch +: 8] <= c_value[8 * ch +: 8] - c_prediction[8 * ch +: 8];
    end
  end

  // The engines register their own copy, to keep the fan-out off the compare
  assign compare_valid = c_valid;
  assign compare_rgb = c_rgb;
  assign compare_column = c_index[3:0];
  assign compare_parity = c_index[4];

  // Class stage
  always_ff @(posedge clk) begin
    e_index <= d_index;
    e_residual <= d_residual;
    for (int ch = 0; ch < 3; ch++) begin
      logic [7:0] magnitude;
      logic [3:0] size;
      magnitude = d_residual[8 * ch + 7] ? (8'd0 - d_residual[8 * ch +: 8]) : d_residual[8 * ch +: 8];
      size = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (magnitude[bit_index]) begin
          size = 4'(bit_index + 1);
        end
      end
      e_class[4 * ch +: 4] <= size;
    end
  end

  assign choice_valid = e_valid;
  assign choice_index = e_index;
  assign choice_residual = e_residual;
  assign choice_class = e_class;

endmodule
