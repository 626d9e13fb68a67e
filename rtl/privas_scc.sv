// Privas-SCC lossless screen-content encoder, top level.
// Pixels go through the tokenize stage (ingest, color cache, match window, rotator, engines and tokenizer) into
// three token buffers, and the table builder and the emitter follow one tile time behind each other. The register
// ring and the pass-through path sit beside the encoder on their own.
module privas_scc
  import scc_pkg::*;
#(
  parameter int         NUM_ENGINES = 3,
  parameter logic [5:0] NODE_ID = 6'd1
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,

  // Pixel input
  input  logic           pix_valid,
  output logic           pix_ready,
  input  logic [23:0]    pix_data,
  input  logic           pix_sof,
  input  logic           pix_buffer,

  // Frame memory
  output logic           fm_req_valid,
  input  logic           fm_req_ready,
  output logic [27:0]    fm_req_addr,
  output logic [5:0]     fm_req_len,
  input  logic           fm_rsp_valid,
  output logic           fm_rsp_ready,
  input  logic [127:0]   fm_rsp_data,

  // Compressed stream
  output logic           cs_valid,
  input  logic           cs_ready,
  output logic [63:0]    cs_data,
  output logic           cs_first,
  output logic           cs_last,

  // Pass-through
  input  logic           thru_in_valid,
  input  logic [143:0]   thru_in_data,
  output logic           thru_out_valid,
  output logic [143:0]   thru_out_data,

  // Register ring
  input  logic           ring_in_valid,
  output logic           ring_in_ready,
  input  logic           ring_in_first,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  input  logic           ring_out_ready,
  output logic           ring_out_first,
  output logic [7:0]     ring_out_data,

  // Scan
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  // Resets
  logic core_open;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic ring_rst_early_n;
  logic guard_rst_n;
  logic guard_rst_early_n;

  // Configuration and status
  cfg_t cfg_core;
  logic cfg_present;
  logic status_prev_valid;
  logic frame_done;

  // Cache
  logic       cache_clear;
  logic       cache_busy;
  logic [7:0] frame_tag;
  logic       cache_hit;
  logic [7:0] cache_index;

  // Window set-up and schedule
  logic            start_ok;
  logic [15:0]     column_ready;
  logic            frame_start;
  logic            frame_stop;
  logic            frame_fetch;
  logic [7:0]      frame_width;
  logic [7:0]      frame_height;
  logic [27:0]     frame_base;
  logic            prep_valid;
  logic [3:0]      prep_row;
  logic [1:0]      prep_tile;
  logic [NUM_ENGINES-1:0]      prep_offered;
  logic [NUM_ENGINES-1:0]      prep_this;
  logic [NUM_ENGINES-1:0][5:0] prep_dx;
  logic [NUM_ENGINES-1:0][5:0] prep_dy;
  logic            slot_valid;
  logic [3:0]      slot_column;
  logic            row_write;
  logic            row_write_slot;
  logic [3:0]      row_write_row;
  logic [383:0]    row_data;

  // Tile events
  logic  tile_start;
  logic  tile_parity;
  tile_t tile_info;
  logic  abandon;

  // Pixel stages
  logic        issue_valid;
  logic [23:0] issue_rgb;
  logic        compare_valid;
  logic [23:0] compare_rgb;
  logic [3:0]  compare_column;
  logic        compare_parity;
  logic        choice_valid;
  logic [7:0]  choice_index;
  logic [23:0] choice_residual;
  logic [11:0] choice_class;

  // Window to rotator to engines
  logic         read_valid;
  logic         read_second;
  logic [2:0]   read_engine;
  logic         read_parity;
  logic         read_offered;
  logic [3:0]   read_align;
  logic [383:0] read_data;
  logic         segment_valid;
  logic [2:0]   segment_engine;
  logic         segment_parity;
  logic         segment_offered;
  logic [383:0] segment_data;
  logic [NUM_ENGINES-1:0] engine_hit;

  // Window to guard
  logic        window_req_valid;
  logic        window_req_ready;
  logic [27:0] window_req_addr;
  logic        window_rsp_open;
  logic        window_rsp_valid;
  logic        window_rsp_arrived;
  logic        window_rsp_ready_next;

  // Tokens, builder and emitter
  logic          tok_we;
  logic [1:0]    tok_buffer;
  logic [7:0]    tok_addr;
  logic [47:0]   tok_wdata;
  logic          rd_en;
  logic [1:0]    rd_buffer;
  logic [7:0]    rd_addr;
  logic [47:0]   rd_data;
  logic          buffer_release;
  logic [1:0]    release_buffer;
  logic          tile_valid;
  logic          tile_ready;
  tile_t         tile;
  logic [314:0]  tile_hist;
  logic          build_valid;
  logic          build_ready;
  tile_t         build_tile;
  logic          build_coded;
  logic [104:0]  build_len;
  logic [244:0]  build_code;

  // Reset synchronizers
  scc_reset_sync u_core_reset (
    .clk        (core_clk),
    .arst_n     (core_rst_n | ring_rst_n),
    .srst_n     (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_early_n(core_open),
    .rst_n      (core_rst_sync_n)
  );

  scc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .arst_n     (ring_rst_n),
    .srst_n     (1'b1),
    .scan_mode  (scan_mode),
    .rst_early_n(ring_rst_early_n),
    .rst_n      (ring_rst_sync_n)
  );

  scc_reset_sync u_guard_reset (
    .clk        (core_clk),
    .arst_n     (core_rst_n | ring_rst_n),
    .srst_n     (core_rst_n | ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_early_n(guard_rst_early_n),
    .rst_n      (guard_rst_n)
  );

  // Tokenize stage
  scc_ingest #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_ingest (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_mode        (scan_mode),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .pix_sof          (pix_sof),
    .pix_buffer       (pix_buffer),
    .cfg              (cfg_core),
    .cfg_present      (cfg_present),
    .status_prev_valid(status_prev_valid),
    .cache_busy       (cache_busy),
    .cache_clear      (cache_clear),
    .frame_tag        (frame_tag),
    .start_ok         (start_ok),
    .column_ready     (column_ready),
    .frame_start      (frame_start),
    .frame_stop       (frame_stop),
    .frame_fetch      (frame_fetch),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_base       (frame_base),
    .prep_valid       (prep_valid),
    .prep_row         (prep_row),
    .prep_tile        (prep_tile),
    .prep_offered     (prep_offered),
    .prep_this        (prep_this),
    .prep_dx          (prep_dx),
    .prep_dy          (prep_dy),
    .slot_valid       (slot_valid),
    .slot_column      (slot_column),
    .row_write        (row_write),
    .row_write_slot   (row_write_slot),
    .row_write_row    (row_write_row),
    .row_data         (row_data),
    .tile_start       (tile_start),
    .tile_parity      (tile_parity),
    .tile_info        (tile_info),
    .abandon          (abandon),
    .issue_valid      (issue_valid),
    .issue_rgb        (issue_rgb),
    .compare_valid    (compare_valid),
    .compare_rgb      (compare_rgb),
    .compare_column   (compare_column),
    .compare_parity   (compare_parity),
    .choice_valid     (choice_valid),
    .choice_index     (choice_index),
    .choice_residual  (choice_residual),
    .choice_class     (choice_class)
  );

  scc_cache u_cache (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .clear      (cache_clear),
    .busy       (cache_busy),
    .frame_tag  (frame_tag),
    .issue_valid(issue_valid),
    .issue_rgb  (issue_rgb),
    .hit        (cache_hit),
    .index      (cache_index)
  );

  scc_window #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_window (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_mode     (scan_mode),
    .frame_start   (frame_start),
    .frame_stop    (frame_stop),
    .frame_fetch   (frame_fetch),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .frame_base    (frame_base),
    .tile_start    (tile_start),
    .tile_parity   (tile_parity),
    .prep_valid    (prep_valid),
    .prep_row      (prep_row),
    .prep_tile     (prep_tile),
    .prep_offered  (prep_offered),
    .prep_this     (prep_this),
    .prep_dx       (prep_dx),
    .prep_dy       (prep_dy),
    .column_ready  (column_ready),
    .slot_valid    (slot_valid),
    .slot_column   (slot_column),
    .row_write     (row_write),
    .row_write_slot(row_write_slot),
    .row_write_row (row_write_row),
    .row_data      (row_data),
    .read_valid    (read_valid),
    .read_second   (read_second),
    .read_engine   (read_engine),
    .read_parity   (read_parity),
    .read_offered  (read_offered),
    .read_align    (read_align),
    .read_data     (read_data),
    .req_valid     (window_req_valid),
    .req_ready     (window_req_ready),
    .req_addr      (window_req_addr),
    .rsp_open      (window_rsp_open),
    .rsp_valid     (window_rsp_valid),
    .rsp_arrived   (window_rsp_arrived),
    .rsp_ready_next(window_rsp_ready_next),
    .rsp_data      (fm_rsp_data)
  );

  scc_rotator u_rotator (
    .clk            (core_clk),
    .scan_mode      (scan_mode),
    .read_valid     (read_valid),
    .read_second    (read_second),
    .read_engine    (read_engine),
    .read_parity    (read_parity),
    .read_offered   (read_offered),
    .read_align     (read_align),
    .read_data      (read_data),
    .segment_valid  (segment_valid),
    .segment_engine (segment_engine),
    .segment_parity (segment_parity),
    .segment_offered(segment_offered),
    .segment_data   (segment_data)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine
    scc_engine #(
      .ENGINE(3'(e))
    ) u_engine (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_mode      (scan_mode),
      .segment_valid  (segment_valid),
      .segment_engine (segment_engine),
      .segment_parity (segment_parity),
      .segment_offered(segment_offered),
      .segment_data   (segment_data),
      .pixel_valid    (compare_valid),
      .pixel_rgb      (compare_rgb),
      .pixel_column   (compare_column),
      .pixel_parity   (compare_parity),
      .hit            (engine_hit[e])
    );
  end

  // The palette term of revision B enters the choice here
  scc_tokenizer #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_tokenizer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_mode      (scan_mode),
    .tile_start     (tile_start),
    .tile_info      (tile_info),
    .abandon        (abandon),
    .start_ok       (start_ok),
    .choice_valid   (choice_valid),
    .choice_index   (choice_index),
    .choice_residual(choice_residual),
    .choice_class   (choice_class),
    .engine_hit     (engine_hit),
    .cache_hit      (cache_hit),
    .cache_index    (cache_index),
    .palette_hit    (1'b0),
    .tok_we         (tok_we),
    .tok_buffer     (tok_buffer),
    .tok_addr       (tok_addr),
    .tok_wdata      (tok_wdata),
    .buffer_release (buffer_release),
    .release_buffer (release_buffer),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile           (tile),
    .tile_hist      (tile_hist)
  );

  scc_fm_guard u_fm_guard (
    .clk           (core_clk),
    .rst_n         (guard_rst_early_n),
    .core_open     (core_open),
    .req_valid     (window_req_valid),
    .req_ready     (window_req_ready),
    .req_addr      (window_req_addr),
    .rsp_open      (window_rsp_open),
    .rsp_valid     (window_rsp_valid),
    .rsp_arrived   (window_rsp_arrived),
    .rsp_ready_next(window_rsp_ready_next),
    .fm_req_valid  (fm_req_valid),
    .fm_req_ready  (fm_req_ready),
    .fm_req_addr   (fm_req_addr),
    .fm_req_len    (fm_req_len),
    .fm_rsp_valid  (fm_rsp_valid),
    .fm_rsp_ready  (fm_rsp_ready)
  );

  // Token buffers, table builder and emitter
  scc_tokens u_tokens (
    .clk      (core_clk),
    .wr_en    (tok_we),
    .wr_buffer(tok_buffer),
    .wr_addr  (tok_addr),
    .wr_data  (tok_wdata),
    .rd_en    (rd_en),
    .rd_buffer(rd_buffer),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data)
  );

  scc_builder u_builder (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .tile       (tile),
    .tile_hist  (tile_hist),
    .build_valid(build_valid),
    .build_ready(build_ready),
    .build_tile (build_tile),
    .build_coded(build_coded),
    .build_len  (build_len),
    .build_code (build_code)
  );

  scc_emitter #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_emitter (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .build_valid   (build_valid),
    .build_ready   (build_ready),
    .build_tile    (build_tile),
    .build_coded   (build_coded),
    .build_len     (build_len),
    .build_code    (build_code),
    .rd_en         (rd_en),
    .rd_buffer     (rd_buffer),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .buffer_release(buffer_release),
    .release_buffer(release_buffer),
    .cs_valid      (cs_valid),
    .cs_ready      (cs_ready),
    .cs_data       (cs_data),
    .cs_first      (cs_first),
    .cs_last       (cs_last),
    .frame_done    (frame_done)
  );

  // Beside the encoder
  scc_thru u_thru (
    .clk      (core_clk),
    .in_valid (thru_in_valid),
    .in_data  (thru_in_data),
    .out_valid(thru_out_valid),
    .out_data (thru_out_data)
  );

  scc_ring #(
    .NODE_ID    (NODE_ID),
    .NUM_ENGINES(NUM_ENGINES)
  ) u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_first    (ring_in_first),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_first   (ring_out_first),
    .ring_out_data    (ring_out_data),
    .cfg_core         (cfg_core),
    .cfg_present      (cfg_present),
    .status_frame_done(frame_done),
    .status_prev_valid(status_prev_valid)
  );

  // Chains are stitched by the flow
  assign scan_out = 8'h00;

endmodule
