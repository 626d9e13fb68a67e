// The table builder makes one length-limited canonical code per alphabet and tile, and picks coded or raw.
// We keep the used symbols of one alphabet as a list sorted by (weight, slot), so the two lightest slots are
// always at its head and a merge is one add followed by one sorted insert (two cycles). A second engine takes
// the finished lengths of one alphabet while the first one works on the next, limits them to seven bits,
// assigns the canonical codes and adds the alphabet's share of the payload.
module scc_builder
  import scc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  tile_t        tile,
  input  logic [314:0] tile_hist,

  output logic         build_valid,
  input  logic         build_ready,
  output tile_t        build_tile,
  output logic         build_coded,
  output logic [104:0] build_len,
  output logic [244:0] build_code
);

  localparam int ENTRIES = 35;
  localparam int ALPHABETS = 4;
  localparam int SLOTS = 9;
  localparam int LEAVES = 16;
  localparam int LIMIT = 7;
  localparam int RAW_PAYLOAD = 6144;
  localparam int COUNT_BITS = 9;
  localparam int SLOT_BITS = $clog2(LEAVES);
  localparam int DEPTH_BITS = 4;
  localparam int TALLY_BITS = $clog2(SLOTS + 1);
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int ALPHABET_BITS = $clog2(ALPHABETS);
  localparam int PAYLOAD_BITS = 15;

  typedef logic [COUNT_BITS-1:0] count_t;
  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [ENTRY_BITS-1:0] entry_t;
  typedef logic [ALPHABET_BITS-1:0] alphabet_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] length;
    slot_t      symbol;
  } pick_t;

  typedef enum logic [2:0] {
    HUFF_IDLE,
    HUFF_FETCH,
    HUFF_LOAD,
    HUFF_SUM,
    HUFF_INSERT,
    HUFF_HANDOFF
  } huff_state_t;

  typedef enum logic [2:0] {
    POST_IDLE,
    POST_COUNT,
    POST_KRAFT,
    POST_PICK,
    POST_APPLY,
    POST_FIRST,
    POST_ASSIGN
  } post_state_t;

  // Alphabet 0 is KIND (8 symbols), alphabets 1 to 3 are the class codes of channels 0 to 2 (9 symbols).
  function automatic entry_t alphabet_base(alphabet_t alphabet);
    return (alphabet == '0) ? entry_t'(0) : entry_t'(8 + 9 * (int'(alphabet) - 1));
  endfunction

  function automatic slot_t alphabet_last(alphabet_t alphabet);
    return (alphabet == '0) ? slot_t'(7) : slot_t'(8);
  endfunction

  // Bits per occurrence of a symbol besides its code: the cache index of KIND 1, the extra bits of class k.
  function automatic logic [3:0] extra_bits(alphabet_t alphabet, slot_t symbol);
    if (alphabet == '0)
      return (symbol == slot_t'(1)) ? 4'd8 : 4'd0;
    return 4'(symbol);
  endfunction

  function automatic pick_t pick_later(pick_t low, pick_t high);
    if (high.valid && (!low.valid || high.length >= low.length))
      return high;
    return low;
  endfunction

  // Tile copy
  logic                           build_active;
  count_t [ENTRIES-1:0]           counts;

  logic                           accept;
  logic                           huff_start;
  logic                           build_finished;

  // Huffman engine
  huff_state_t                    huff_state;
  alphabet_t                      huff_alphabet;
  slot_t                          huff_symbol;
  entry_t                         huff_entry;
  count_t                         fetched_count;

  logic [SLOTS-1:0]               list_valid;
  count_t [SLOTS-1:0]             list_weight;
  slot_t [SLOTS-1:0]              list_slot;

  logic [SLOTS-1:0]               symbol_used;
  logic [SLOTS-1:0][DEPTH_BITS-1:0] symbol_depth;
  slot_t [SLOTS-1:0]              symbol_owner;

  count_t                         merge_weight;
  slot_t                          merge_slot;

  count_t                         insert_weight;
  slot_t                          insert_slot;
  logic                           insert_enable;
  logic [SLOTS-1:0]               insert_after;
  logic [SLOTS-1:0]               inserted_valid;
  count_t [SLOTS-1:0]             inserted_weight;
  slot_t [SLOTS-1:0]              inserted_slot;

  logic                           handoff;
  logic                           huff_clear;

  // Limit and code engine
  post_state_t                    post_state;
  alphabet_t                      post_alphabet;
  slot_t                          post_symbol;
  entry_t                         post_entry;
  logic [SLOTS-1:0]               post_used;
  logic [SLOTS-1:0][2:0]          post_length;
  logic [LIMIT:1][TALLY_BITS-1:0] length_count;
  logic [LIMIT:1][TALLY_BITS-1:0] tally;
  logic [9:0]                     kraft;
  logic [9:0]                     kraft_sum;
  logic [2:0]                     code_length;
  logic [LIMIT:1][7:0]            next_code;
  slot_t                          pick_symbol;
  logic [2:0]                     pick_length;
  pick_t [LEAVES-1:0]             pick_leaf;
  pick_t [7:0]                    pick_level1;
  pick_t [3:0]                    pick_level2;
  pick_t [1:0]                    pick_level3;
  pick_t                          pick_root;
  logic                           last_alphabet_done;

  logic [2:0]                     assign_length;
  logic                           assign_used;
  logic [6:0]                     assign_code;

  // Payload sum
  logic                           term_valid;
  count_t                         term_count;
  logic [3:0]                     term_bits;
  logic                           product_valid;
  logic [12:0]                    product;
  logic [PAYLOAD_BITS-1:0]        payload;
  logic [1:0]                     drain;

  // Tile handshake
  assign accept = tile_valid && tile_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_ready <= 1'b0;
      build_active <= 1'b0;
      build_valid <= 1'b0;
      build_coded <= 1'b0;
      drain <= '0;
    end else begin
      tile_ready <= !build_active && !build_valid && !accept;
      if (accept)
        build_active <= 1'b1;

      if (last_alphabet_done)
        drain <= 2'd3;
      else if (drain != '0)
        drain <= drain - 2'd1;

      if (build_finished) begin
        build_active <= 1'b0;
        build_valid <= 1'b1;
        build_coded <= (payload < PAYLOAD_BITS'(RAW_PAYLOAD));
      end else if (build_valid && build_ready) begin
        build_valid <= 1'b0;
      end
    end
  end

  assign build_finished = (drain == 2'd1);
  assign huff_start = accept;

  // The count is read a cycle ahead of its insert to keep the 35-way select out of the compare cycle.
  // At the end of the last alphabet the entry runs past the table, so that unused read gives 0.
  always_ff @(posedge clk) begin
    fetched_count <= '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (huff_entry == entry_t'(entry))
        fetched_count <= counts[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      counts <= tile_hist;
      build_tile <= tile;
    end
  end

  // Sorted insert of one (weight, slot) key
  always_comb begin
    insert_weight = merge_weight;
    insert_slot = merge_slot;
    insert_enable = (huff_state == HUFF_INSERT);
    if (huff_state == HUFF_LOAD) begin
      insert_weight = fetched_count;
      insert_slot = huff_symbol;
      insert_enable = (fetched_count != '0);
    end

    for (int position = 0; position < SLOTS; position++) begin
      insert_after[position] = list_valid[position]
                               && ({list_weight[position], list_slot[position]} < {insert_weight, insert_slot});
    end

    inserted_valid[0] = list_valid[0];
    inserted_weight[0] = list_weight[0];
    inserted_slot[0] = list_slot[0];
    if (!insert_after[0]) begin
      inserted_valid[0] = 1'b1;
      inserted_weight[0] = insert_weight;
      inserted_slot[0] = insert_slot;
    end

    for (int position = 1; position < SLOTS; position++) begin
      inserted_valid[position] = list_valid[position];
      inserted_weight[position] = list_weight[position];
      inserted_slot[position] = list_slot[position];
      if (!insert_after[position]) begin
        if (insert_after[position - 1]) begin
          inserted_valid[position] = 1'b1;
          inserted_weight[position] = insert_weight;
          inserted_slot[position] = insert_slot;
        end else begin
          inserted_valid[position] = list_valid[position - 1];
          inserted_weight[position] = list_weight[position - 1];
          inserted_slot[position] = list_slot[position - 1];
        end
      end
    end
  end

  // Huffman engine control
  assign handoff = (huff_state == HUFF_HANDOFF) && (post_state == POST_IDLE);
  assign huff_clear = huff_start || (handoff && huff_alphabet != alphabet_t'(ALPHABETS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      huff_state <= HUFF_IDLE;
      huff_alphabet <= '0;
      huff_symbol <= '0;
      huff_entry <= '0;
    end else begin
      case (huff_state)
        HUFF_IDLE: begin
          if (huff_start) begin
            huff_state <= HUFF_FETCH;
            huff_alphabet <= '0;
            huff_symbol <= '0;
            huff_entry <= '0;
          end
        end

        HUFF_FETCH: begin
          huff_state <= HUFF_LOAD;
          huff_entry <= huff_entry + entry_t'(1);
        end

        HUFF_LOAD: begin
          huff_symbol <= huff_symbol + slot_t'(1);
          huff_entry <= huff_entry + entry_t'(1);
          if (huff_symbol == alphabet_last(huff_alphabet))
            huff_state <= HUFF_SUM;
        end

        HUFF_SUM: begin
          if (!list_valid[1] || !list_valid[2])
            huff_state <= HUFF_HANDOFF;
          else
            huff_state <= HUFF_INSERT;
        end

        HUFF_INSERT: begin
          huff_state <= HUFF_SUM;
        end

        HUFF_HANDOFF: begin
          if (handoff) begin
            if (huff_alphabet == alphabet_t'(ALPHABETS - 1)) begin
              huff_state <= HUFF_IDLE;
            end else begin
              huff_state <= HUFF_FETCH;
              huff_alphabet <= huff_alphabet + alphabet_t'(1);
              huff_symbol <= '0;
              huff_entry <= alphabet_base(huff_alphabet + alphabet_t'(1));
            end
          end
        end

        default: huff_state <= HUFF_IDLE;
      endcase
    end
  end

  // Sorted list and symbol depths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      symbol_used <= '0;
    end else if (huff_clear) begin
      list_valid <= '0;
      symbol_used <= '0;
    end else if (huff_state == HUFF_LOAD || huff_state == HUFF_INSERT) begin
      if (insert_enable)
        list_valid <= inserted_valid;
      for (int symbol = 0; symbol < SLOTS; symbol++) begin
        if (huff_state == HUFF_LOAD && insert_enable && huff_symbol == slot_t'(symbol))
          symbol_used[symbol] <= 1'b1;
      end
    end else if (huff_state == HUFF_SUM && list_valid[1]) begin
      list_valid <= {2'b00, list_valid[SLOTS-1:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (huff_clear) begin
      for (int symbol = 0; symbol < SLOTS; symbol++) begin
        symbol_depth[symbol] <= '0;
        symbol_owner[symbol] <= slot_t'(symbol);
      end
    end else if ((huff_state == HUFF_LOAD || huff_state == HUFF_INSERT) && insert_enable) begin
      list_weight <= inserted_weight;
      list_slot <= inserted_slot;
    end else if (huff_state == HUFF_SUM && list_valid[1]) begin
      // merge the two lightest slots into the lower-numbered one
      merge_weight <= list_weight[0] + list_weight[1];
      merge_slot <= (list_slot[0] < list_slot[1]) ? list_slot[0] : list_slot[1];
      list_weight <= {count_t'(0), count_t'(0), list_weight[SLOTS-1:2]};
      list_slot <= {slot_t'(0), slot_t'(0), list_slot[SLOTS-1:2]};
      for (int symbol = 0; symbol < SLOTS; symbol++) begin
        if (symbol_used[symbol] && (symbol_owner[symbol] == list_slot[0] || symbol_owner[symbol] == list_slot[1])) begin
          symbol_depth[symbol] <= symbol_depth[symbol] + DEPTH_BITS'(1);
          symbol_owner[symbol] <= (list_slot[0] < list_slot[1]) ? list_slot[0] : list_slot[1];
        end
      end
    end
  end

  // Limit and code engine control
  always_comb begin
    for (int length = 1; length <= LIMIT; length++) begin
      tally[length] = '0;
      for (int symbol = 0; symbol < SLOTS; symbol++) begin
        tally[length] = tally[length] + TALLY_BITS'(post_used[symbol] && post_length[symbol] == 3'(length));
      end
    end

    kraft_sum = '0;
    for (int length = 1; length <= LIMIT; length++) begin
      kraft_sum = kraft_sum + (10'(length_count[length]) << (LIMIT - length));
    end
  end

  // Longest length below the limit, ties to the highest symbol
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      pick_leaf[leaf] = '0;
      if (leaf < SLOTS) begin
        pick_leaf[leaf].valid = post_used[leaf] && (post_length[leaf] != 3'(LIMIT));
        pick_leaf[leaf].length = post_length[leaf];
        pick_leaf[leaf].symbol = slot_t'(leaf);
      end
    end
    for (int node = 0; node < 8; node++)
      pick_level1[node] = pick_later(pick_leaf[2 * node], pick_leaf[2 * node + 1]);
    for (int node = 0; node < 4; node++)
      pick_level2[node] = pick_later(pick_level1[2 * node], pick_level1[2 * node + 1]);
    for (int node = 0; node < 2; node++)
      pick_level3[node] = pick_later(pick_level2[2 * node], pick_level2[2 * node + 1]);
    pick_root = pick_later(pick_level3[0], pick_level3[1]);
  end

  // Symbol and code select
  always_comb begin
    assign_used = 1'b0;
    assign_length = '0;
    for (int symbol = 0; symbol < SLOTS; symbol++) begin
      if (post_symbol == slot_t'(symbol)) begin
        assign_used = post_used[symbol];
        assign_length = post_length[symbol];
      end
    end

    assign_code = '0;
    for (int length = 1; length <= LIMIT; length++) begin
      if (assign_length == 3'(length))
        assign_code = next_code[length][6:0];
    end
  end

  assign last_alphabet_done = (post_state == POST_ASSIGN) && (post_symbol == alphabet_last(post_alphabet))
                              && (post_alphabet == alphabet_t'(ALPHABETS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_state <= POST_IDLE;
      post_alphabet <= '0;
      post_symbol <= '0;
      post_entry <= '0;
      code_length <= '0;
    end else begin
      case (post_state)
        POST_IDLE: begin
          if (handoff) begin
            post_state <= POST_COUNT;
            post_alphabet <= huff_alphabet;
            post_symbol <= '0;
            post_entry <= alphabet_base(huff_alphabet);
          end
        end

        POST_COUNT: post_state <= POST_KRAFT;

        POST_KRAFT: post_state <= POST_PICK;

        POST_PICK: begin
          if (kraft <= 10'd128 || !pick_root.valid) begin
            post_state <= POST_FIRST;
            code_length <= 3'd2;
          end else begin
            post_state <= POST_APPLY;
          end
        end

        POST_APPLY: post_state <= POST_PICK;

        POST_FIRST: begin
          code_length <= code_length + 3'd1;
          if (code_length == 3'(LIMIT))
            post_state <= POST_ASSIGN;
        end

        POST_ASSIGN: begin
          post_symbol <= post_symbol + slot_t'(1);
          post_entry <= post_entry + entry_t'(1);
          if (post_symbol == alphabet_last(post_alphabet))
            post_state <= POST_IDLE;
        end

        default: post_state <= POST_IDLE;
      endcase
    end
  end

  // Limit and code engine data
  always_ff @(posedge clk) begin
    case (post_state)
      POST_IDLE: begin
        if (handoff) begin
          post_used <= symbol_used;
          for (int symbol = 0; symbol < SLOTS; symbol++) begin
            if (!symbol_used[symbol])
              post_length[symbol] <= '0;
            else if (symbol_depth[symbol] == '0)
              post_length[symbol] <= 3'd1;
            else if (symbol_depth[symbol] > DEPTH_BITS'(LIMIT))
              post_length[symbol] <= 3'(LIMIT);
            else
              post_length[symbol] <= symbol_depth[symbol][2:0];
          end
        end
      end

      POST_COUNT: length_count <= tally;

      POST_KRAFT: kraft <= kraft_sum;

      POST_PICK: begin
        pick_symbol <= pick_root.symbol;
        pick_length <= pick_root.length;
        next_code[1] <= '0;
      end

      POST_APPLY: begin
        for (int symbol = 0; symbol < SLOTS; symbol++) begin
          if (pick_symbol == slot_t'(symbol))
            post_length[symbol] <= pick_length + 3'd1;
        end
        for (int length = 1; length <= LIMIT; length++) begin
          if (pick_length == 3'(length))
            length_count[length] <= length_count[length] - TALLY_BITS'(1);
          if (pick_length + 3'd1 == 3'(length))
            length_count[length] <= length_count[length] + TALLY_BITS'(1);
        end
        kraft <= kraft - (10'd64 >> pick_length);
      end

      POST_FIRST: begin
        for (int length = 2; length <= LIMIT; length++) begin
          if (code_length == 3'(length))
            next_code[length] <= (next_code[length - 1] + 8'(length_count[length - 1])) << 1;
        end
      end

      POST_ASSIGN: begin
        for (int length = 1; length <= LIMIT; length++) begin
          if (assign_used && assign_length == 3'(length))
            next_code[length] <= next_code[length] + 8'd1;
        end
      end

      default: ;
    endcase
  end

  // Output tables
  // Each entry is written under its own compare. A part-select at a computed offset becomes a shift from a
  // negative base in the synthesized netlist, and a simulator reads that whole select as unknown.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (post_state == POST_ASSIGN && post_entry == entry_t'(entry)) begin
        build_len[3 * entry +: 3] <= assign_used ? assign_length : 3'd0;
        build_code[7 * entry +: 7] <= assign_used ? assign_code : 7'd0;
      end
    end
  end

  // Payload: occurrences times (code length + extra bits), summed over all entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      term_valid <= (post_state == POST_ASSIGN);
      product_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (post_state == POST_ASSIGN) begin
      term_count <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (post_entry == entry_t'(entry))
          term_count <= counts[entry];
      end
      term_bits <= 4'(assign_length) + extra_bits(post_alphabet, post_symbol);
    end

    if (term_valid)
      product <= 13'(term_count) * 13'(term_bits);

    if (huff_start)
      payload <= '0;
    else if (product_valid)
      payload <= payload + PAYLOAD_BITS'(product);
  end

endmodule
