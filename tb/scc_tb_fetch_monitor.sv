`timescale 1ns / 1ps

// Frame-memory requests around a frame's fetch stop, for the bench's further runs (make bench-more), bound into
// the top. The interface, Frame memory: the fetch of a frame stops at the edge after the one at which the core takes
// the next frame's pixel with pix_sof high, or finds it presented with no frame open. After that edge the port
// presents at most one more request of the stopped frame, the one waiting for fm_req_ready or, with none waiting,
// one new at that edge; every later request is a tile of the frame whose fetch has started since.
// The stop and the next frame's start, its base and its size are read from the core's frame_stop, frame_start,
// frame_base, frame_width, frame_height and frame_fetch. A request is new at an edge when fm_req_valid is high
// after it and was low before it or was taken at it. Each check prints an ERROR line.
module scc_tb_fetch_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_ready,
  input  logic        pix_sof,
  input  logic        frame_stop,
  input  logic        frame_start,
  input  logic        frame_fetch,
  input  logic [27:0] frame_base,
  input  logic [7:0]  frame_width,
  input  logic [7:0]  frame_height,
  input  logic        fm_req_valid,
  input  logic        fm_req_ready,
  input  logic [27:0] fm_req_addr
);
  longint edge_number = 0;
  longint stop_edge = -1;
  longint take_edge = -1;
  longint take_check = -1;
  longint checked_take = -1;
  bit fetch_running = 0;
  bit fetch_stopped = 0;
  longint region_base = 0;
  longint region_tiles = 0;
  bit valid_before = 0;
  bit taken_before = 0;
  int stops = 0;
  int waiting_at_stop = 0;
  int new_at_stop = 0;
  int new_requests = 0;
  int sof_taken = 0;
  int errors = 0;

  function automatic void error(string text);
    errors++;
    $display("ERROR %0t: fetch stop: %s", $time, text);
  endfunction

  always @(posedge clk) begin
    edge_number++;
    if (rst_n !== 1'b1) begin
      fetch_running = 0;
      fetch_stopped = 0;
      stop_edge = -1;
      take_check = -1;
      valid_before = 0;
      taken_before = 0;
    end else begin
      // A request new at the edge before this one, judged by the state after that edge
      if (fm_req_valid === 1'b1 && (!valid_before || taken_before)) begin
        longint address;
        address = longint'(fm_req_addr);
        new_requests++;
        if (fetch_stopped && edge_number - 1 == stop_edge)
          new_at_stop++;
        else if (fetch_stopped)
          error($sformatf("request %h new %0d edges after the fetch stopped, before the next frame's fetch started",
                          fm_req_addr, edge_number - 1 - stop_edge));
        else if (!fetch_running)
          error($sformatf("request %h new while no frame's fetch runs", fm_req_addr));
        else if (address < region_base || address >= region_base + 48 * region_tiles
                 || (address - region_base) % 48 != 0)
          error($sformatf("request %h is not a tile of the frame whose fetch runs (base %h, %0d tiles)",
                          fm_req_addr, region_base, region_tiles));
      end
      valid_before = fm_req_valid === 1'b1;
      taken_before = fm_req_valid === 1'b1 && fm_req_ready === 1'b1;

      // The fetch stops at this edge, or the next frame's fetch starts at it
      if (frame_stop === 1'b1) begin
        stops++;
        fetch_stopped = 1;
        fetch_running = 0;
        stop_edge = edge_number;
        if (fm_req_valid === 1'b1 && fm_req_ready !== 1'b1) waiting_at_stop++;
      end
      if (frame_start === 1'b1) begin
        fetch_stopped = 0;
        fetch_running = frame_fetch === 1'b1;
        region_base = longint'(frame_base);
        region_tiles = longint'(frame_width) * longint'(frame_height);
      end

      // Each pixel with pix_sof taken has its stop no later than the edge after the one that takes it
      if (take_check == edge_number) begin
        if (stop_edge <= checked_take + 1)
          error($sformatf("no fetch stop by the edge after the one that took a pixel with pix_sof (edge %0d)",
                          take_edge));
        checked_take = take_edge;
        take_check = -1;
      end
      if (pix_valid === 1'b1 && pix_ready === 1'b1 && pix_sof === 1'b1) begin
        sof_taken++;
        take_edge = edge_number;
        take_check = edge_number + 1;
      end
    end
  end

  final begin
    $display("note: fetch stop monitor: %0d stops, %0d pixels with pix_sof taken, %0d requests, %s",
             stops, sof_taken, new_requests,
             $sformatf("a request waiting at %0d stops and one new at %0d, %0d errors", waiting_at_stop, new_at_stop,
                       errors));
  end
endmodule

bind privas_scc scc_tb_fetch_monitor u_fetch_monitor (
  .clk         (core_clk),
  .rst_n       (core_rst_n),
  .pix_valid   (pix_valid),
  .pix_ready   (pix_ready),
  .pix_sof     (pix_sof),
  .frame_stop  (frame_stop),
  .frame_start (frame_start),
  .frame_fetch (frame_fetch),
  .frame_base  (frame_base),
  .frame_width (frame_width),
  .frame_height(frame_height),
  .fm_req_valid(fm_req_valid),
  .fm_req_ready(fm_req_ready),
  .fm_req_addr (fm_req_addr)
);
