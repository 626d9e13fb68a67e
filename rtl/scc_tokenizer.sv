// Per-pixel token choice, token writes and per-tile histograms.
// The choice is a one-cycle loop over registered hit bits. It stays on the engine that matched the previous
// pixel, else takes the lowest hitting engine, else a cache hit, else the residual. Tile n writes its tokens into
// buffer n mod 3 and counts into one of two histogram sets. A finished tile is offered to the builder with its
// descriptor, and a new tile may start only when its buffer and its histogram set are free again.
module scc_tokenizer
  import scc_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,

  // Tile events from the ingest
  input  logic                     tile_start,
  input  tile_t                    tile_info,
  input  logic                     abandon,
  output logic                     start_ok,

  // Choice stage inputs, all registered
  input  logic                     choice_valid,
  input  logic [7:0]               choice_index,
  input  logic [23:0]              choice_residual,
  input  logic [11:0]              choice_class,
  input  logic [NUM_ENGINES-1:0]   engine_hit,
  input  logic                     cache_hit,
  input  logic [7:0]               cache_index,
  input  logic                     palette_hit,

  // Token buffers
  output logic                     tok_we,
  output logic [1:0]               tok_buffer,
  output logic [7:0]               tok_addr,
  output logic [47:0]              tok_wdata,
  input  logic                     buffer_release,
  input  logic [1:0]               release_buffer,

  // Tile hand-off to the builder
  output logic                     tile_valid,
  input  logic                     tile_ready,
  output tile_t                    tile,
  output logic [314:0]             tile_hist
);

  typedef logic [HIST_ENTRIES-1:0][8:0] hist_t;

  // Buffer and histogram set ownership
  logic [2:0]      buffer_free;
  logic [2:0]      buffer_owned;
  logic [1:0]      buffer_pointer;
  logic [1:0]      set_free;
  logic            set_pointer;
  logic [1:0]      start_buffer;
  logic            start_set;
  tile_t           started;
  logic            started_late;
  tile_t           descriptor_even;
  tile_t           descriptor_odd;
  logic            descriptor_clock_even;
  logic            descriptor_clock_odd;
  logic [1:0]      set_done;
  logic            handoff_set;
  logic            handoff;

  // Choice loop
  logic [4:0]      hits;
  logic [4:0]      last_engine;
  logic [4:0]      last_effective;
  logic [4:0]      lowest;
  logic [4:0]      chosen;
  logic            any_hit;
  logic [2:0]      kind;

  // Token stage
  logic            token_valid;
  logic            token_first;
  logic            token_last;
  logic [2:0]      token_kind;
  logic [7:0]      token_index;
  logic [7:0]      token_cache_index;
  logic [23:0]     token_residual;
  logic [11:0]     token_class;
  logic [1:0]      token_buffer;
  logic            token_set;

  // Histogram sets
  hist_t           hist_even;
  hist_t           hist_odd;
  hist_t           hist_current;
  hist_t           hist_update;
  logic            hist_clock_even;
  logic            hist_clock_odd;

  // Ownership
  assign handoff = tile_valid && tile_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_free <= '1;
      buffer_owned <= '0;
      buffer_pointer <= '0;
      set_free <= '1;
      set_pointer <= 1'b0;
      start_buffer <= '0;
      start_set <= 1'b0;
      start_ok <= 1'b0;
    end else begin
      start_ok <= buffer_free[buffer_pointer] && set_free[set_pointer];
      if (buffer_release) begin
        buffer_free[release_buffer] <= 1'b1;
      end
      if (handoff) begin
        set_free[handoff_set] <= 1'b1;
        buffer_owned[tile.buffer] <= 1'b0;
      end
      if (tile_start) begin
        buffer_free[buffer_pointer] <= 1'b0;
        buffer_owned[buffer_pointer] <= 1'b1;
        set_free[set_pointer] <= 1'b0;
        start_buffer <= buffer_pointer;
        start_set <= set_pointer;
        buffer_pointer <= (buffer_pointer == 2'd2) ? 2'd0 : buffer_pointer + 2'd1;
        set_pointer <= !set_pointer;
        start_ok <= 1'b0;
      end
      // An abandoned tile gives its buffer and set straight to the next tile, since nothing downstream saw it
      if (abandon) begin
        buffer_free[start_buffer] <= 1'b1;
        set_free[start_set] <= 1'b1;
        buffer_pointer <= start_buffer;
        set_pointer <= start_set;
        start_ok <= 1'b0;
      end
    end
  end

  // The descriptor is taken one cycle after the start, since the ingest holds it for the whole tile
  always_comb begin
    started = tile_info;
    started.buffer = start_buffer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_late <= 1'b0;
    end else begin
      started_late <= tile_start;
    end
  end

  scc_clock_gate u_gate_descriptor_even (
    .clk      (clk),
    .enable   (started_late && !start_set),
    .scan_mode(scan_mode),
    .gclk     (descriptor_clock_even)
  );

  scc_clock_gate u_gate_descriptor_odd (
    .clk      (clk),
    .enable   (started_late && start_set),
    .scan_mode(scan_mode),
    .gclk     (descriptor_clock_odd)
  );

  always_ff @(posedge descriptor_clock_even) begin
    descriptor_even <= started;
  end

  always_ff @(posedge descriptor_clock_odd) begin
    descriptor_odd <= started;
  end

  // Choice loop
  always_comb begin
    hits = '0;
    hits[NUM_ENGINES-1:0] = engine_hit;
    last_effective = (choice_index == 8'd0) ? 5'd0 : last_engine;
    lowest = hits & (~hits + 5'd1);
    chosen = (|(last_effective & hits)) ? last_effective : lowest;
    any_hit = |hits;
    kind = KIND_RESIDUAL;
    if (any_hit) begin
      for (int e = 0; e < NUM_ENGINES_MAX; e++) begin
        if (chosen[e]) begin
          kind = KIND_MATCH + 3'(e);
        end
      end
    end else if (cache_hit) begin
      kind = KIND_CACHE;
    end else if (palette_hit) begin
      kind = KIND_RESERVED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_engine <= '0;
    end else if (choice_valid) begin
      last_engine <= any_hit ? chosen : 5'd0;
    end
  end

  // Token stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_first <= 1'b0;
      token_last <= 1'b0;
      token_buffer <= '0;
      token_set <= 1'b0;
    end else begin
      token_valid <= choice_valid;
      token_first <= choice_valid && (choice_index == 8'd0);
      token_last <= choice_valid && (choice_index == 8'd255);
      if (choice_valid && choice_index == 8'd0) begin
        token_buffer <= start_buffer;
        token_set <= start_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    token_kind <= kind;
    token_index <= choice_index;
    token_cache_index <= (kind == KIND_CACHE) ? cache_index : 8'd0;
    token_residual <= choice_residual;
    token_class <= choice_class;
  end

  assign tok_we = token_valid;
  assign tok_buffer = token_buffer;
  assign tok_addr = token_index;
  assign tok_wdata = {token_kind, token_cache_index, token_residual, 13'd0};

  // Histograms. One count update serves the set in use, and each set loads through its own clock gate.
  always_comb begin
    hist_current = token_set ? hist_odd : hist_even;
    for (int j = 0; j < HIST_ENTRIES; j++) begin
      logic count;
      if (j < HIST_CLASS_BASE) begin
        count = (token_kind == 3'(j));
      end else begin
        count = (token_kind == KIND_RESIDUAL)
                && (token_class[4 * (2 - (j - HIST_CLASS_BASE) / HIST_CLASSES) +: 4]
                    == 4'((j - HIST_CLASS_BASE) % HIST_CLASSES));
      end
      hist_update[j] = (token_first ? 9'd0 : hist_current[j]) + {8'd0, count};
    end
  end

  scc_clock_gate u_gate_hist_even (
    .clk      (clk),
    .enable   (token_valid && !token_set),
    .scan_mode(scan_mode),
    .gclk     (hist_clock_even)
  );

  scc_clock_gate u_gate_hist_odd (
    .clk      (clk),
    .enable   (token_valid && token_set),
    .scan_mode(scan_mode),
    .gclk     (hist_clock_odd)
  );

  always_ff @(posedge hist_clock_even) begin
    hist_even <= hist_update;
  end

  always_ff @(posedge hist_clock_odd) begin
    hist_odd <= hist_update;
  end

  // Hand-off in tile order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_done <= '0;
      handoff_set <= 1'b0;
    end else begin
      if (token_last) begin
        set_done[token_set] <= 1'b1;
      end
      if (handoff) begin
        set_done[handoff_set] <= 1'b0;
        handoff_set <= !handoff_set;
      end
    end
  end

  assign tile_valid = set_done[handoff_set];
  assign tile = handoff_set ? descriptor_odd : descriptor_even;
  assign tile_hist = handoff_set ? hist_odd : hist_even;

  // Token writes only reach a buffer that the tokenize stage holds
  property token_into_owned_buffer;
    @(posedge clk) disable iff (!rst_n) tok_we |-> buffer_owned[tok_buffer];
  endproperty
  assert property (token_into_owned_buffer);

  // A hand-off offer stays until the builder takes it
  property tile_offer_held;
    @(posedge clk) disable iff (!rst_n) tile_valid && !tile_ready |=> tile_valid && $stable(tile);
  endproperty
  assert property (tile_offer_held);

endmodule
