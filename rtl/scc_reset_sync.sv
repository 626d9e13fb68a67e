// Reset synchronizer: asynchronous assertion from arst_n, synchronous release, early and late outputs
module scc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic srst_n,
  input  logic scan_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic f1;
  logic f2;
  logic f3;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      f1 <= 1'b0;
      f2 <= 1'b0;
      f3 <= 1'b0;
    end else begin
      f1 <= srst_n;
      f2 <= f1;
      f3 <= f2;
    end
  end

  // In scan mode the resets come straight from the pins, so the tester controls them and these flops can shift.
  // Mux cells are placed because a mux built of gates may glitch on a reset net.
  logic pin_reset_n;

  assign pin_reset_n = arst_n & srst_n;

  sg13g2_mux2_1 u_early_mux (
    .A0(f2),
    .A1(pin_reset_n),
    .S (scan_mode),
    .X (rst_early_n)
  );

  sg13g2_mux2_1 u_late_mux (
    .A0(f3),
    .A1(pin_reset_n),
    .S (scan_mode),
    .X (rst_n)
  );

endmodule
