`timescale 1ns / 1ps

// Four-state reset of a privas_scc netlist: no control output may be unknown once reset is applied
module reset_x_tb;

  localparam real CorePeriod = 7.52;
  localparam real RingPeriod = 40.0;
  localparam int ResetRingCycles = 4;
  localparam int RunRingCycles = 50;

  // Clocks with an arbitrary phase between them, every other input at 0 and scan off
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  initial begin
    #3.3;
    forever #(RingPeriod / 2) ring_clk = ~ring_clk;
  end

  always #(CorePeriod / 2) core_clk = ~core_clk;

  logic pix_ready;
  logic fm_req_valid;
  logic fm_rsp_ready;
  logic cs_valid;
  logic cs_first;
  logic cs_last;
  logic thru_out_valid;
  logic ring_in_ready;
  logic ring_out_valid;
  logic ring_out_first;

  privas_scc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .pix_valid     (1'b0),
    .pix_ready     (pix_ready),
    .pix_data      (24'h0),
    .pix_sof       (1'b0),
    .pix_buffer    (1'b0),
    .fm_req_valid  (fm_req_valid),
    .fm_req_ready  (1'b0),
    .fm_req_addr   (),
    .fm_req_len    (),
    .fm_rsp_valid  (1'b0),
    .fm_rsp_ready  (fm_rsp_ready),
    .fm_rsp_data   (128'h0),
    .cs_valid      (cs_valid),
    .cs_ready      (1'b0),
    .cs_data       (),
    .cs_first      (cs_first),
    .cs_last       (cs_last),
    .thru_in_valid (1'b0),
    .thru_in_data  (144'h0),
    .thru_out_valid(thru_out_valid),
    .thru_out_data (),
    .ring_in_valid (1'b0),
    .ring_in_ready (ring_in_ready),
    .ring_in_first (1'b0),
    .ring_in_data  (8'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b0),
    .ring_out_first(ring_out_first),
    .ring_out_data (),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      ()
  );

  // Control outputs by clock
  // thru_out_valid has no reset and only follows thru_in_valid two core cycles later, so it is known from the
  // third core edge on like the rest.
  localparam int CoreOutputs = 7;
  localparam int RingOutputs = 3;
  localparam string CoreNames[CoreOutputs] = '{"pix_ready", "fm_req_valid", "fm_rsp_ready", "cs_valid", "cs_first",
                                               "cs_last", "thru_out_valid"};
  localparam string RingNames[RingOutputs] = '{"ring_in_ready", "ring_out_valid", "ring_out_first"};

  logic [CoreOutputs-1:0] core_outputs;
  logic [RingOutputs-1:0] ring_outputs;

  assign core_outputs = {thru_out_valid, cs_last, cs_first, cs_valid, fm_rsp_ready, fm_req_valid, pix_ready};
  assign ring_outputs = {ring_out_first, ring_out_valid, ring_in_ready};

  int core_cycle = 0;
  int ring_cycle = 0;
  int core_first_unknown[CoreOutputs];
  int ring_first_unknown[RingOutputs];
  int core_samples = 0;
  int ring_samples = 0;

  initial begin
    core_first_unknown = '{default: -1};
    ring_first_unknown = '{default: -1};
  end

  // Outputs are sampled at the falling edge, half a cycle after they change
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_cycle > 2) begin
      core_samples++;
      for (int index = 0; index < CoreOutputs; index++) begin
        if ($isunknown(core_outputs[index]) && core_first_unknown[index] < 0) begin
          core_first_unknown[index] = core_cycle;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle > 2) begin
      ring_samples++;
      for (int index = 0; index < RingOutputs; index++) begin
        if ($isunknown(ring_outputs[index]) && ring_first_unknown[index] < 0) begin
          ring_first_unknown[index] = ring_cycle;
        end
      end
    end
  end

  // Both resets for four ring cycles, released apart from any edge
  initial begin
    #(RingPeriod * ResetRingCycles + 1.7);
    core_rst_n = 1;
    ring_rst_n = 1;
    $display("resets released at %0.1f ns, core cycle %0d, ring cycle %0d", $realtime, core_cycle, ring_cycle);
    #(RingPeriod * RunRingCycles);
    report();
    $finish;
  end

  task automatic report();
    int unknown = 0;
    for (int index = 0; index < CoreOutputs; index++) begin
      if (core_first_unknown[index] >= 0) begin
        unknown++;
        $display("%s: unknown from core cycle %0d, %b at the end", CoreNames[index], core_first_unknown[index],
                 core_outputs[index]);
      end
    end
    for (int index = 0; index < RingOutputs; index++) begin
      if (ring_first_unknown[index] >= 0) begin
        unknown++;
        $display("%s: unknown from ring cycle %0d, %b at the end", RingNames[index], ring_first_unknown[index],
                 ring_outputs[index]);
      end
    end
    $display("checked %0d core cycles and %0d ring cycles from the third edge of each clock in reset", core_samples,
             ring_samples);
    if (unknown) begin
      $error("RESET FAIL: %0d of %0d control outputs unknown", unknown, CoreOutputs + RingOutputs);
    end else begin
      $display("RESET PASS: %0d control outputs known (%b on core_clk, %b on ring_clk at the end)",
               CoreOutputs + RingOutputs, core_outputs, ring_outputs);
    end
  endtask

endmodule
