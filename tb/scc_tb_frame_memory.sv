`timescale 1ns / 1ps

// Frame-memory responder with read latency, gaps and port protocol checks
module scc_tb_frame_memory (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         fm_req_valid,
  output logic         fm_req_ready,
  input  logic [27:0]  fm_req_addr,
  input  logic [5:0]   fm_req_len,
  output logic         fm_rsp_valid,
  input  logic         fm_rsp_ready,
  output logic [127:0] fm_rsp_data
);
  import scc_tb_pkg::*;

  logic [127:0] memory[int];
  bit tile_written[int];

  // Timing knobs (request_allowance -1 takes any number of requests)
  int latency_min = 20;
  int latency_max = 60;
  int gap_percent = 0;
  int stall_percent = 0;
  int hold_requests = 0;
  int hold_responses = 0;
  int request_allowance = -1;

  // Accepted requests in order
  int request_address[$];
  longint request_due[$];
  int beat = 0;
  int requests_accepted = 0;
  int beats_delivered = 0;
  int beats_flushed = 0;

  // Request waiting for ready, as seen at the last edge
  bit request_waiting = 0;
  logic [27:0] waiting_address;
  logic [5:0] waiting_length;

  // Response beat presented and not yet taken
  bit beat_waiting = 0;
  logic [127:0] waiting_data;

  // Tiles the current frame may read: the previous frame's buffer, when it has PREV_VALID and a previous-frame engine
  bit refill_allowed = 0;
  int refill_base = 0;
  int refill_tiles = 0;

  // The frame before may still fetch its own columns until the next frame starts, a cut frame too
  bit earlier_allowed = 0;
  int earlier_base = 0;
  int earlier_tiles = 0;

  // Guard after a core reset alone
  bit draining = 0;
  bit pending_at_reset = 0;
  logic [27:0] pending_address;

  initial begin
    fm_req_ready = 0;
    fm_rsp_valid = 0;
    fm_rsp_data = '0;
  end

  function automatic int owed();
    return 48 * request_address.size() - beat;
  endfunction

  function automatic void configure(int minimum, int maximum, int gaps, int stalls);
    latency_min = minimum;
    latency_max = maximum;
    gap_percent = gaps;
    stall_percent = stalls;
  endfunction

  function automatic void stall(int cycles);
    if (cycles > hold_requests) hold_requests = cycles;
    if (cycles > hold_responses) hold_responses = cycles;
  endfunction

  // Capture writes each pixel into the 384-bit row vector of its tile row
  function automatic void write_pixel(int base, int index, logic [23:0] pixel);
    int tile_number = index / 256;
    int row = (index % 256) / 16;
    int column = index % 16;
    int address = base + 48 * tile_number + 3 * row;
    logic [383:0] line;
    for (int part = 0; part < 3; part++) begin
      line[128 * part +: 128] = memory.exists(address + part) ? memory[address + part] : '0;
    end
    line[24 * column +: 24] = pixel;
    for (int part = 0; part < 3; part++) memory[address + part] = line[128 * part +: 128];
    if (index % 256 == 255) tile_written[base + 48 * tile_number] = 1;
  endfunction

  function automatic void start_frame(bit allowed, int base, int tiles);
    earlier_allowed = refill_allowed;
    earlier_base = refill_base;
    earlier_tiles = refill_tiles;
    refill_allowed = allowed;
    refill_base = base;
    refill_tiles = tiles;
  endfunction

  function automatic void note_core_reset();
    draining = 1;
    pending_at_reset = request_waiting;
    pending_address = waiting_address;
    $display("note %0t: core reset with %0d beats owed (beat %0d of %0d requests), request waiting %0d",
             $time, owed(), beat, request_address.size(), request_waiting);
  endfunction

  // The DRAM controller is reset together with the whole chip
  function automatic void flush();
    beats_flushed += owed();
    request_address.delete();
    request_due.delete();
    beat = 0;
    beat_waiting = 0;
    request_waiting = 0;
    draining = 0;
    pending_at_reset = 0;
  endfunction

  always @(posedge core_clk) begin
    bit both_in_reset;
    both_in_reset = !core_rst_n && !ring_rst_n;

    // Request port
    if (request_waiting && !both_in_reset) begin
      if (!fm_req_valid) fail($sformatf("fm_req_valid dropped before ready (address %h)", waiting_address));
      else if (fm_req_addr != waiting_address || fm_req_len != waiting_length)
        fail($sformatf("fm_req address/len changed while waiting: %h/%0d -> %h/%0d",
                       waiting_address, waiting_length, fm_req_addr, fm_req_len));
    end
    if (fm_req_valid === 1'b1 && fm_req_ready) begin
      int address;
      bit old_request;
      address = int'(fm_req_addr);
      old_request = draining && pending_at_reset && address == int'(pending_address);
      if (old_request) begin
        pending_at_reset = 0;
      end
      else begin
        if (draining && pending_at_reset)
          fail($sformatf("new frame-memory request %h accepted before the one held across the core reset", address));
        else if (draining && owed() != 0)
          fail($sformatf("new frame-memory request %h accepted while %0d beats from before the core reset are owed",
                         address, owed()));
        if (earlier_allowed && address >= earlier_base && address < earlier_base + 48 * earlier_tiles
            && (address - earlier_base) % 48 == 0)
          ;
        else if (!refill_allowed)
          fail($sformatf("frame-memory request %h for a frame without PREV_VALID or a previous-frame engine", address));
        else if (address < refill_base || address >= refill_base + 48 * refill_tiles || (address - refill_base) % 48 != 0)
          fail($sformatf("frame-memory request %h is not a tile of the previous frame at %h (%0d tiles)",
                         address, refill_base, refill_tiles));
      end
      if (fm_req_len != 6'd48) fail($sformatf("fm_req_len %0d, expected 48", fm_req_len));
      if (!tile_written.exists(address))
        fail($sformatf("frame-memory request %h is not the start of a tile the bench has written", address));
      if (request_allowance > 0) request_allowance--;
      request_address.push_back(address);
      request_due.push_back(core_cycle + $urandom_range(latency_max, latency_min));
      requests_accepted++;
    end
    request_waiting = (fm_req_valid === 1'b1) && !fm_req_ready && !both_in_reset;
    waiting_address = fm_req_addr;
    waiting_length = fm_req_len;

    // Response port
    if (beat_waiting && fm_rsp_ready === 1'b1) begin
      beat_waiting = 0;
      beats_delivered++;
      beat++;
      if (beat == 48) begin
        void'(request_address.pop_front());
        void'(request_due.pop_front());
        beat = 0;
      end
    end
    if (draining && owed() == 0 && !pending_at_reset && core_rst_n) begin
      draining = 0;
      $display("note %0t: frame-memory guard drained", $time);
    end
    if (both_in_reset) flush();

    // Drive the next cycle
    if (hold_requests > 0) hold_requests--;
    if (hold_responses > 0) hold_responses--;
    fm_req_ready <= #DRIVE_DELAY request_allowance != 0 && hold_requests == 0 && $urandom_range(99) >= stall_percent;
    if (!beat_waiting && request_address.size() != 0 && core_cycle >= request_due[0] && hold_responses == 0) begin
      // Keep a beat ready through a core reset, so it is there in the first cycle after
      if (core_in_reset || $urandom_range(99) >= gap_percent) begin
        int address;
        address = request_address[0] + beat;
        waiting_data = memory.exists(address) ? memory[address] : {4{32'hDEADBEEF}};
        beat_waiting = 1;
      end
    end
    fm_rsp_valid <= #DRIVE_DELAY beat_waiting;
    fm_rsp_data <= #DRIVE_DELAY beat_waiting ? waiting_data : {4{32'h0BAD0BAD}};
  end

  function automatic void final_check();
    if (owed() != 0 || request_waiting)
      fail($sformatf("frame memory: %0d beats still owed, request waiting %0d at the end", owed(), request_waiting));
    if (beats_delivered + beats_flushed != 48 * requests_accepted)
      fail($sformatf("frame memory: %0d beats delivered and %0d flushed for %0d requests",
                     beats_delivered, beats_flushed, requests_accepted));
  endfunction

endmodule
