`timescale 1ns / 1ps

// Scan flush of a privas_scc netlist through all eight chains at the shift clock
module scan_flush_tb;

  localparam int Chains = 8;
  localparam real ShiftPeriod = 40.0;

  // Shift clock on both clock pins, resets inactive
  logic shift_clk = 0;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  always #(ShiftPeriod / 2) shift_clk = ~shift_clk;

  privas_scc dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (shift_clk),
    .ring_rst_n    (1'b1),
    .pix_valid     (1'b0),
    .pix_ready     (),
    .pix_data      (24'h0),
    .pix_sof       (1'b0),
    .pix_buffer    (1'b0),
    .fm_req_valid  (),
    .fm_req_ready  (1'b0),
    .fm_req_addr   (),
    .fm_req_len    (),
    .fm_rsp_valid  (1'b0),
    .fm_rsp_ready  (),
    .fm_rsp_data   (128'h0),
    .cs_valid      (),
    .cs_ready      (1'b0),
    .cs_data       (),
    .cs_first      (),
    .cs_last       (),
    .thru_in_valid (1'b0),
    .thru_in_data  (144'h0),
    .thru_out_valid(),
    .thru_out_data (),
    .ring_in_valid (1'b0),
    .ring_in_ready (),
    .ring_in_first (1'b0),
    .ring_in_data  (8'h0),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_first(),
    .ring_out_data (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Lengths traced in the netlist
  int scan_flops;
  int traced_length[Chains];
  int traced_invert[Chains];
  int longest;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "SCAN FAIL: no +scan_flops");
    end
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      string length_arg;
      string invert_arg;
      length_arg = $sformatf("traced_length_%0d=%%d", chain);
      invert_arg = $sformatf("traced_invert_%0d=%%d", chain);
      if (!$value$plusargs(length_arg, traced_length[chain]) || !$value$plusargs(invert_arg, traced_invert[chain])) begin
        $fatal(1, "SCAN FAIL: no traced length for chain %0d", chain);
      end
      longest = traced_length[chain] > longest ? traced_length[chain] : longest;
    end
  end

  // Stimulus
  // Each chain gets zeros until it is flushed, one walking one, then 0011 0101 and a 16-bit LFSR of its own, so
  // a chain that picks up another's bits, or is off by a multiple of eight, shows up.
  localparam logic [7:0] Prefix = 8'b0011_0101;

  int flush_cycles;
  int total_cycles;
  logic sent[Chains][$];
  logic seen[Chains][$];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    logic [15:0] lfsr[Chains];
    #1;
    flush_cycles = longest + 16;
    total_cycles = flush_cycles + 1 + 2 * (longest + 16);
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'h1f3d * (chain + 1));
    end

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        logic bit_in;
        int position;
        seen[chain].push_back(scan_out[chain]);
        position = cycle - flush_cycles - 1;
        if (cycle < flush_cycles) begin
          bit_in = 1'b0;
        end else if (cycle == flush_cycles) begin
          bit_in = 1'b1;
        end else if (position < 8) begin
          bit_in = Prefix[7 - position];
        end else begin
          lfsr[chain] = lfsr_step(lfsr[chain]);
          bit_in = lfsr[chain][0];
        end
        scan_in[chain] = bit_in;
        sent[chain].push_back(bit_in);
      end
    end
    @(negedge shift_clk);
    check_chains();
    $finish;
  end

  function automatic string traced(int length);
    return length ? $sformatf("netlist %0d", length) : "broken in the netlist";
  endfunction

  // Checks
  // The length is where the walking one first arrives. Every bit from then on must match the input that many
  // cycles before, with the chain's traced inversion.
  task automatic check_chains();
    int failed = 0;
    int measured_total = 0;
    string lengths = "";
    for (int chain = 0; chain < Chains; chain++) begin
      int measured = -1;
      int errors = 0;
      int checked = 0;
      int first_error = -1;
      for (int cycle = flush_cycles; cycle < total_cycles; cycle++) begin
        if (seen[chain][cycle] === (1'b1 ^ traced_invert[chain][0])) begin
          measured = cycle - flush_cycles;
          break;
        end
      end
      if (measured > 0) begin
        for (int cycle = measured; cycle < total_cycles; cycle++) begin
          logic expected;
          expected = sent[chain][cycle - measured] ^ traced_invert[chain][0];
          checked++;
          if (seen[chain][cycle] !== expected) begin
            errors++;
            if (first_error < 0) begin
              first_error = cycle;
            end
          end
        end
      end
      measured_total += measured > 0 ? measured : 0;
      lengths = {lengths, chain ? "/" : "", measured > 0 ? $sformatf("%0d", measured) : "none"};

      if (measured <= 0) begin
        failed++;
        $display("chain %0d: FAIL, the walking one never arrived in %0d cycles (%s)", chain,
                 total_cycles - flush_cycles, traced(traced_length[chain]));
      end else if (errors) begin
        failed++;
        $display("chain %0d: FAIL, %0d flops (%s), %0d of %0d bits wrong, the first at cycle %0d (%b, expected %b)",
                 chain, measured, traced(traced_length[chain]), errors, checked, first_error,
                 seen[chain][first_error], sent[chain][first_error - measured] ^ traced_invert[chain][0]);
      end else if (measured != traced_length[chain]) begin
        failed++;
        $display("chain %0d: FAIL, %0d flops (%s), %0d bits", chain, measured, traced(traced_length[chain]), checked);
      end else begin
        $display("chain %0d: ok, %0d flops, %0d bits", chain, measured, checked);
      end
    end

    if (measured_total != scan_flops) begin
      failed++;
      $display("chains hold %0d flops, the netlist has %0d scan flops", measured_total, scan_flops);
    end
    if (failed) begin
      $error("SCAN FAIL: lengths %s", lengths);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops, lengths %s", Chains, measured_total, lengths);
    end
  endtask

  // A shift that stalls fails rather than hangs
  initial begin
    #2;
    #(ShiftPeriod * (total_cycles + 100));
    $fatal(1, "SCAN FAIL: timeout after %0d shift cycles", total_cycles + 100);
  end

endmodule
