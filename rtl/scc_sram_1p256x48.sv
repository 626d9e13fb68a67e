// Single-port 256x48 SRAM with a capture flop on its read data
module scc_sram_1p256x48 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic [47:0] macro_dout;
  logic [47:0] capture;
  logic        read_done;

  // MEN, WEN and REN are active high. WEN with REN would write through, which we never use.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (ce),
    .A_WEN      (we),
    .A_REN      (~we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({48{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN (48'h0),
    .A_BIST_BM  (48'h0)
  );

  // Read data settles about 5.3 ns after the clock, so nothing but this flop sits on it. The macro's output
  // changes only on a read, so the flop loads only in the cycle after one and holds the same value otherwise.
  always_ff @(posedge clk) begin
    read_done <= ce && !we;
    if (read_done) begin
      capture <= macro_dout;
    end
  end

  assign rdata = capture;

endmodule
