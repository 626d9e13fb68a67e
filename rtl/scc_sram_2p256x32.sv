// Two-port 256x32 SRAM, port A reads and port B writes, with a capture flop on the read data
module scc_sram_2p256x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data
);

  logic [31:0] macro_dout;
  logic [31:0] capture;
  logic [31:0] unused_write_dout;
  logic        read_done;

  // The macro has no collision handling, so a read and a write of one address in one cycle is left undefined
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read_enable),
    .A_WEN      (1'b0),
    .A_REN      (read_enable),
    .A_ADDR     (read_addr),
    .A_DIN      (32'h0),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN (32'h0),
    .A_BIST_BM  (32'h0),
    .B_CLK      (clk),
    .B_MEN      (write_enable),
    .B_WEN      (write_enable),
    .B_REN      (1'b0),
    .B_ADDR     (write_addr),
    .B_DIN      (write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (unused_write_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'h00),
    .B_BIST_DIN (32'h0),
    .B_BIST_BM  (32'h0)
  );

  // Read data settles about 5.3 ns after the clock, so nothing but this flop sits on it. Port A's output
  // changes only on a read, so the flop loads only in the cycle after one and holds the same value otherwise.
  always_ff @(posedge clk) begin
    read_done <= read_enable;
    if (read_done) begin
      capture <= macro_dout;
    end
  end

  assign read_data = capture;

endmodule
