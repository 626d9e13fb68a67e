`timescale 1ns / 1ps

// Pass-through traffic and its two-cycle check
module scc_tb_thru_checker (
  input  logic         core_clk,
  output logic         thru_in_valid,
  output logic [143:0] thru_in_data,
  input  logic         thru_out_valid,
  input  logic [143:0] thru_out_data
);
  import scc_tb_pkg::*;

  logic sent_valid[3];
  logic [143:0] sent_data[3];
  int samples = 0;
  int words_checked = 0;

  initial begin
    thru_in_valid = 0;
    thru_in_data = '0;
  end

  always @(posedge core_clk) begin
    // What the stages sampled at this edge leaves two edges later
    sent_valid[2] = sent_valid[1];
    sent_data[2] = sent_data[1];
    sent_valid[1] = sent_valid[0];
    sent_data[1] = sent_data[0];
    sent_valid[0] = thru_in_valid;
    sent_data[0] = thru_in_data;
    if (samples >= 3) begin
      if (thru_out_valid !== sent_valid[2])
        fail($sformatf("thru_out_valid %b, expected %b two cycles after the input", thru_out_valid, sent_valid[2]));
      else if (sent_valid[2] && thru_out_data !== sent_data[2])
        fail($sformatf("thru_out_data %h, expected %h two cycles after the input", thru_out_data, sent_data[2]));
      else if (sent_valid[2])
        words_checked++;
    end
    samples++;

    thru_in_valid <= #DRIVE_DELAY $urandom_range(99) < 70;
    for (int part = 0; part < 144; part += 16) thru_in_data[part +: 16] <= #DRIVE_DELAY 16'($urandom());
  end

endmodule
