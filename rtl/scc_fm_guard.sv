// Frame-memory port guard, reset only when both domains are in reset.
// It holds the request register and counts the response beats still owed. When the core goes into reset alone,
// a request already presented stays valid until accepted, and once the core is out of reset the owed beats are
// taken and dropped before the window gets the port back.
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
  output logic         rsp_valid,
  input  logic         rsp_ready,

  // Frame memory port
  output logic         fm_req_valid,
  input  logic         fm_req_ready,
  output logic [27:0]  fm_req_addr,
  output logic [5:0]   fm_req_len,
  input  logic         fm_rsp_valid,
  output logic         fm_rsp_ready
);

  logic       held;
  logic [27:0] held_addr;
  logic [9:0] owed;
  logic       discard;
  logic       request_taken;
  logic       beat_taken;

  assign req_ready = core_open && !discard && !held;
  assign request_taken = held && fm_req_ready;
  assign beat_taken = fm_rsp_valid && fm_rsp_ready;

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (request_taken) begin
      held <= 1'b0;
    end else if (req_valid && req_ready) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      held_addr <= req_addr;
    end
  end

  assign fm_req_valid = held;
  assign fm_req_addr = held_addr;
  assign fm_req_len = TILE_BEATS;

  // Owed beats and the discard after a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
      discard <= 1'b0;
    end else begin
      // The four sums come from registers, so the late port handshakes only pick one
      case ({request_taken, beat_taken})
        2'b00: owed <= owed;
        2'b01: owed <= owed - 10'd1;
        2'b10: owed <= owed + {4'd0, TILE_BEATS};
        default: owed <= owed + {4'd0, TILE_BEATS} - 10'd1;
      endcase
      if (!core_open) begin
        discard <= 1'b1;
      end else if (discard && !held && owed == 10'd0) begin
        discard <= 1'b0;
      end
    end
  end

  assign fm_rsp_ready = core_open && (discard ? (owed != 10'd0) : rsp_ready);
  assign rsp_valid = fm_rsp_valid && core_open && !discard;

  // Valid/ready rules of the frame-memory port
  property request_held;
    @(posedge clk) disable iff (!rst_n) fm_req_valid && !fm_req_ready |=> fm_req_valid && $stable(fm_req_addr);
  endproperty
  assert property (request_held);

  property beat_owed;
    @(posedge clk) disable iff (!rst_n) fm_rsp_valid && fm_rsp_ready |-> owed != 10'd0;
  endproperty
  assert property (beat_owed);

endmodule
