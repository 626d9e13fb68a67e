// Match window: 16 tile slots in eight 256x48 banks, the refill from frame memory and the bank schedule.
// Bank accesses follow the column of the pixel that issues: column 0 writes the finished row of the current
// tile, columns 1..2*NUM_ENGINES read the two tile rows each engine needs for the next row, and the refill
// takes every other cycle. Each slot counts the rows written for the tile it holds, and a read waits for them.
// A group of three slots holds the column of one tile: it is handed on when a tile starts or a frame starts,
// and holds the new column's rows only from the start of that column's refill.
module scc_window
  import scc_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // Frame setup
  input  logic             frame_start,
  input  logic             frame_stop,
  input  logic             frame_fetch,
  input  logic [7:0]       frame_width,
  input  logic [7:0]       frame_height,
  input  logic [27:0]      frame_base,
  input  logic             tile_start,
  input  logic             tile_parity,

  // Row being prepared
  input  logic             prep_valid,
  input  logic [3:0]       prep_row,
  input  logic [1:0]       prep_tile,
  input  logic [NUM_ENGINES-1:0]      prep_offered,
  input  logic [NUM_ENGINES-1:0]      prep_this,
  input  logic [NUM_ENGINES-1:0][5:0] prep_dx,
  input  logic [NUM_ENGINES-1:0][5:0] prep_dy,
  output logic [15:0]      column_ready,

  // Slot events and current-tile rows
  input  logic             slot_valid,
  input  logic [3:0]       slot_column,
  input  logic             row_write,
  input  logic             row_write_slot,
  input  logic [3:0]       row_write_row,
  input  logic [383:0]     row_data,

  // Tile rows to the rotator
  output logic             read_valid,
  output logic             read_second,
  output logic [2:0]       read_engine,
  output logic             read_parity,
  output logic             read_offered,
  output logic [3:0]       read_align,
  output logic [383:0]     read_data,

  // Frame memory, through the guard
  output logic             req_valid,
  input  logic             req_ready,
  output logic [27:0]      req_addr,
  input  logic             rsp_open,
  input  logic             rsp_valid,
  input  logic             rsp_arrived,
  output logic             rsp_ready_next,
  input  logic [127:0]     rsp_data
);

  localparam int READ_COLUMNS = 2 * NUM_ENGINES;
  localparam int QUEUE_DEPTH = 4;

  // Read tag carried beside the bank access
  typedef struct packed {
    logic       valid;
    logic       second;
    logic [2:0] engine;
    logic       parity;
    logic       offered;
    logic [3:0] align;
  } tag_t;

  function automatic logic [1:0] slot_group(input logic [3:0] slot);
    if (slot < 4'd3) begin
      return 2'd0;
    end else if (slot < 4'd6) begin
      return 2'd1;
    end else if (slot < 4'd9) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // Rows written per slot for the tile it holds, and per slot group whether it holds its present column
  logic [SLOTS_USED-1:0][4:0] row_count;
  logic [3:0]      group_valid;
  logic [1:0]      group_handed;

  // Engine row addresses for the prepared row
  logic [NUM_ENGINES-1:0][7:0] address_first;
  logic [NUM_ENGINES-1:0][7:0] address_second;
  logic [NUM_ENGINES-1:0]      need_second;
  logic [NUM_ENGINES-1:0][3:0] align;
  logic [NUM_ENGINES-1:0]      offered;
  logic                        prepared;
  logic                        parity;
  logic [NUM_ENGINES-1:0]      engine_ready;

  // Slot decode at issue, then the slot stage
  tag_t            tag_issue;
  logic            read_issue;
  logic            event_read;
  logic            event_row_write;
  logic            event_row_slot;
  logic [3:0]      event_row;
  logic [7:0]      event_address;

  // Bank command
  logic            bank_enable;
  logic            bank_write;
  logic [7:0]      bank_address;
  logic [383:0]    bank_wdata;
  logic [383:0]    bank_rdata;
  logic            refill_write;
  tag_t            tag_command;
  tag_t            tag_access;
  tag_t            tag_capture;

  // Fetch sequencer
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_ITEM,
    FETCH_REQUEST
  } fetch_t;

  fetch_t          fetch_state;
  logic [15:0]     tiles_started;
  logic [15:0]     item;
  logic [7:0]      item_column;
  logic [7:0]      item_band;
  logic [1:0]      band_row;
  logic [15:0]     tile_up;
  logic [15:0]     tile_down;
  logic [15:0]     request_tile;
  logic [1:0]      address_step;
  logic [17:0]     tile_triple;
  logic [16:0]     address_low;
  logic [3:0][2:0] group_pending;
  logic [3:0]      group_add;
  logic [3:0]      group_done;
  logic            item_go;
  logic            band_row_inside;
  logic            band_top;
  logic            band_bottom;
  logic            column_last;
  logic [3:0]      request_slot;
  logic            request_accept;
  logic [3:0]      req_slot;

  // Request queue of destination slots
  logic [QUEUE_DEPTH-1:0][3:0] queue_slot;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic [2:0]      queue_count;
  logic            queue_pop;

  // Gearbox, where two beats wait and the third completes the row straight into the pending register
  logic [127:0]    gather_first;
  logic [127:0]    gather_second;
  logic [1:0]      gather_load;
  logic [1:0]      gather_clock;
  logic            pending_load;
  logic            pending_clock;
  logic [1:0]      gather_beat;
  logic [1:0]      beat_position;
  logic [3:0]      gather_row;
  logic [383:0]    pending;
  logic            pending_valid;
  logic            pending_full;
  logic            pending_free;
  logic [3:0]      pending_slot;
  logic [3:0]      pending_row;
  logic            row_complete;

  // Engine row addresses, recomputed every cycle from the prepared row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared <= 1'b0;
      offered <= '0;
    end else begin
      prepared <= prep_valid;
      offered <= prep_offered;
    end
  end

  always_ff @(posedge clk) begin
    parity <= prep_row[0];
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [5:0] shift_y;
      logic [5:0] source_row;
      logic [5:0] shift_x;
      logic [1:0] band_index;
      logic [1:0] group_first;
      logic [1:0] group_second;
      logic [3:0] slot_first;
      logic [3:0] slot_second;
      shift_y = 6'd0 - prep_dy[e];
      shift_x = 6'd0 - prep_dx[e];
      source_row = {2'b00, prep_row} + shift_y;
      if (source_row[5]) begin
        band_index = 2'd0;
      end else if (source_row[4]) begin
        band_index = 2'd2;
      end else begin
        band_index = 2'd1;
      end
      if (shift_x[5]) begin
        group_first = prep_tile - 2'd1;
      end else if (shift_x[4]) begin
        group_first = prep_tile + 2'd1;
      end else begin
        group_first = prep_tile;
      end
      group_second = group_first + 2'd1;
      slot_first = {2'b00, group_first} * 4'd3 + {2'b00, band_index};
      slot_second = {2'b00, group_second} * 4'd3 + {2'b00, band_index};
      if (prep_this[e]) begin
        address_first[e] <= {4'(SLOT_THIS_BASE) + {3'b000, !prep_tile[0]}, prep_row};
        address_second[e] <= {4'(SLOT_THIS_BASE) + {3'b000, !prep_tile[0]}, prep_row};
        need_second[e] <= 1'b0;
        align[e] <= 4'd0;
      end else begin
        address_first[e] <= {slot_first, source_row[3:0]};
        address_second[e] <= {slot_second, source_row[3:0]};
        need_second[e] <= (shift_x[3:0] != 4'd0);
        align[e] <= shift_x[3:0];
      end
    end
  end

  // A row of a slot is readable once it is written for the tile the slot holds. A refill slot's count is that of
  // its column only while its group is valid.
  function automatic logic row_readable(input logic [7:0] address, input logic [3:0] valid,
                                        input logic [SLOTS_USED-1:0][4:0] count);
    logic current;
    current = (address[7:4] >= 4'(SLOT_THIS_BASE)) || valid[slot_group(address[7:4])];
    return current && (count[address[7:4]] > {1'b0, address[3:0]});
  endfunction

  // An engine is ready once both its rows are readable
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic first_in;
      logic second_in;
      first_in = row_readable(address_first[e], group_valid, row_count);
      second_in = row_readable(address_second[e], group_valid, row_count);
      engine_ready[e] = !prepared || !offered[e] || (first_in && (!need_second[e] || second_in));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_ready <= '1;
    end else begin
      column_ready <= '1;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        column_ready[2 * e + 1] <= engine_ready[e];
        column_ready[2 * e + 2] <= engine_ready[e];
      end
    end
  end

  // The read of a slot is decided in the issue cycle, so the slot stage runs from registers.
  // The engine fields read here change only at column 11, after the last read of the row.
  always_comb begin
    logic [2:0] engine;
    logic       second;
    logic       read_slot;
    logic       engine_offered;
    logic       engine_second;
    logic [3:0] engine_align;
    read_slot = slot_valid && (slot_column != 4'd0) && ({1'b0, slot_column} <= 5'(READ_COLUMNS));
    engine = 3'((slot_column - 4'd1) >> 1);
    second = !slot_column[0];
    engine_offered = 1'b0;
    engine_second = 1'b0;
    engine_align = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (engine == 3'(e)) begin
        engine_offered = offered[e];
        engine_second = need_second[e];
        engine_align = align[e];
      end
    end
    tag_issue = '0;
    tag_issue.valid = read_slot && prepared;
    tag_issue.second = second;
    tag_issue.engine = engine;
    tag_issue.parity = parity;
    tag_issue.offered = engine_offered;
    tag_issue.align = engine_align;
    read_issue = read_slot && prepared && engine_offered && (!second || engine_second);
  end

  // Slot stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_command <= '0;
      event_read <= 1'b0;
      event_row_write <= 1'b0;
    end else begin
      tag_command <= tag_issue;
      event_read <= read_issue;
      event_row_write <= slot_valid && row_write;
    end
  end

  always_ff @(posedge clk) begin
    event_row_slot <= row_write_slot;
    event_row <= row_write_row;
  end

  // Read address of the slot stage
  always_comb begin
    event_address = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (tag_command.engine == 3'(e)) begin
        event_address = tag_command.second ? address_second[e] : address_first[e];
      end
    end
  end

  // Bank command
  always_comb begin
    refill_write = pending_full && !event_read && !event_row_write;
    bank_enable = event_read || event_row_write || refill_write;
    bank_write = !event_read;
    if (event_read) begin
      bank_address = event_address;
    end else if (event_row_write) begin
      bank_address = {4'(SLOT_THIS_BASE) + {3'b000, event_row_slot}, event_row};
    end else begin
      bank_address = {pending_slot, pending_row};
    end
    bank_wdata = event_row_write ? row_data : pending;
  end

  // Bank b holds pixels 2b and 2b+1 of every tile row
  for (genvar b = 0; b < 8; b++) begin : bank
    scc_sram_1p256x48 u_sram (
      .clk  (clk),
      .ce   (bank_enable),
      .we   (bank_write),
      .addr (bank_address),
      .wdata(bank_wdata[48 * b +: 48]),
      .rdata(bank_rdata[48 * b +: 48])
    );
  end

  // Read tags follow the access to the capture flops, then one more register carries the rows to the rotator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_access <= '0;
      tag_capture <= '0;
      read_valid <= 1'b0;
    end else begin
      tag_access <= tag_command;
      tag_capture <= tag_access;
      read_valid <= tag_capture.valid;
    end
  end

  always_ff @(posedge clk) begin
    read_second <= tag_capture.second;
    read_engine <= tag_capture.engine;
    read_parity <= tag_capture.parity;
    read_offered <= tag_capture.offered;
    read_align <= tag_capture.align;
  end

  // The rows go to the rotator only with read_valid, so they load only with a read tag
  always_ff @(posedge clk) begin
    if (tag_capture.valid) begin
      read_data <= bank_rdata;
    end
  end

  // Row counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
    end else begin
      if (item_go) begin
        for (int j = 0; j < 3; j++) begin
          row_count[item[1:0] * 3 + j] <= '0;
        end
      end
      if (tile_start) begin
        row_count[SLOT_THIS_BASE + int'(tile_parity)] <= '0;
      end
      if (event_row_write) begin
        row_count[SLOT_THIS_BASE + int'(event_row_slot)] <= {1'b0, event_row} + 5'd1;
      end
      if (refill_write) begin
        row_count[pending_slot] <= {1'b0, pending_row} + 5'd1;
      end
    end
  end

  // Slot groups. Every group is handed on at a frame start, and the group of column k - 2 to column k + 2 when
  // tile k starts, since tile k - 1, the last to read column k - 2, has ended. A group turns valid at its column's
  // item_go, which clears its counts, unless the group has been handed on beyond that column by then: an item that
  // goes late, after tile k + 2 has started, fills its slots but leaves them invalid, and a hand-on at the same edge
  // wins.
  assign group_handed = tiles_started[1:0] + 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else if (frame_start) begin
      group_valid <= '0;
    end else begin
      if (item_go && tiles_started <= item + 16'd2) begin
        group_valid[item[1:0]] <= 1'b1;
      end
      if (tile_start) begin
        group_valid[group_handed] <= 1'b0;
      end
    end
  end

  // Item k waits until tile k-2 has started and its slot group has no request left
  always_comb begin
    item_go = (fetch_state == FETCH_ITEM) && (item_band < frame_height) && (item <= tiles_started + 16'd1)
              && (group_pending[item[1:0]] == 3'd0);
    case (band_row)
      2'd0: band_row_inside = !band_top;
      2'd1: band_row_inside = 1'b1;
      default: band_row_inside = !band_bottom;
    endcase
    request_slot = 4'({2'b00, item[1:0]} * 4'd3 + {2'b00, band_row});
    request_accept = req_valid && req_ready;
  end

  // Fetch sequencer. A request address is base + 48 * tile, built over three cycles so that no adder is longer
  // than 18 bits. The steps are 3 * tile, the low 16 bits of the sum above bit 4, and the high 8 bits with the carry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      tiles_started <= '0;
      item <= '0;
      item_column <= '0;
      item_band <= '0;
      band_row <= '0;
      tile_up <= '0;
      tile_down <= '0;
      address_step <= '0;
      req_valid <= 1'b0;
      req_addr <= '0;
      req_slot <= '0;
    end else begin
      if (tile_start) begin
        tiles_started <= tiles_started + 16'd1;
      end
      if (request_accept) begin
        req_valid <= 1'b0;
      end
      case (fetch_state)
        FETCH_IDLE: begin
        end
        FETCH_ITEM: begin
          if (item_band >= frame_height) begin
            fetch_state <= FETCH_IDLE;
          end else if (item_go) begin
            fetch_state <= FETCH_REQUEST;
            band_row <= 2'd0;
          end
        end
        FETCH_REQUEST: begin
          if (!band_row_inside) begin
            band_row <= band_row + 2'd1;
          end else if (!req_valid && address_step == 2'd0 && queue_count < 3'(QUEUE_DEPTH)) begin
            address_step <= 2'd1;
          end else if (request_accept) begin
            band_row <= band_row + 2'd1;
          end
          if (address_step == 2'd3) begin
            address_step <= 2'd0;
            req_valid <= 1'b1;
            req_slot <= request_slot;
            req_addr <= {frame_base[27:20] + {6'd0, tile_triple[17:16]} + {7'd0, address_low[16]},
                         address_low[15:0], frame_base[3:0]};
          end else if (address_step != 2'd0) begin
            address_step <= address_step + 2'd1;
          end
          if (band_row == 2'd2 && (!band_row_inside || request_accept)) begin
            fetch_state <= FETCH_ITEM;
            item <= item + 16'd1;
            tile_up <= tile_up + 16'd1;
            tile_down <= tile_down + 16'd1;
            if (column_last) begin
              item_column <= '0;
              item_band <= item_band + 8'd1;
            end else begin
              item_column <= item_column + 8'd1;
            end
          end
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
      // The next frame's request stops the fetch of this frame's columns before its values change. A request that
      // the guard does not take at this edge is withdrawn, so every request still owed for the frame is counted in
      // group_pending before the next frame starts, and the next frame's sequencer starts with no request offered.
      // The guard keeps one that it has taken until the port takes it.
      if (frame_stop) begin
        fetch_state <= FETCH_IDLE;
        address_step <= '0;
        req_valid <= 1'b0;
      end
      if (frame_start) begin
        fetch_state <= frame_fetch ? FETCH_ITEM : FETCH_IDLE;
        tiles_started <= '0;
        item <= '0;
        item_column <= '0;
        item_band <= '0;
        tile_up <= 16'd0 - {8'd0, frame_width};
        tile_down <= {8'd0, frame_width};
        address_step <= '0;
      end
    end
  end

  // Band edges, one cycle behind the item, which the item state gives time for
  always_ff @(posedge clk) begin
    band_top <= (item_band == 8'd0);
    band_bottom <= (item_band == frame_height - 8'd1);
    column_last <= (item_column == frame_width - 8'd1);
  end

  always_ff @(posedge clk) begin
    case (band_row)
      2'd0: request_tile <= tile_up;
      2'd1: request_tile <= item;
      default: request_tile <= tile_down;
    endcase
    tile_triple <= {2'b00, request_tile} + {1'b0, request_tile, 1'b0};
    address_low <= {1'b0, frame_base[19:4]} + {1'b0, tile_triple[15:0]};
  end

  // Request queue and the per-group count of requests not yet written
  assign queue_pop = row_complete && (gather_row == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      group_pending <= '0;
    end else begin
      if (request_accept) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      case ({request_accept, queue_pop})
        2'b01: queue_count <= queue_count - 3'd1;
        2'b10: queue_count <= queue_count + 3'd1;
        default: queue_count <= queue_count;
      endcase
      for (int g = 0; g < 4; g++) begin
        group_pending[g] <= group_pending[g] + {2'b00, group_add[g]} - {2'b00, group_done[g]};
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_add[g] = request_accept && (slot_group(req_slot) == 2'(g));
      group_done[g] = refill_write && (pending_row == 4'd15) && (slot_group(pending_slot) == 2'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      queue_slot[queue_tail] <= req_slot;
    end
  end

  // Gearbox
  // A beat loads into its register at the edge that takes it at the port and is counted one edge later, when it
  // arrives from the guard's pin flops. beat_position is where a beat taken at the next edge goes, and pending
  // is full from the edge that loads the third beat of a row.
  assign row_complete = rsp_arrived && (gather_beat == 2'd2);
  assign pending_full = pending_valid || row_complete;
  assign pending_free = !pending_full || refill_write;

  always_comb begin
    beat_position = gather_beat;
    if (rsp_arrived) begin
      beat_position = (gather_beat == 2'd2) ? 2'd0 : gather_beat + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_beat <= '0;
      gather_row <= '0;
      pending_valid <= 1'b0;
    end else begin
      gather_beat <= beat_position;
      pending_valid <= pending_full && !refill_write;
      if (row_complete) begin
        gather_row <= gather_row + 4'd1;
      end
    end
  end

  // Ready for the next cycle, which the guard registers
  // A beat taken at the edge after next needs room only as the third of a row. It can be that beat if the
  // position is already 2, or 1 with a beat still able to come at the next edge. pending then has to be empty
  // or written at the next edge, since the bank schedule of the cycle after is not known yet.
  assign rsp_ready_next = pending_free || (beat_position == 2'd0) || (beat_position == 2'd1 && !rsp_open);

  // Data registers load only with a beat taken
  assign gather_load[0] = rsp_valid && (beat_position == 2'd0);
  assign gather_load[1] = rsp_valid && (beat_position == 2'd1);
  assign pending_load = rsp_valid && (beat_position == 2'd2);

  scc_clock_gate u_gate_gather_first (
    .clk      (clk),
    .enable   (gather_load[0]),
    .scan_mode(scan_mode),
    .gclk     (gather_clock[0])
  );

  scc_clock_gate u_gate_gather_second (
    .clk      (clk),
    .enable   (gather_load[1]),
    .scan_mode(scan_mode),
    .gclk     (gather_clock[1])
  );

  scc_clock_gate u_gate_pending (
    .clk      (clk),
    .enable   (pending_load),
    .scan_mode(scan_mode),
    .gclk     (pending_clock)
  );

  always_ff @(posedge gather_clock[0]) begin
    gather_first <= rsp_data;
  end

  always_ff @(posedge gather_clock[1]) begin
    gather_second <= rsp_data;
  end

  always_ff @(posedge pending_clock) begin
    pending <= {rsp_data, gather_second, gather_first};
    pending_slot <= queue_slot[queue_head];
    pending_row <= gather_row;
  end

  // An engine reads only rows written for the tile its slot holds, and every slot fills in row order
  property read_of_written_row;
    @(posedge clk) disable iff (!rst_n) event_read |-> row_readable(event_address, group_valid, row_count);
  endproperty
  assert property (read_of_written_row);

  property refill_in_row_order;
    @(posedge clk) disable iff (!rst_n) refill_write |-> row_count[pending_slot] == {1'b0, pending_row};
  endproperty
  assert property (refill_in_row_order);

  // A bank writes only the next row of a slot, for a complete refill row or the current tile's row write
  property bank_write_scheduled;
    @(posedge clk) disable iff (!rst_n)
      bank_enable && bank_write |-> (event_row_write || pending_full)
                                    && row_count[bank_address[7:4]] == {1'b0, bank_address[3:0]};
  endproperty
  assert property (bank_write_scheduled);

  // A frame's fetch starts with no request of the frame before still offered to the guard
  property no_request_at_frame_start;
    @(posedge clk) disable iff (!rst_n) frame_start |-> !req_valid;
  endproperty
  assert property (no_request_at_frame_start);

  // A beat taken for the window always has a register, since pending is reloaded only once written
  property beat_has_room;
    @(posedge clk) disable iff (!rst_n) rsp_valid |-> beat_position != 2'd2 || pending_free;
  endproperty
  assert property (beat_has_room);

  property row_write_in_order;
    @(posedge clk) disable iff (!rst_n)
      event_row_write |-> row_count[SLOT_THIS_BASE + int'(event_row_slot)] == {1'b0, event_row};
  endproperty
  assert property (row_write_in_order);

endmodule
