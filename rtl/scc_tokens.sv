// Token buffers: three single-port 256x48 memories with one write and one read port
module scc_tokens (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [1:0]  wr_buffer,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,
  input  logic        rd_en,
  input  logic [1:0]  rd_buffer,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data
);

  localparam int BUFFERS = 3;

  logic [BUFFERS-1:0][47:0] buffer_rdata;
  logic [1:0]               select_stage1;
  logic [1:0]               select_stage2;
  logic [47:0]              read_word;

  // memories
  for (genvar index = 0; index < BUFFERS; index++) begin : buffer
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = wr_en && (wr_buffer == 2'(index));
    assign read_here = rd_en && (rd_buffer == 2'(index));
    assign address = write_here ? wr_addr : rd_addr;

    scc_sram_1p256x48 ram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (address),
      .wdata (wr_data),
      .rdata (buffer_rdata[index])
    );
  end

  // read select, aligned with the capture flops
  always_ff @(posedge clk) begin
    select_stage1 <= rd_buffer;
    select_stage2 <= select_stage1;
  end

  always_comb begin
    case (select_stage2)
      2'd0:    read_word = buffer_rdata[0];
      2'd1:    read_word = buffer_rdata[1];
      default: read_word = buffer_rdata[2];
    endcase
  end

  always_ff @(posedge clk) begin
    rd_data <= read_word;
  end

  // The front end and the emitter own different buffers at any time, so one memory never sees both ports.
  always_ff @(posedge clk) begin
    if (wr_en && rd_en)
      assert (wr_buffer != rd_buffer);
  end

endmodule
