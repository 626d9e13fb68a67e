// Frame-memory port guard, reset only when both domains are in reset.
// It holds the request register and counts the response beats still owed at the port. Response beats load from the
// pins into a two-entry skid buffer that feeds the window, and fm_rsp_ready comes straight from a flop that is high
// only while the two entries can hold every beat that may still arrive. When the core goes into reset alone, a
// request already presented stays valid until accepted, and the owed beats are taken and dropped, with any beat
// still buffered, before the window gets the port back.
module scc_fm_guard
  import scc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_open,
  input  logic          scan_mode,

  // Window side
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [27:0]   req_addr,
  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [127:0]  rsp_data,

  // Frame memory port
  output logic          fm_req_valid,
  input  logic          fm_req_ready,
  output logic [27:0]   fm_req_addr,
  output logic [5:0]    fm_req_len,
  input  logic          fm_rsp_valid,
  output logic          fm_rsp_ready,
  input  logic [127:0]  fm_rsp_data
);

  logic        held;
  logic [27:0] held_addr;
  logic [9:0]  owed;
  logic        discard;
  logic        request_accepted;
  logic        request_taken;
  logic        still_owed;

  // Skid buffer
  logic [1:0][127:0] entry;
  logic [1:0]        entry_load;
  logic [1:0]        entry_clock;
  logic              pin_valid;
  logic              pin_ready;
  logic              arrived;
  logic [1:0]        stored;
  logic [1:0]        buffered;
  logic [1:0]        kept;
  logic              write_pointer;
  logic              write_entry;
  logic              read_entry;
  logic              flush;
  logic              delivered;
  logic              room;

  assign req_ready = core_open && !discard && !held;
  assign request_accepted = req_valid && req_ready;
  assign request_taken = held && fm_req_ready;

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (request_taken) begin
      held <= 1'b0;
    end else if (request_accepted) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_accepted) begin
      held_addr <= req_addr;
    end
  end

  assign fm_req_valid = held;
  assign fm_req_addr = held_addr;
  assign fm_req_len = TILE_BEATS;

  // Response handshake at the pins
  // A beat taken at the port is counted one edge later, from these flops, so that fm_rsp_valid reaches no counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= fm_rsp_valid;
      pin_ready <= fm_rsp_ready;
    end
  end

  assign arrived = pin_valid && pin_ready;

  // Owed beats and the discard after a core reset
  // A request counts from the edge at which the guard accepts it, and a beat from the edge after the port
  // takes it, so that no port input reaches the adder. owed equal to arrived means that nothing more is owed.
  assign still_owed = owed != {9'd0, arrived};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
      discard <= 1'b0;
    end else begin
      case ({request_accepted, arrived})
        2'b00: owed <= owed;
        2'b01: owed <= owed - 10'd1;
        2'b10: owed <= owed + {4'd0, TILE_BEATS};
        default: owed <= owed + {4'd0, TILE_BEATS} - 10'd1;
      endcase
      if (!core_open) begin
        discard <= 1'b1;
      end else if (discard && !still_owed) begin
        discard <= 1'b0;
      end
    end
  end

  // Skid buffer entries, loaded from the pins only with a beat taken
  assign write_entry = write_pointer ^ arrived;
  assign entry_load[0] = fm_rsp_valid && fm_rsp_ready && !write_entry;
  assign entry_load[1] = fm_rsp_valid && fm_rsp_ready && write_entry;

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    scc_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_load[e]),
      .scan_mode(scan_mode),
      .gclk     (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      entry[e] <= fm_rsp_data;
    end
  end

  // Skid buffer order and delivery to the window
  // Everything buffered is dropped while the core is closed or discarding.
  assign buffered = stored + {1'b0, arrived};
  assign flush = discard || !core_open;
  assign rsp_valid = !flush && buffered != 2'd0;
  assign rsp_data = entry[read_entry];
  assign delivered = rsp_valid && rsp_ready;
  assign kept = flush ? 2'd0 : buffered - {1'b0, delivered};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      write_pointer <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      stored <= kept;
      write_pointer <= write_entry;
      if (flush) begin
        read_entry <= write_entry;
      end else if (delivered) begin
        read_entry <= !read_entry;
      end
    end
  end

  // Response ready
  // A beat may arrive at each of the next two edges, one under the present ready and one under the next, so the
  // next ready is high only if the beats kept after this edge and those two still fit in the two entries. A
  // discard keeps nothing, so ready stays high while it lasts. core_open clears the flop directly, so the port
  // still closes right after the edge that closes the guard, and at once in test mode.
  assign room = kept + {1'b0, fm_rsp_ready} < 2'd2;

  always_ff @(posedge clk or negedge core_open) begin
    if (!core_open) begin
      fm_rsp_ready <= 1'b0;
    end else begin
      fm_rsp_ready <= room;
    end
  end

  // Valid/ready rules of the frame-memory port
  property request_held;
    @(posedge clk) disable iff (!rst_n) fm_req_valid && !fm_req_ready |=> fm_req_valid && $stable(fm_req_addr);
  endproperty
  assert property (request_held);

  // A request still held is in owed, but none of its beats may come yet
  property beat_owed;
    @(posedge clk) disable iff (!rst_n)
      fm_rsp_valid && fm_rsp_ready |-> owed > {9'd0, arrived} + (held ? {4'd0, TILE_BEATS} : 10'd0);
  endproperty
  assert property (beat_owed);

  // The skid buffer never overflows and never passes a beat to the window while it discards
  property skid_room;
    @(posedge clk) disable iff (!rst_n) fm_rsp_valid && fm_rsp_ready |-> kept < 2'd2;
  endproperty
  assert property (skid_room);

  property skid_closed_in_discard;
    @(posedge clk) disable iff (!rst_n) discard || !core_open |-> !rsp_valid;
  endproperty
  assert property (skid_closed_in_discard);

  property skid_empty_after_discard;
    @(posedge clk) disable iff (!rst_n) $fell(discard) |-> buffered == 2'd0;
  endproperty
  assert property (skid_empty_after_discard);

endmodule
