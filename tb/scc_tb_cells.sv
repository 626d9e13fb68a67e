`timescale 1ns / 1ps

// Behavioural models of the two library cells that the RTL instantiates, for the bench's further runs
// (make bench-more): the latch clock gate of the clock gates and the multiplexer of the reset synchronizers.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule
