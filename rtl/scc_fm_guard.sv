// Frame-memory port guard, reset only when both domains are in reset.
// It holds the request register, counts the response beats still owed at the port and drives fm_rsp_ready from a
// flop that the window sets one cycle ahead. A beat taken at the port loads straight into the window's gather
// registers and is counted one edge later from the pin flops. When the core goes into reset alone, a request
// already presented stays valid until accepted, and the owed beats are taken and dropped before the window gets
// the port back.
module scc_fm_guard
  import scc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_open,

  // Window side
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [27:0]  req_addr,
  output logic         rsp_open,
  output logic         rsp_valid,
  output logic         rsp_arrived,
  input  logic         rsp_ready_next,

  // Frame memory port
  output logic         fm_req_valid,
  input  logic         fm_req_ready,
  output logic [27:0]  fm_req_addr,
  output logic [5:0]   fm_req_len,
  input  logic         fm_rsp_valid,
  output logic         fm_rsp_ready
);

  logic        held;
  logic [27:0] held_addr;
  logic [9:0]  owed;
  logic        discard;
  logic        request_accepted;
  logic        request_taken;
  logic        still_owed;
  logic        pin_valid;
  logic        pin_ready;
  logic        arrived;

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

  // Beats to the window
  // fm_rsp_valid only enables the loads of the window's gather registers. The window counts the beat one edge
  // later, and a discard never starts or ends between the two edges, so each beat goes the same way at both.
  assign rsp_open = fm_rsp_ready && !discard;
  assign rsp_valid = fm_rsp_valid && rsp_open;
  assign rsp_arrived = arrived && !discard;

  // Response ready
  // The window sets the ready for the next cycle. It is reset with the core and gets no beat in a discard, so the
  // ready stays high while the discard lasts. core_open clears the flop directly, so the port still closes right
  // after the edge that closes the guard, and at once in test mode.
  always_ff @(posedge clk or negedge core_open) begin
    if (!core_open) begin
      fm_rsp_ready <= 1'b0;
    end else begin
      fm_rsp_ready <= rsp_ready_next;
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

  // A beat taken at the port is counted at the next edge, by the window or by the discard that took it
  property beat_counted_once;
    @(posedge clk) disable iff (!rst_n) fm_rsp_valid && fm_rsp_ready |=> arrived && discard == $past(discard);
  endproperty
  assert property (beat_counted_once);

  // The window gets no beat while the core is closed or a discard lasts, and it stays ready for the owed beats
  property beat_kept_from_window;
    @(posedge clk) disable iff (!rst_n) discard || !core_open |-> !rsp_valid;
  endproperty
  assert property (beat_kept_from_window);

  property ready_in_discard;
    @(posedge clk) disable iff (!rst_n) discard && core_open |-> rsp_ready_next;
  endproperty
  assert property (ready_in_discard);

endmodule
