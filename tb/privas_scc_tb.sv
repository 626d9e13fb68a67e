`timescale 1ns / 1ps

// Self-checking top-level testbench of privas_scc
module privas_scc_tb;
  import scc_tb_pkg::*;

  // Clocks and resets
  real period_ns = 7.52;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  // Pixel port
  logic pix_valid = 0;
  logic pix_ready;
  logic [23:0] pix_data = '0;
  logic pix_sof = 0;
  logic pix_buffer = 0;

  // Frame-memory port
  logic fm_req_valid;
  logic fm_req_ready;
  logic [27:0] fm_req_addr;
  logic [5:0] fm_req_len;
  logic fm_rsp_valid;
  logic fm_rsp_ready;
  logic [127:0] fm_rsp_data;

  // Stream port
  logic cs_valid;
  logic cs_ready;
  logic [63:0] cs_data;
  logic cs_first;
  logic cs_last;

  // Pass-through
  logic thru_in_valid;
  logic [143:0] thru_in_data;
  logic thru_out_valid;
  logic [143:0] thru_out_data;

  // Register ring
  logic ring_in_valid;
  logic ring_in_ready;
  logic ring_in_first;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic ring_out_first;
  logic [7:0] ring_out_data;

  // Scan, off except in the test-mode run, which raises scan_mode alone
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  privas_scc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_buffer    (pix_buffer),
    .fm_req_valid  (fm_req_valid),
    .fm_req_ready  (fm_req_ready),
    .fm_req_addr   (fm_req_addr),
    .fm_req_len    (fm_req_len),
    .fm_rsp_valid  (fm_rsp_valid),
    .fm_rsp_ready  (fm_rsp_ready),
    .fm_rsp_data   (fm_rsp_data),
    .cs_valid      (cs_valid),
    .cs_ready      (cs_ready),
    .cs_data       (cs_data),
    .cs_first      (cs_first),
    .cs_last       (cs_last),
    .thru_in_valid (thru_in_valid),
    .thru_in_data  (thru_in_data),
    .thru_out_valid(thru_out_valid),
    .thru_out_data (thru_out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scc_tb_frame_memory frame_memory (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_rst_n  (ring_rst_n),
    .fm_req_valid(fm_req_valid),
    .fm_req_ready(fm_req_ready),
    .fm_req_addr (fm_req_addr),
    .fm_req_len  (fm_req_len),
    .fm_rsp_valid(fm_rsp_valid),
    .fm_rsp_ready(fm_rsp_ready),
    .fm_rsp_data (fm_rsp_data)
  );

  scc_tb_stream_sink sink (
    .core_clk(core_clk),
    .cs_valid(cs_valid),
    .cs_ready(cs_ready),
    .cs_data (cs_data),
    .cs_first(cs_first),
    .cs_last (cs_last)
  );

  scc_tb_thru_checker thru (
    .core_clk      (core_clk),
    .thru_in_valid (thru_in_valid),
    .thru_in_data  (thru_in_data),
    .thru_out_valid(thru_out_valid),
    .thru_out_data (thru_out_data)
  );

  scc_tb_ring_master ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data)
  );

  // Clock generation, ring_clk at an unrelated phase. core_clk can be stopped low.
  bit core_clock_stopped = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.52;
    forever begin
      #(period_ns / 2.0);
      if (!core_clock_stopped || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Cycle count changes on the falling edge, so every rising-edge process reads one value
  always @(negedge core_clk) core_cycle++;

  // Status refreshes, counted from the release of the core reset as the core counts them
  int core_edges = 0;
  int refresh_offset = 3;
  int status_refreshes = 0;
  longint refresh_cycle = 0;
  realtime refresh_time = 0;
  event status_refresh_edge;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges = 0;
      status_refreshes = 0;
    end
    else begin
      // The reset synchronizer adds three edges, except in test mode
      if (core_edges == 0) refresh_offset = scan_mode ? 0 : 3;
      core_edges++;
      if (core_edges >= refresh_offset + 32 && (core_edges - refresh_offset) % 32 == 0) begin
        status_refreshes++;
        refresh_cycle = core_cycle;
        refresh_time = $realtime;
        -> status_refresh_edge;
      end
    end
  end

  // Case files
  localparam int MAX_FRAMES = 512;
  localparam int MAX_PIXELS = 262144;
  localparam int MAX_WORDS = 131072;
  logic [31:0] run_file[RUN_WORDS];
  logic [31:0] frame_file[MAX_FRAMES * FRAME_WORDS];
  logic [31:0] pixel_file[MAX_PIXELS];
  logic [STREAM_BITS-1:0] stream_file[MAX_WORDS];

  task automatic load_case();
    string prefix;
    int frames;
    int pixels;
    int words;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    prefix = {"tests/cases/", test_name};
    // Files are checked against marks, because a missing line reads as zero in two-state simulation
    foreach (run_file[i]) run_file[i] = '1;
    $readmemh({prefix, "_run.hex"}, run_file);
    if (run_file[RUN_FRAMES] == '1) begin
      $display("ERROR: no case %s_run.hex", prefix);
      $display("BENCH FAIL");
      $finish;
    end
    foreach (run_record[i]) run_record[i] = run_file[i];
    frames = run_field(RUN_FRAMES);
    pixels = run_field(RUN_PIXELS);
    words = run_field(RUN_WORDS_TOTAL);
    if (frames > MAX_FRAMES || pixels > MAX_PIXELS || words > MAX_WORDS) begin
      $display("ERROR: case %s is larger than the bench arrays", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    pixel_file[pixels - 1] = '0;
    if (words > 0) stream_file[words - 1] = '1;
    $readmemh({prefix, "_frames.hex"}, frame_file);
    $readmemh({prefix, "_pixels.hex"}, pixel_file);
    $readmemh({prefix, "_stream.hex"}, stream_file);
    frame_table = new[frames * FRAME_WORDS];
    foreach (frame_table[i]) frame_table[i] = frame_file[i];
    pixel_data = new[pixels];
    foreach (pixel_data[i]) pixel_data[i] = pixel_file[i][23:0];
    stream_data = new[words];
    foreach (stream_data[i]) stream_data[i] = stream_file[i];
    if (pixel_file[pixels - 1][31:24] != 8'h01 || (words > 0 && stream_file[words - 1] == '1))
      fail($sformatf("case %s: pixel or stream file shorter than its run record", test_name));
    index_sessions();
    $display("note: case %s, %0d frames, %0d pixels, %0d stream words, %0d sessions, NUM_ENGINES %0d",
             test_name, frames, pixels, words, run_field(RUN_SESSIONS), run_field(RUN_NUM_ENGINES));
  endtask

  // Run state
  int frame_count;
  int last_frame;
  bit abort_frame = 0;
  bit core_event_busy = 0;
  bit ring_event_busy = 0;
  bit reset_effective = 0;
  bit release_allowed = 0;
  bit programming_busy = 0;
  bit programmed[];
  longint sof_presented_cycle[];
  longint frame_first_cycle[];
  longint frame_last_cycle[];
  longint last_pixel_cycle = 0;
  longint tile_first_cycle[longint];
  int pixels_accepted = 0;
  int pixel_gap_percent = 0;
  int boundary_stalls = 0;
  int boundary_cycles = 0;

  task automatic finish_fail(string text);
    fail(text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Pixel source: holds each pixel until it is taken
  task automatic send_pixel(logic [23:0] pixel, logic sof, logic buffer, output bit accepted);
    int waited = 0;
    accepted = 0;
    if (pixel_gap_percent > 0 && $urandom_range(99) < pixel_gap_percent) begin
      pix_valid <= #DRIVE_DELAY 0;
      repeat ($urandom_range(3, 1)) @(posedge core_clk);
    end
    pix_valid <= #DRIVE_DELAY 1;
    pix_data <= #DRIVE_DELAY pixel;
    pix_sof <= #DRIVE_DELAY sof;
    pix_buffer <= #DRIVE_DELAY buffer;
    forever begin
      @(posedge core_clk);
      if (pix_ready === 1'b1) begin
        accepted = 1;
        pixels_accepted++;
        break;
      end
      if (abort_frame) begin
        pix_valid <= #DRIVE_DELAY 0;
        break;
      end
      waited++;
      if (waited == 60000) finish_fail($sformatf("pixel port took no pixel for %0d cycles", waited));
    end
  endtask

  task automatic send_junk(int count, logic buffer);
    bit accepted;
    for (int i = 0; i < count; i++) send_pixel(24'($urandom()), 1'b0, buffer, accepted);
  endtask

  task automatic send_frame(int f);
    int offset = frame_field(f, FRAME_PIXEL_OFFSET);
    int count = frame_field(f, FRAME_PIXEL_COUNT);
    logic buffer = frame_field(f, FRAME_BUFFER) != 0;
    int base = frame_field(f, FRAME_CAPTURE_BASE);
    int during = frame_field(f, FRAME_EVENT_DURING);
    int trigger = frame_field(f, FRAME_EVENT_PIXELS);
    bit overlap = f + 1 < frame_count && frame_field(f + 1, FRAME_OVERLAP) != 0;
    for (int i = 0; i < count; i++) begin
      bit accepted;

      // A core reset meant for this frame must come before its last tile
      if (i == count - 256 && (during == EVENT_CORE_RESET || during == EVENT_BOTH_RESETS) && i >= trigger)
        wait (abort_frame);
      if (abort_frame) return;
      if (i % 256 == 0 && i != 0 && boundary_stalls[STALL_MEMORY_TILE] && $urandom_range(99) < 30)
        frame_memory.stall($urandom_range(boundary_cycles, 1));
      if (i == 0 && boundary_stalls[STALL_MEMORY_FRAME]) frame_memory.stall(boundary_cycles);

      // The core may fill its window for the frame once pix_sof is presented, before it takes the pixel
      if (i == 0) begin
        frame_memory.start_frame(frame_field(f, FRAME_REFILL) != 0, frame_field(f, FRAME_REFILL_BASE),
                                 (frame_field(f, FRAME_WIDTH) == 0 ? 1 : frame_field(f, FRAME_WIDTH))
                                 * (frame_field(f, FRAME_HEIGHT) == 0 ? 1 : frame_field(f, FRAME_HEIGHT)));
        sof_presented_cycle[f] = core_cycle;
      end
      send_pixel(pixel_data[offset + i], i == 0, buffer, accepted);
      if (!accepted) return;
      frame_memory.write_pixel(base, i, pixel_data[offset + i]);
      if (i % 256 == 0) tile_first_cycle[longint'(f) * 65536 + i / 256] = core_cycle;
      frame_last_cycle[f] = core_cycle;
      if (i == 0) begin
        frame_first_cycle[f] = core_cycle;
        if (frame_count <= 20)
          $display("note %0t: frame %0d starts at cycle %0d (%0d cycles after the previous pixel)", $time, f, core_cycle,
                   core_cycle - last_pixel_cycle);
        // The next frame's registers may change once this frame has taken its snapshot
        if (overlap) begin
          programmed[f + 1] = 1;
          programming_busy = 1;
          fork
            program_frame(f + 1);
          join_none
        end
      end
      last_pixel_cycle = core_cycle;
      if (during != EVENT_NONE && i + 1 == trigger) begin
        arm_event(during);
        fork
          run_event(during, 1);
        join_none
      end
    end
    pix_valid <= #DRIVE_DELAY 0;
    pix_sof <= #DRIVE_DELAY 0;
  endtask

  // Register programming for a frame, published before its first pixel
  int writes_done = 0;

  task automatic write_changed(logic [7:0] address, logic [7:0] value);
    if (ring.staged[address] !== value) begin
      ring.write(address, value);
      writes_done++;
    end
  endtask

  task automatic program_frame(int f);
    int engines = run_field(RUN_NUM_ENGINES);
    int writes_before = writes_done;
    programming_busy = 1;
    repeat (frame_field(f, FRAME_EXTRA_COMMITS)) begin
      ring.write(REG_COMMIT, 8'($urandom()));
      writes_done++;
    end
    write_changed(REG_CTRL, 8'(frame_field(f, FRAME_REGISTERS + 0)));
    write_changed(REG_WIDTH, 8'(frame_field(f, FRAME_REGISTERS + 1)));
    write_changed(REG_HEIGHT, 8'(frame_field(f, FRAME_REGISTERS + 2)));
    for (int i = 0; i < 4; i++) begin
      write_changed(REG_BASE0 + 8'(i), 8'(frame_field(f, FRAME_REGISTERS + 3) >> (8 * i)));
      write_changed(REG_BASE1 + 8'(i), 8'(frame_field(f, FRAME_REGISTERS + 4) >> (8 * i)));
    end
    for (int e = 0; e < engines; e++) begin
      for (int k = 0; k < 3; k++)
        write_changed(engine_group(e) + 8'(k), 8'(frame_field(f, FRAME_REGISTERS + 5 + 3 * e + k)));
    end
    if (frame_field(f, FRAME_COMMIT) != 0) begin
      ring.write(REG_COMMIT, 8'($urandom()));
      writes_done++;
    end
    if (run_field(RUN_RING_TRAFFIC) != 0) foreign_traffic();
    if (frame_field(f, FRAME_READBACK) != 0) readback();

    // A commit reaches the core a few core cycles after the node has passed it on
    if (writes_done != writes_before) begin
      ring.wait_forwarded();
      repeat (2) @(posedge ring_clk);
      repeat (8) @(posedge core_clk);
    end
    programming_busy = 0;
  endtask

  // Messages for other nodes, no-ops and ignored writes, which the node passes on unchanged
  task automatic foreign_traffic();
    int tag;
    ring.lock();
    ring.send_message(2'b00, 6'($urandom()), 8'($urandom()), 8'($urandom()), tag);
    ring.send_message(2'b01, 6'd5, REG_CTRL, 8'h03, tag);
    ring.send_message(2'b10, 6'd9, REG_ID, 8'($urandom()), tag);
    ring.send_message(2'b11, NODE_ID, REG_WIDTH, 8'h77, tag);
    ring.send_message(2'b01, NODE_ID, REG_ID, 8'hFF, tag);
    ring.send_message(2'b01, NODE_ID, 8'h05, 8'hAA, tag);
    ring.send_message(2'b01, NODE_ID, 8'h13, 8'h55, tag);

    // A new first byte in the middle of a message drops the partial one
    ring.send_byte(1, {2'b01, NODE_ID});
    ring.send_byte(0, REG_HEIGHT);
    ring.unlock();
    ring.check_read(REG_HEIGHT);
  endtask

  // Every engine register, those of absent engines too, takes its own value and keeps it through the later
  // writes. Absent engines keep theirs through the run, which must then not change the stream.
  task automatic register_sweep();
    for (int e = 0; e < 5; e++) begin
      for (int k = 0; k < 3; k++) ring.write(engine_group(e) + 8'(k), 8'(8'h31 + 16 * e + 5 * k));
    end
    ring.write(8'h27, 8'hA5);
    for (int e = 0; e < 5; e++) begin
      for (int k = 0; k < 4; k++) ring.check_read(engine_group(e) + 8'(k));
    end
  endtask

  task automatic readback();
    logic [7:0] addresses[] = '{REG_ID, REG_PARAMS, REG_CTRL, REG_WIDTH, REG_HEIGHT, 8'h05, 8'h13, 8'h23, 8'hFF,
                                REG_COMMIT};
    logic [7:0] value;
    foreach (addresses[i]) ring.check_read(addresses[i]);
    for (int i = 0; i < 8; i++) ring.check_read(REG_BASE0 + 8'(i));
    for (int e = 0; e < 5; e++) begin
      for (int k = 0; k < 3; k++) ring.check_read(engine_group(e) + 8'(k));
    end
    ring.read(REG_STATUS, value);
    if (value[1] !== 1'b1 && !core_event_busy) fail($sformatf("STATUS %h: the core holds no published copy", value));
  endtask

  // Resets
  function automatic void arm_event(int kind);
    if (kind == EVENT_CORE_RESET) begin
      core_event_busy = 1;
      reset_effective = 0;
      release_allowed = 0;
    end
    else begin
      ring_event_busy = 1;
      reset_effective = 0;
    end
  endfunction

  task automatic run_event(int kind, bit mid_frame);
    case (kind)
      EVENT_CORE_RESET: core_reset(mid_frame);
      EVENT_RING_RESET: ring_reset(0);
      EVENT_RING_RESET_IN_MESSAGE: ring_reset(1);
      EVENT_BOTH_RESETS: both_resets(mid_frame);
      default: fail($sformatf("unknown event %0d", kind));
    endcase
  endtask

  function automatic bit half_delivered();
    return frame_memory.request_address.size() != 0 && frame_memory.beat >= 16 && frame_memory.beat <= 32;
  endfunction

  // One request is let through and the next held, so a burst is half delivered and a request waits
  task automatic hold_refill();
    int waited = 0;
    frame_memory.request_allowance = 0;
    while (fm_req_valid !== 1'b1 && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    frame_memory.request_allowance = 1;
    while (!(half_delivered() && fm_req_valid === 1'b1) && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!half_delivered()) fail("no refill was in flight for the reset");
  endtask

  task automatic core_reset(bit refill);
    // Only a reset in mid-frame cuts the pixels of the frame
    if (refill) hold_refill();

    // Asserted 2 ns before an edge, as a beat may be on the move
    @(posedge core_clk);
    #(period_ns - 2.0);
    core_rst_n = 0;
    core_in_reset = 1;
    abort_frame = refill;
    $display("note %0t: core reset, %0d beats owed, request waiting %0d", $time, frame_memory.owed(), fm_req_valid);
    repeat (3) @(posedge core_clk);
    frame_memory.note_core_reset();
    reset_effective = 1;
    repeat (30) @(posedge core_clk);
    wait (release_allowed);

    // Released mid-cycle with a pixel, a beat and ready all waiting
    @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1;
    core_in_reset = 0;
    current_session++;
    sink.next_session();
    release_allowed = 0;
    @(posedge core_clk);
    $display("note %0t: first cycle after the core reset: pix_valid %b fm_rsp_valid %b fm_req_valid %b cs_ready %b thru_in_valid %b",
             $time, pix_valid, fm_rsp_valid, fm_req_valid, cs_ready, thru_in_valid);
    repeat (3) @(posedge core_clk);
    frame_memory.request_allowance = -1;
    core_event_busy = 0;
  endtask

  task automatic ring_reset(bit in_message);
    ring.lock();
    if (in_message) begin
      ring.send_byte(1, {2'b01, NODE_ID});
      ring.send_byte(0, REG_CTRL);
    end
    #7.3;
    ring_rst_n = 0;
    ring_in_reset = 1;
    ring.ring_reset();
    if (in_message) $display("note %0t: ring reset inside a message", $time);
    else $display("note %0t: ring reset", $time);
    fork
      begin
        // The rest of the cut message, then a read, both waiting from inside the reset
        if (in_message) ring.send_byte(0, 8'h01);
        ring.unlock();
        ring.check_read(REG_ID);
      end
      begin
        repeat (5) @(posedge ring_clk);
        #13.0;
        ring_rst_n = 1;
        ring_in_reset = 0;
        @(posedge ring_clk);
        $display("note %0t: first cycle after the ring reset: ring_in_valid %b ring_in_first %b", $time, ring_in_valid,
                 ring_in_first);
      end
    join
    ring.check_read(REG_CTRL);
    ring_event_busy = 0;
  endtask

  task automatic both_resets(bit refill);
    if (refill) hold_refill();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    ring_rst_n = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    abort_frame = refill;
    ring.ring_reset();
    $display("note %0t: both resets, %0d beats owed, request waiting %0d", $time, frame_memory.owed(), fm_req_valid);
    reset_effective = 1;
    repeat (20) @(posedge core_clk);
    #1.1;
    ring_rst_n = 1;
    ring_in_reset = 0;
    #23.0;
    core_rst_n = 1;
    core_in_reset = 0;
    current_session++;
    sink.next_session();
    repeat (8) @(posedge ring_clk);
    frame_memory.request_allowance = -1;
    ring_event_busy = 0;
  endtask

  // No port moves while its domain is in reset
  int core_reset_edges = 0;
  always @(posedge core_clk) begin
    bit both;
    both = !core_rst_n && !ring_rst_n;
    if (!core_rst_n) core_reset_edges++;
    else core_reset_edges = 0;
    if (core_reset_edges >= 4 || both) begin
      if (pix_ready !== 1'b0) fail("pix_ready not low during core reset");
      if (cs_valid !== 1'b0) fail("cs_valid not low during core reset");
      if (fm_rsp_ready !== 1'b0) fail("fm_rsp_ready not low during core reset");
      if (fm_req_valid !== 1'b0 && (both || !frame_memory.pending_at_reset))
        fail("fm_req_valid high during core reset without a request from before it");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_in_ready !== 1'b0) fail("ring_in_ready not low during ring reset");
      if (ring_out_valid !== 1'b0) fail("ring_out_valid not low during ring reset");
    end
  end

  // Core handshake outputs change only at core_clk edges (or just after, following the inputs), except when both
  // domains are in reset. A change later in the cycle means a reset reached a port without its synchronizer.
  realtime last_core_edge = 0;
  always @(posedge core_clk) last_core_edge = $realtime;
  always @(pix_ready or cs_valid or fm_rsp_ready or fm_req_valid) begin
    if ($realtime - last_core_edge > 2 * DRIVE_DELAY && $realtime > 0 && (core_rst_n || ring_rst_n) && !scan_mode)
      fail($sformatf("core port handshake changed between core_clk edges (pix_ready %b cs_valid %b fm_rsp_ready %b fm_req_valid %b)",
                     pix_ready, cs_valid, fm_rsp_ready, fm_req_valid));
  end

  // Run
  task automatic start_run();
    frame_count = run_field(RUN_FRAMES);
    last_frame = frame_count - 1;
    programmed = new[frame_count];
    sof_presented_cycle = new[frame_count];
    frame_first_cycle = new[frame_count];
    frame_last_cycle = new[frame_count];
    frame_memory.configure(run_field(RUN_LATENCY_MIN), run_field(RUN_LATENCY_MAX), run_field(RUN_RSP_GAP_PERCENT),
                     run_field(RUN_REQ_STALL_PERCENT));
    sink.start(run_field(RUN_NUM_ENGINES), run_field(RUN_SINK_STALL_PERCENT), run_field(RUN_BOUNDARY_STALLS),
               run_field(RUN_BOUNDARY_STALL_CYCLES));
    ring.num_engines = run_field(RUN_NUM_ENGINES);
    ring.stall_percent = run_field(RUN_RING_STALL_PERCENT);
    pixel_gap_percent = run_field(RUN_PIXEL_GAP_PERCENT);
    boundary_stalls = run_field(RUN_BOUNDARY_STALLS);
    boundary_cycles = run_field(RUN_BOUNDARY_STALL_CYCLES);
    sink.hold_final = run_field(RUN_TEST_MODE) != 0;
  endtask

  task automatic run_frames();
    for (int f = 0; f < frame_count; f++) begin
      int event_before = frame_field(f, FRAME_EVENT_BEFORE);
      if (event_before == EVENT_CORE_RESET) begin
        arm_event(event_before);
        fork
          core_reset(0);
        join_none
        wait (reset_effective);
      end
      else if (event_before != EVENT_NONE) begin
        arm_event(event_before);
        run_event(event_before, 0);
      end
      if (core_event_busy) wait (reset_effective);
      wait (!ring_event_busy);
      if (!programmed[f]) program_frame(f);
      wait (!programming_busy);
      repeat (frame_field(f, FRAME_IDLE_CYCLES)) @(posedge core_clk);
      if (core_event_busy) release_allowed = 1;
      send_junk(frame_field(f, FRAME_JUNK_PIXELS), frame_field(f, FRAME_BUFFER) != 0);
      send_frame(f);
      if (abort_frame) begin
        wait (reset_effective);
        abort_frame = 0;
      end
    end
    wait (!core_event_busy && !ring_event_busy && !programming_busy);
  endtask

  // Where the measured frame lost cycles: first tile, tile-row starts, other tiles
  function automatic void report_stalls(int f);
    int width = frame_field(f, FRAME_WIDTH);
    int tiles = frame_field(f, FRAME_PIXEL_COUNT) / 256;
    longint lost_first = 0;
    longint lost_rows = 0;
    longint lost_other = 0;
    longint worst = 0;
    int worst_tile = 0;
    for (int n = 0; n < tiles; n++) begin
      longint finish = (n + 1 < tiles) ? tile_first_cycle[longint'(f) * 65536 + n + 1] : frame_last_cycle[f] + 1;
      longint lost = finish - tile_first_cycle[longint'(f) * 65536 + n] - 256;
      if (n == 0) lost_first += lost;
      else if (n % width == 0) lost_rows += lost;
      else lost_other += lost;
      if (lost > worst) begin
        worst = lost;
        worst_tile = n;
      end
    end
    $display("note: frame %0d waited %0d cycles for pix_sof to be taken, then lost %0d cycles in tile 0, %0d at tile-row starts, %0d in other tiles (worst tile %0d, %0d)",
             f, frame_first_cycle[f] - sof_presented_cycle[f] - 1, lost_first, lost_rows, lost_other, worst_tile, worst);
  endfunction

  task automatic finish_run();
    int idle = 0;
    int words = sink.words_received;
    int coded_last = 0;
    logic [7:0] value;

    // Whole stream of the last session
    while (!sink.session_complete() && idle < 40000) begin
      @(posedge core_clk);
      if (sink.words_received != words) begin
        words = sink.words_received;
        idle = 0;
      end
      else idle++;
    end
    if (!sink.session_complete())
      fail($sformatf("stream stopped after %0d of %0d words of session %0d", sink.expected_index,
                     session_words[current_session], current_session));

    // Drain of the last frame with nothing behind it
    if (run_field(RUN_DRAIN_LIMIT) != 0 && sink.session_complete()) begin
      longint drain = sink.session_done_cycle - last_pixel_cycle;
      $display("note: last word %0d cycles after the last pixel (limit %0d)", drain, run_field(RUN_DRAIN_LIMIT));
      if (drain > run_field(RUN_DRAIN_LIMIT))
        fail($sformatf("last word left %0d cycles after the last pixel, limit %0d", drain, run_field(RUN_DRAIN_LIMIT)));
    end

    // Frame memory and ring settle
    for (int i = 0; i < 4000 && (frame_memory.owed() != 0 || frame_memory.request_waiting); i++) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    ring.wait_forwarded();

    // Status seen from the ring, after its crossing has refreshed
    repeat (32) @(posedge ring_clk);
    ring.read(REG_FRAMES, value);
    if (value !== 8'(run_field(RUN_LAST_FRAMES)))
      fail($sformatf("FRAMES reads %0d, expected %0d", value, run_field(RUN_LAST_FRAMES)));
    ring.read(REG_STATUS, value);
    if (value !== {6'b0, 1'b1, 1'(run_field(RUN_LAST_PREV_VALID))})
      fail($sformatf("STATUS reads %h, expected %h", value, {6'b0, 1'b1, 1'(run_field(RUN_LAST_PREV_VALID))}));

    // Decoded frames of the last session
    for (int f = 0; f < frame_count; f++)
      if (frame_field(f, FRAME_SESSION) == current_session && frame_field(f, FRAME_CODED) != 0) coded_last++;
    if (sink.frames_in_session != coded_last)
      fail($sformatf("decoder rebuilt %0d frames of the last session, expected %0d", sink.frames_in_session, coded_last));
    if (current_session != run_field(RUN_SESSIONS) - 1)
      fail($sformatf("run ended in session %0d of %0d", current_session, run_field(RUN_SESSIONS)));
    frame_memory.final_check();
    if (thru.words_checked == 0) fail("no pass-through word checked");

    if (sink.mismatches != 0) $display("note: %0d stream words differ from the expected stream", sink.mismatches);

    // Figures
    $display("note: %0d pixels, %0d stream words, %0d tiles and %0d frames decoded, %0d packets dropped at cs_first",
             pixels_accepted, sink.words_received, sink.decoder.decoded_tiles, sink.decoder.decoded_frames,
             sink.decoder.dropped_packets);
    $display("note: %0d refill requests, %0d ring messages, %0d pass-through words",
             frame_memory.requests_accepted, ring.messages_forwarded, thru.words_checked);
    if (run_field(RUN_MEASURE) != 0) begin
      longint span = frame_last_cycle[last_frame] - frame_first_cycle[last_frame] + 1;
      real rate = real'(frame_field(last_frame, FRAME_PIXEL_COUNT)) / real'(span);
      report_stalls(last_frame);
      $display("FIGURE pixels_per_cycle %0.4f", rate);
    end
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // Status refresh at the ports
  // The last word of the run is taken at the edge after a refresh, and core_clk stops before the next one. Reads
  // during the stop return the count of that refresh, which leaves the last frame out.
  task automatic refresh_stop_check();
    logic [7:0] value;
    int counted = run_field(RUN_LAST_FRAMES) - 1;
    wait (sink.final_waiting);
    @(status_refresh_edge);
    #(DRIVE_DELAY);
    sink.hold_final = 0;
    while (!sink.session_complete()) @(posedge core_clk);
    if (sink.session_done_cycle != refresh_cycle + 1)
      fail($sformatf("last word taken at cycle %0d, not at the one after the refresh at %0d", sink.session_done_cycle,
                     refresh_cycle));
    repeat (22) @(posedge core_clk);
    core_clock_stopped = 1;
    $display("note %0t: core_clk stopped after refresh %0d, which counted %0d frames", $time, status_refreshes, counted);
    ring.read(REG_FRAMES, value);
    if (value !== 8'(counted))
      fail($sformatf("FRAMES reads %0d with core_clk stopped, expected %0d from the last refresh", value, counted));
    ring.read(REG_STATUS, value);
    if (value !== {6'b0, 1'b1, 1'(run_field(RUN_LAST_PREV_VALID))})
      fail($sformatf("STATUS reads %h with core_clk stopped", value));
    core_clock_stopped = 0;
  endtask

  // Test mode
  task automatic check_core_ports_closed(string cause);
    if (pix_ready !== 1'b0 || cs_valid !== 1'b0 || fm_rsp_ready !== 1'b0 || fm_req_valid !== 1'b0)
      fail($sformatf("core port open at once after %s fell in test mode (pix_ready %b cs_valid %b fm_rsp_ready %b fm_req_valid %b)",
                     cause, pix_ready, cs_valid, fm_rsp_ready, fm_req_valid));
  endtask

  task automatic check_ring_ports_closed(string cause);
    if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
      fail($sformatf("ring port open at once after %s fell in test mode", cause));
  endtask

  // A byte offered from the release is taken at edge 2, since ring_in_ready rises at edge 1
  task automatic check_ring_release(realtime edge_before);
    #(edge_before + 39.0 - $realtime);
    if (ring_in_ready !== 1'b0) fail("ring_in_ready high before edge 1 after a ring reset in test mode");
    #40.0;
    if (ring_in_ready !== 1'b1) fail("ring_in_ready low before edge 2 after a ring reset in test mode");
  endtask

  // Release with a pixel offered. Nothing is owed, so the guard keeps fm_rsp_ready low up to edge 1.
  task automatic test_mode_core_release();
    @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1;
    core_in_reset = 0;
    pix_valid = 1;
    pix_sof = 0;
    pix_data = 24'h5A5A5A;
    #0.5;
    if (fm_rsp_ready !== 1'b0) fail("fm_rsp_ready high right after a core reset in test mode, with nothing owed");
    #(period_ns * 0.6 - 1.0);
    if (fm_rsp_ready !== 1'b0) fail("fm_rsp_ready high before edge 1 after a core reset in test mode");
    if (pix_ready !== 1'b0) fail("pix_ready high before edge 1 after a core reset in test mode");
    repeat (250) begin
      @(posedge core_clk);
      if (pix_ready !== 1'b0) begin
        fail("pix_ready high during the cache clear after a core reset in test mode");
        break;
      end
    end
    pix_valid <= #DRIVE_DELAY 0;
  endtask

  // Just after a refresh that lowers the status toggle, so the ring side reads 0 until the next one
  task automatic test_mode_ring_reset();
    logic [7:0] value;
    realtime edge_before;
    realtime last_byte_time;
    realtime next_refresh;
    do @(status_refresh_edge); while (status_refreshes % 2 != 0);
    next_refresh = refresh_time + 32 * period_ns;
    @(posedge ring_clk);
    edge_before = $realtime;

    // A pulse between two ring_clk edges
    #5.0;
    ring_rst_n = 0;
    ring_in_reset = 1;
    ring.ring_reset();
    $display("note %0t: ring reset in test mode after refresh %0d", $time, status_refreshes);
    #1.0;
    check_ring_ports_closed("ring_rst_n");
    #9.0;
    ring_rst_n = 1;
    ring_in_reset = 0;
    fork
      ring.read(REG_FRAMES, value);
      begin
        check_ring_release(edge_before);
        repeat (3) begin
          do @(posedge ring_clk); while (!(ring_in_valid === 1'b1 && ring_in_ready === 1'b1));
        end
        last_byte_time = $realtime;
      end
    join
    if (last_byte_time >= next_refresh) fail("the first read after the ring reset came after the next refresh");
    if (value !== 8'h00)
      fail($sformatf("FRAMES reads %0d right after a ring reset with the status toggle low, expected 0", value));

    // The next refresh reaches the ring side
    repeat (12) @(posedge ring_clk);
    ring.read(REG_FRAMES, value);
    if (value !== 8'(run_field(RUN_LAST_FRAMES)))
      fail($sformatf("FRAMES reads %0d after the next refresh, expected %0d", value, run_field(RUN_LAST_FRAMES)));
    ring.check_read(REG_CTRL);
  endtask

  task automatic test_mode_core_reset();
    logic [7:0] value;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    core_in_reset = 1;
    $display("note %0t: core reset in test mode", $time);
    #0.5;
    check_core_ports_closed("core_rst_n");
    repeat (4) @(posedge core_clk);
    test_mode_core_release();

    // FRAMES restarts at 0 with the first refresh
    repeat (8) @(posedge ring_clk);
    ring.read(REG_FRAMES, value);
    if (value !== 8'h00) fail($sformatf("FRAMES reads %0d after a core reset in test mode, expected 0", value));
    ring.read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS reads %h after a core reset in test mode, expected bit 0 low", value));
  endtask

  task automatic test_mode_both_resets();
    realtime edge_before;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    ring_rst_n = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    ring.ring_reset();
    $display("note %0t: both resets in test mode", $time);
    #0.5;
    check_core_ports_closed("both resets");
    check_ring_ports_closed("both resets");
    repeat (6) @(posedge core_clk);

    // Ring first, with a read waiting, then the core two core_clk edges later
    @(posedge ring_clk);
    edge_before = $realtime;
    #13.0;
    ring_rst_n = 1;
    ring_in_reset = 0;
    fork
      ring.check_read(REG_ID);
      check_ring_release(edge_before);
      begin
        @(posedge core_clk);
        test_mode_core_release();
      end
    join
  endtask

  task automatic test_mode_checks();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    scan_mode = 1;
    ring.gap_percent = 0;
    $display("note %0t: test mode, scan_en low", $time);
    repeat (4) @(posedge ring_clk);
    test_mode_ring_reset();
    test_mode_core_reset();
    test_mode_both_resets();
  endtask

  initial begin
    int seed;
    errors = 0;
    current_session = 0;
    core_cycle = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    load_case();
    start_run();
    fork
      begin
        #(1000.0 * run_field(RUN_TIMEOUT_US));
        finish_fail($sformatf("watchdog: run longer than %0d us", run_field(RUN_TIMEOUT_US)));
      end
    join_none

    // Power-on reset of both domains, released apart
    #100.3;
    ring_rst_n = 1;
    ring_in_reset = 0;
    #61.9;
    core_rst_n = 1;
    core_in_reset = 0;
    repeat (6) @(posedge ring_clk);
    ring.check_read(REG_ID);
    ring.check_read(REG_PARAMS);
    ring.check_read(REG_FRAMES);
    if (errors != 0) finish_fail($sformatf("register ring or NUM_ENGINES (%0d in the cases) does not match",
                                           run_field(RUN_NUM_ENGINES)));
    if (run_field(RUN_REGISTER_SWEEP) != 0) register_sweep();

    run_frames();
    if (run_field(RUN_TEST_MODE) != 0) refresh_stop_check();
    finish_run();
    if (run_field(RUN_TEST_MODE) != 0) test_mode_checks();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
