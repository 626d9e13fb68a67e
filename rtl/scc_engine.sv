// Match engine with two reference segments, one for the row being compared and one loading for the next row.
// Rows alternate between the two by parity, and the segment registers load through their own clock gates. A
// pixel's reference is selected by its column and parity as the pixel arrives, and the next stage holds only the
// compare, whose hit is registered one stage ahead of the choice.
module scc_engine #(
  parameter logic [2:0] ENGINE = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         segment_valid,
  input  logic [2:0]   segment_engine,
  input  logic         segment_parity,
  input  logic         segment_offered,
  input  logic [383:0] segment_data,

  input  logic         pixel_valid,
  input  logic [23:0]  pixel_rgb,
  input  logic [3:0]   pixel_column,
  input  logic         pixel_parity,

  output logic         hit
);

  logic [1:0]         load;
  logic [1:0]         load_data;
  logic [1:0]         offered_next;
  logic               clock_even;
  logic               clock_odd;
  logic [383:0]       segment_even;
  logic [383:0]       segment_odd;
  logic [1:0]         offered;
  logic [383:0]       segment;
  logic               compare_offered;
  logic [23:0]        compare_rgb;
  logic [23:0]        reference;

  // Segment loads
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      load[p] = segment_valid && (segment_engine == ENGINE) && (segment_parity == 1'(p));
      load_data[p] = load[p] && segment_offered;
      offered_next[p] = load[p] ? segment_offered : offered[p];
    end
  end

  scc_clock_gate u_gate_even (
    .clk      (clk),
    .enable   (load_data[0]),
    .scan_mode(scan_mode),
    .gclk     (clock_even)
  );

  scc_clock_gate u_gate_odd (
    .clk      (clk),
    .enable   (load_data[1]),
    .scan_mode(scan_mode),
    .gclk     (clock_odd)
  );

  always_ff @(posedge clock_even) begin
    segment_even <= segment_data;
  end

  always_ff @(posedge clock_odd) begin
    segment_odd <= segment_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= '0;
    end else begin
      offered <= offered_next;
    end
  end

  // Reference select
  // The offered bits are taken with this cycle's load, the segments without it. The window reads row r + 1 at
  // columns 1 to 2 * NUM_ENGINES of row r, or in the prologue before any pixel issues, and the segments load four
  // cycles later while the pixel here is at most two columns on, so no data load meets a valid pixel of its
  // parity. In test mode the segments load at every edge, and the select sees each load one cycle late.
  assign segment = pixel_parity ? segment_odd : segment_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_offered <= 1'b0;
    end else begin
      compare_offered <= pixel_valid && offered_next[pixel_parity];
    end
  end

  always_ff @(posedge clk) begin
    compare_rgb <= pixel_rgb;
    reference <= segment[24 * pixel_column +: 24];
  end

  property select_before_load;
    @(posedge clk) disable iff (!rst_n) pixel_valid |-> !load_data[pixel_parity];
  endproperty
  assert property (select_before_load);

  // Compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= compare_offered && (reference == compare_rgb);
    end
  end

endmodule
