// Match engine with two reference segments, one for the row being compared and one loading for the next row.
// Rows alternate between the two by parity. The segment registers load through their own clock gates, and the
// hit of a pixel is registered one stage ahead of the choice.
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
  logic               clock_even;
  logic               clock_odd;
  logic [383:0]       segment_even;
  logic [383:0]       segment_odd;
  logic [1:0]         offered;
  logic [383:0]       segment;
  logic [23:0]        reference;
  logic               compare_valid;
  logic [23:0]        compare_rgb;
  logic [3:0]         compare_column;
  logic               compare_parity;

  // Segment loads
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      load[p] = segment_valid && (segment_engine == ENGINE) && (segment_parity == 1'(p));
      load_data[p] = load[p] && segment_offered;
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
      for (int p = 0; p < 2; p++) begin
        if (load[p]) begin
          offered[p] <= segment_offered;
        end
      end
    end
  end

  // Compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_rgb <= pixel_rgb;
    compare_column <= pixel_column;
    compare_parity <= pixel_parity;
  end

  assign segment = compare_parity ? segment_odd : segment_even;
  assign reference = segment[24 * compare_column +: 24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= compare_valid && offered[compare_parity] && (reference == compare_rgb);
    end
  end

endmodule
