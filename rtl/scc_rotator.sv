// Segment rotator shared by the engines.
// An engine's two tile rows arrive back to back. The first is held, and with the second the 16 pixels starting
// at the alignment are cut from the 32-pixel pair (first row, then second) and go to the engines, which load
// them in the same cycle.
module scc_rotator (
  input  logic         clk,
  input  logic         scan_mode,

  input  logic         read_valid,
  input  logic         read_second,
  input  logic [2:0]   read_engine,
  input  logic         read_parity,
  input  logic         read_offered,
  input  logic [3:0]   read_align,
  input  logic [383:0] read_data,

  output logic         segment_valid,
  output logic [2:0]   segment_engine,
  output logic         segment_parity,
  output logic         segment_offered,
  output logic [383:0] segment_data
);

  logic         first_clock;
  logic [383:0] first_row;
  logic [743:0] pair;
  logic [551:0] shift_8;
  logic [455:0] shift_4;
  logic [407:0] shift_2;
  logic [383:0] shift_1;

  scc_clock_gate u_gate_first (
    .clk      (clk),
    .enable   (read_valid && !read_second),
    .scan_mode(scan_mode),
    .gclk     (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_row <= read_data;
  end

  // Logarithmic shifter, pixel steps of 8, 4, 2 and 1
  always_comb begin
    pair = {read_data[359:0], first_row};
    shift_8 = read_align[3] ? pair[24 * 8 +: 552] : pair[551:0];
    shift_4 = read_align[2] ? shift_8[24 * 4 +: 456] : shift_8[455:0];
    shift_2 = read_align[1] ? shift_4[24 * 2 +: 408] : shift_4[407:0];
    shift_1 = read_align[0] ? shift_2[24 +: 384] : shift_2[383:0];
  end

  assign segment_valid = read_valid && read_second;
  assign segment_engine = read_engine;
  assign segment_parity = read_parity;
  assign segment_offered = read_offered;
  assign segment_data = shift_1;

endmodule
