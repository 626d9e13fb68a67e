// The emitter turns the tokens of each tile into its packet and sends the packets as 64-bit stream words.
// Tokens are read one per cycle with no gap between tiles, looked up in the tile's code tables and joined
// into one field of up to 52 bits, which the packer places into 64-bit words. Because every packet starts on
// a word boundary, the whole header words of a tile are fixed slices of its header. The packer therefore
// only queues a marker for them and starts the tile with the header bits that do not fill a word, and the
// output stage expands the marker, so header words never cost a token cycle.
module scc_emitter
  import scc_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         build_valid,
  output logic         build_ready,
  // The palette flag of the descriptor is used from revision B on.
  /* verilator lint_off UNUSEDSIGNAL */
  input  tile_t        build_tile,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         build_coded,
  input  logic [104:0] build_len,
  input  logic [244:0] build_code,

  output logic         rd_en,
  output logic [1:0]   rd_buffer,
  output logic [7:0]   rd_addr,
  // Token bits 12:0 are reserved for revision B.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         buffer_release,
  output logic [1:0]   release_buffer,

  output logic         cs_valid,
  input  logic         cs_ready,
  output logic [63:0]  cs_data,
  output logic         cs_first,
  output logic         cs_last,

  output logic         frame_done
);

  localparam int ENTRIES = 35;
  localparam int TOKEN_SLOTS = 4;
  localparam int WORD_SLOTS = 8;
  localparam int FIELD_BITS = 52;
  localparam int HEADER_BITS = 18 + 14 * NUM_ENGINES + 3 * ENTRIES;
  localparam int HEADER_WORDS = HEADER_BITS / 64;
  localparam int HEADER_REST = HEADER_BITS % 64;
  localparam int RAW_REST = 18;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       tile_bit;
    logic [2:0] kind;
    logic [7:0] index;
    logic [2:0][7:0] residual;
  } token_t;

  typedef struct packed {
    logic        marker;
    logic        last;
    logic        frame_end;
    logic [63:0] data;
  } word_t;

  // Code tables of the tile being looked up
  logic [7:0]                table_tx;
  logic [7:0]                table_ty;
  logic                      table_first;
  logic                      table_last;
  logic [7:0]                table_width;
  logic [7:0]                table_height;
  logic                      table_prev_valid;
  logic [15:0]               table_frame_number;
  logic [4:0]                table_offered;
  logic [4:0]                table_this_frame;
  logic [4:0][5:0]           table_dx;
  logic [4:0][5:0]           table_dy;
  logic                      table_coded;
  logic [ENTRIES-1:0][2:0]   table_len;
  logic [ENTRIES-1:0][6:0]   table_code;
  logic                      table_bit;
  logic [8:0]                table_remaining;
  logic                      header_pending;

  // Token reads
  logic                      read_active;
  logic [7:0]                read_addr;
  logic [1:0]                read_buffer;
  logic                      read_bit;
  logic                      peeked;
  logic [2:0]                reserved;
  logic                      read_issue;
  logic                      read_end;
  logic                      start_tile;
  logic [2:0]                meta_valid;
  logic [2:0]                meta_first;
  logic [2:0]                meta_last;
  logic [2:0]                meta_bit;

  // Token queue
  token_t [TOKEN_SLOTS-1:0]  token_queue;
  logic [1:0]                token_write;
  logic [1:0]                token_read;
  logic [2:0]                token_count;
  token_t                    incoming;
  logic                      incoming_valid;
  token_t                    source;
  logic                      source_valid;
  logic                      head_valid;
  logic [2:0][7:0]           head_residual;
  logic                      token_push;
  logic                      token_pop;

  // Field pipeline
  logic                      move;
  logic                      a_free;
  logic                      a_take;
  logic                      a_to_b;
  logic                      lookup_ok;

  logic                      a_valid;
  logic                      a_first;
  logic                      a_last;
  logic                      a_bit;
  logic [2:0]                a_kind;
  logic [7:0]                a_index;
  logic [2:0][7:0]           a_residual;
  logic [2:0][3:0]           a_class;
  logic [2:0][7:0]           a_extra;
  logic [2:0][3:0]           source_class;
  logic [2:0][7:0]           source_extra;

  logic [2:0][6:0]           class_code;
  logic [2:0][2:0]           class_len;
  logic [14:0]               head;
  logic [3:0]                head_len;
  logic [2:0][14:0]          piece;
  logic [2:0][3:0]           piece_len;

  logic                      b_valid;
  logic                      b_first;
  logic                      b_last;
  logic                      b_frame_end;
  logic [14:0]               b_head;
  logic [3:0]                b_head_len;
  logic [2:0][14:0]          b_piece;
  logic [2:0][3:0]           b_piece_len;

  logic                      c_valid;
  logic                      c_first;
  logic                      c_last;
  logic                      c_frame_end;
  logic [29:0]               c_left;
  logic [4:0]                c_left_len;
  logic [29:0]               c_right;
  logic [4:0]                c_right_len;

  logic                      d_valid;
  logic                      d_first;
  logic                      d_last;
  logic                      d_frame_end;
  logic [FIELD_BITS-1:0]     d_field;
  logic [5:0]                d_len;

  // Packer
  logic [5:0]                fill;
  logic [5:0]                fill_start;
  logic [6:0]                total;
  logic                      e_valid;
  logic                      e_first;
  logic                      e_last;
  logic                      e_frame_end;
  logic [FIELD_BITS-1:0]     e_field;
  logic [6:0]                e_shift;
  logic [6:0]                e_total;
  logic [63:0]               accumulator;
  logic [63:0]               rest_word;
  logic [63:0]               start_word;
  logic [127:0]              window;
  logic                      marker_needed;
  logic                      push0;
  logic                      push1;
  word_t                     push0_word;
  word_t                     push1_word;

  // Word queue and stream port
  word_t [WORD_SLOTS-1:0]    word_queue;
  logic [2:0]                word_write;
  logic [2:0]                word_read;
  logic [3:0]                word_count;
  word_t                     word_head;
  logic                      word_pop;
  logic                      load_output;
  logic [1:0]                header_index;
  logic [1:0]                header_count;
  logic [63:0]               header_word;
  logic                      header_frame_word;
  logic                      cs_frame_end;

  // Header of the tile in the tables
  logic [HEADER_BITS-1:0]    coded_header;
  logic [63:0]               frame_word;

  always_comb begin
    coded_header = '0;
    coded_header[HEADER_BITS-1 -: 18] = {2'b01, table_tx, table_ty};
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (table_offered[engine]) begin
        if (table_this_frame[engine])
          coded_header[HEADER_BITS-19-14*engine -: 14] = {2'b11, 6'd16, 6'd0};
        else
          coded_header[HEADER_BITS-19-14*engine -: 14] = {2'b10, table_dx[engine], table_dy[engine]};
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++)
      coded_header[3*(ENTRIES-1-entry) +: 3] = table_len[entry];
  end

  // Palette flag (bit 9) stays 0 in revision A.
  assign frame_word = {16'h5CC5, table_width, table_height, table_frame_number,
                       3'b000, 3'(NUM_ENGINES), 1'b0, table_prev_valid, 8'h00};

  assign rest_word = table_coded ? {coded_header[HEADER_REST-1:0], (64 - HEADER_REST)'(0)}
                                 : {2'b00, table_tx, table_ty, (64 - RAW_REST)'(0)};

  // Table swap
  // The next tile's tables replace the current ones in the cycle that looks up the current tile's last token,
  // and only once the current tile's header words have left, because the output stage reads them from here.
  assign build_ready = peeked && !header_pending
                       && (table_remaining == 9'd0 || (table_remaining == 9'd1 && a_to_b));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_bit <= 1'b0;
      table_remaining <= '0;
      header_pending <= 1'b0;
    end else begin
      if (build_ready) begin
        table_bit <= !table_bit;
        table_remaining <= 9'd256;
        header_pending <= build_tile.first || build_coded;
      end else begin
        if (a_to_b)
          table_remaining <= table_remaining - 9'd1;
        if (word_pop && word_head.marker)
          header_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_ready) begin
      table_tx <= build_tile.tx;
      table_ty <= build_tile.ty;
      table_first <= build_tile.first;
      table_last <= build_tile.last;
      table_width <= build_tile.width;
      table_height <= build_tile.height;
      table_prev_valid <= build_tile.prev_valid;
      table_frame_number <= build_tile.frame_number;
      table_offered <= build_tile.offered;
      table_this_frame <= build_tile.this_frame;
      table_dx <= build_tile.dx;
      table_dy <= build_tile.dy;
      table_coded <= build_coded;
      table_len <= build_len;
      table_code <= build_code;
    end
  end

  // Token reads
  // A tile is read as soon as the builder offers it, before its tables are taken, so that its first read
  // follows the previous tile's last read directly.
  assign read_issue = read_active && (reserved < 3'(TOKEN_SLOTS));
  assign read_end = read_issue && (read_addr == 8'd255);
  assign start_tile = build_valid && !peeked && (!read_active || read_end);

  assign rd_en = read_issue;
  assign rd_buffer = read_buffer;
  assign rd_addr = read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_addr <= '0;
      read_buffer <= '0;
      read_bit <= 1'b0;
      peeked <= 1'b0;
      reserved <= '0;
      buffer_release <= 1'b0;
      release_buffer <= '0;
      meta_valid <= '0;
    end else begin
      if (start_tile) begin
        read_active <= 1'b1;
        read_addr <= '0;
        read_buffer <= build_tile.buffer;
        read_bit <= !read_bit;
      end else if (read_end) begin
        read_active <= 1'b0;
      end else if (read_issue) begin
        read_addr <= read_addr + 8'd1;
      end

      if (start_tile)
        peeked <= 1'b1;
      else if (build_ready)
        peeked <= 1'b0;

      reserved <= reserved + 3'(read_issue) - 3'(a_take);

      buffer_release <= read_end;
      if (read_end)
        release_buffer <= read_buffer;

      meta_valid <= {meta_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    meta_first <= {meta_first[1:0], read_addr == 8'd0};
    meta_last <= {meta_last[1:0], read_addr == 8'd255};
    meta_bit <= {meta_bit[1:0], read_bit};
  end

  // Token queue
  // Reads are issued against free queue slots, so every token in flight has a place when stage A stalls.
  assign incoming_valid = meta_valid[2];
  assign incoming = '{first: meta_first[2], last: meta_last[2], tile_bit: meta_bit[2], kind: rd_data[47:45],
                      index: rd_data[44:37], residual: rd_data[36:13]};

  assign source_valid = (token_count != '0) || incoming_valid;
  assign token_pop = a_take && (token_count != '0);
  assign token_push = incoming_valid && !(a_take && token_count == '0);

  // A queued token's residual is taken from the head registers, which hold the bytes of the read slot.
  always_comb begin
    source = (token_count != '0) ? token_queue[token_read] : incoming;
    source.residual = head_valid ? head_residual : incoming.residual;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_write <= '0;
      token_read <= '0;
      token_count <= '0;
    end else begin
      if (token_push)
        token_write <= token_write + 2'd1;
      if (token_pop)
        token_read <= token_read + 2'd1;
      token_count <= token_count + 3'(token_push) - 3'(token_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (token_push)
      token_queue[token_write] <= incoming;
  end

  // Head of the queue
  // The residual at the read position, and whether the queue holds one, are selected a cycle early, so that
  // the class and extra bits of a token start from registers and not from the queue's pointers. Both follow
  // the queue's own push and pop: head_valid is token_count != 0, and head_residual loads whenever the head
  // changes, with a push that lands at the head or a pop that leaves an older token there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= (token_count + 3'(token_push) - 3'(token_pop)) != '0;
  end

  always_ff @(posedge clk) begin
    if (token_push && token_count == 3'(token_pop))
      head_residual <= incoming.residual;
    else if (token_pop && token_count != 3'd1)
      head_residual <= token_queue[token_read + 2'd1].residual;
  end

  // Head registers against the queue
  property head_valid_matches_count;
    @(posedge clk) disable iff (!rst_n) head_valid == (token_count != '0);
  endproperty
  assert property (head_valid_matches_count);

  property head_residual_at_read_slot;
    @(posedge clk) disable iff (!rst_n) head_valid |-> head_residual == token_queue[token_read].residual;
  endproperty
  assert property (head_residual_at_read_slot);

  // Residual class and extra bits
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [7:0] value;
      logic [7:0] magnitude;
      logic [7:0] mask;
      value = source.residual[2 - channel];
      magnitude = value[7] ? (~value + 8'd1) : value;
      source_class[channel] = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (magnitude[bit_index])
          source_class[channel] = 4'(bit_index + 1);
      end
      mask = 8'((9'd1 << source_class[channel]) - 9'd1);
      source_extra[channel] = (value[7] ? (value - 8'd1) : value) & mask;
    end
  end

  // Stage A: decoded token
  assign move = (word_count <= 4'(WORD_SLOTS - 2));
  assign lookup_ok = (a_bit == table_bit);
  assign a_to_b = move && a_valid && lookup_ok;
  assign a_free = !a_valid || a_to_b;
  assign a_take = a_free && source_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else if (a_free)
      a_valid <= source_valid;
  end

  always_ff @(posedge clk) begin
    if (a_take) begin
      a_first <= source.first;
      a_last <= source.last;
      a_bit <= source.tile_bit;
      a_kind <= source.kind;
      a_index <= source.index;
      for (int channel = 0; channel < 3; channel++)
        a_residual[channel] <= source.residual[2 - channel];
      a_class <= source_class;
      a_extra <= source_extra;
    end
  end

  // Code lookup
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      class_code[channel] = '0;
      class_len[channel] = '0;
      for (int symbol = 0; symbol < 9; symbol++) begin
        if (a_class[channel] == 4'(symbol)) begin
          class_code[channel] = table_code[8 + 9 * channel + symbol];
          class_len[channel] = table_len[8 + 9 * channel + symbol];
        end
      end
    end
  end

  always_comb begin
    head = '0;
    head_len = '0;
    piece = '0;
    piece_len = '0;
    if (table_coded) begin
      head = 15'(table_code[a_kind]);
      head_len = 4'(table_len[a_kind]);
      if (a_kind == 3'd1) begin
        head = {table_code[a_kind], a_index};
        head_len = 4'(table_len[a_kind]) + 4'd8;
      end
      if (a_kind == 3'd0) begin
        for (int channel = 0; channel < 3; channel++) begin
          piece[channel] = (15'(class_code[channel]) << a_class[channel]) | 15'(a_extra[channel]);
          piece_len[channel] = 4'(class_len[channel]) + a_class[channel];
        end
      end
    end else begin
      for (int channel = 0; channel < 3; channel++) begin
        piece[channel] = 15'(a_residual[channel]);
        piece_len[channel] = 4'd8;
      end
    end
  end

  // Stages B to D: join the pieces into one field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      fill <= '0;
    end else if (move) begin
      b_valid <= a_valid && lookup_ok;
      c_valid <= b_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
      if (d_valid)
        fill <= d_last ? 6'd0 : total[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      b_first <= a_first;
      b_last <= a_last;
      b_frame_end <= a_last && table_last;
      b_head <= head;
      b_head_len <= head_len;
      b_piece <= piece;
      b_piece_len <= piece_len;

      c_first <= b_first;
      c_last <= b_last;
      c_frame_end <= b_frame_end;
      c_left <= (30'(b_head) << b_piece_len[0]) | 30'(b_piece[0]);
      c_left_len <= 5'(b_head_len) + 5'(b_piece_len[0]);
      c_right <= (30'(b_piece[1]) << b_piece_len[2]) | 30'(b_piece[2]);
      c_right_len <= 5'(b_piece_len[1]) + 5'(b_piece_len[2]);

      d_first <= c_first;
      d_last <= c_last;
      d_frame_end <= c_frame_end;
      d_field <= (FIELD_BITS'(c_left) << c_right_len) | FIELD_BITS'(c_right);
      d_len <= 6'(c_left_len) + 6'(c_right_len);

      e_first <= d_first;
      e_last <= d_last;
      e_frame_end <= d_frame_end;
      e_field <= d_field;
      e_shift <= 7'(8'd128 - 8'(total));
      e_total <= total;
    end
  end

  // Packer, first stage: bit position of the field
  assign fill_start = d_first ? (table_coded ? 6'(HEADER_REST) : 6'(RAW_REST)) : fill;
  assign total = 7'(fill_start) + 7'(d_len);

  // Packer, second stage: place the field and cut words
  assign start_word = e_first ? rest_word : accumulator;
  assign window = {start_word, 64'd0} | (128'(e_field) << e_shift);
  assign marker_needed = e_first && (table_first || table_coded);

  always_comb begin
    push0 = 1'b0;
    push1 = 1'b0;
    push0_word = '{marker: 1'b0, last: 1'b0, frame_end: 1'b0, data: window[127:64]};
    push1_word = '{marker: 1'b0, last: 1'b0, frame_end: 1'b0, data: window[63:0]};
    if (e_valid && move) begin
      if (marker_needed) begin
        push0 = 1'b1;
        push0_word.marker = 1'b1;
        push1 = e_total[6];
        push1_word.data = window[127:64];
      end else if (e_last) begin
        push0 = 1'b1;
        push1 = (e_total > 7'd64);
        push0_word.last = !push1;
        push0_word.frame_end = !push1 && e_frame_end;
        push1_word.last = 1'b1;
        push1_word.frame_end = e_frame_end;
      end else begin
        push0 = e_total[6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid && move) begin
      if (e_last)
        accumulator <= '0;
      else if (e_total[6])
        accumulator <= window[63:0];
      else
        accumulator <= window[127:64];
    end
  end

  // Word queue
  assign word_head = word_queue[word_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
    end else begin
      word_write <= word_write + 3'(push0) + 3'(push1);
      if (word_pop)
        word_read <= word_read + 3'd1;
      word_count <= word_count + 4'(push0) + 4'(push1) - 4'(word_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push0)
      word_queue[word_write] <= push0_word;
    if (push1)
      word_queue[word_write + 3'd1] <= push1_word;
  end

  // Stream port
  assign load_output = !cs_valid || cs_ready;
  assign header_count = 2'(table_first) + (table_coded ? 2'(HEADER_WORDS) : 2'd0);
  assign header_frame_word = table_first && (header_index == 2'd0);
  assign word_pop = load_output && (word_count != '0)
                    && (!word_head.marker || header_index == header_count - 2'd1);

  always_comb begin
    int part;
    part = int'(header_index) - int'(table_first);
    header_word = frame_word;
    for (int word = 0; word < HEADER_WORDS; word++) begin
      if (!header_frame_word && part == word)
        header_word = coded_header[HEADER_BITS-1-64*word -: 64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_valid <= 1'b0;
      cs_first <= 1'b0;
      cs_last <= 1'b0;
      cs_frame_end <= 1'b0;
      header_index <= '0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= cs_valid && cs_ready && cs_frame_end;
      if (load_output) begin
        cs_valid <= (word_count != '0);
        cs_first <= 1'b0;
        cs_last <= 1'b0;
        cs_frame_end <= 1'b0;
        if (word_count != '0) begin
          if (word_head.marker) begin
            cs_first <= header_frame_word;
            cs_last <= header_frame_word;
            header_index <= word_pop ? 2'd0 : header_index + 2'd1;
          end else begin
            cs_last <= word_head.last;
            cs_frame_end <= word_head.frame_end;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_output && word_count != '0)
      cs_data <= word_head.marker ? header_word : word_head.data;
  end

endmodule
