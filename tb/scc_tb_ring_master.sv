`timescale 1ns / 1ps

// Register-ring master: sends messages, checks what the node forwards and keeps the staged registers
module scc_tb_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  input  logic       ring_in_ready,
  output logic       ring_in_first,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  output logic       ring_out_ready,
  input  logic       ring_out_first,
  input  logic [7:0] ring_out_data
);
  import scc_tb_pkg::*;

  logic [7:0] staged[256];
  int num_engines = 4;
  int stall_percent = 0;
  int gap_percent = 20;

  // Messages the node must forward, in order, as {byte 0, byte 1, byte 2}
  logic [23:0] expected[$];
  bit expected_own_read[$];
  int expected_tag[$];

  // Forwarded message assembly
  logic [7:0] received[3];
  int received_count = 0;
  bit out_waiting = 0;
  logic [8:0] out_word;

  logic [7:0] read_result[int];
  int next_tag = 0;
  int messages_forwarded = 0;
  bit busy = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_first = 0;
    ring_in_data = 0;
    ring_out_ready = 0;
    defaults();
  end

  function automatic void defaults();
    foreach (staged[a]) staged[a] = 8'h00;
    staged[REG_WIDTH] = 8'h01;
    staged[REG_HEIGHT] = 8'h01;
  endfunction

  function automatic bit is_rw(logic [7:0] address);
    if (address == REG_CTRL || address == REG_WIDTH || address == REG_HEIGHT) return 1;
    if (address >= REG_BASE0 && address <= 8'h0F) return 1;
    for (int e = 0; e < 5; e++) begin
      if (address >= engine_group(e) && address <= engine_group(e) + 8'd2) return 1;
    end
    return 0;
  endfunction

  // Value a read must return, or -1 where it depends on the core
  function automatic int predicted(logic [7:0] address);
    if (address == REG_ID) return int'(ID_VALUE);
    if (address == REG_PARAMS) return num_engines;
    if (address == REG_STATUS || address == REG_FRAMES) return -1;
    if (is_rw(address)) return int'(staged[address]);
    return 0;
  endfunction

  // Messages inside the node are lost with its reset
  function automatic void ring_reset();
    defaults();
    expected.delete();
    expected_own_read.delete();
    expected_tag.delete();
    received_count = 0;
    out_waiting = 0;
  endfunction

  task automatic lock();
    do wait (!busy); while (busy);
    busy = 1;
  endtask

  task automatic unlock();
    busy = 0;
  endtask

  // Present a byte now and hold it until the node takes it
  task automatic send_byte(logic first, logic [7:0] data);
    ring_in_valid <= #DRIVE_DELAY 1;
    ring_in_first <= #DRIVE_DELAY first;
    ring_in_data <= #DRIVE_DELAY data;
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    ring_in_valid <= #DRIVE_DELAY 0;
    ring_in_first <= #DRIVE_DELAY 0;
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) repeat ($urandom_range(2, 1)) @(posedge ring_clk);
  endtask

  // Returns the tag under which the response of an own read will be filed
  task automatic send_message(logic [1:0] command, logic [5:0] node, logic [7:0] address, logic [7:0] data,
                              output int tag);
    bit own = (node == NODE_ID);
    tag = next_tag++;
    expected_tag.push_back(tag);
    if (command == 2'b10 && own) begin
      expected.push_back({2'b11, node, address, 8'h00});
      expected_own_read.push_back(1);
    end
    else begin
      expected.push_back({command, node, address, data});
      expected_own_read.push_back(0);
    end
    if (command == 2'b01 && own && is_rw(address)) staged[address] = data;
    send_byte(1, {command, node});
    send_byte(0, address);
    send_byte(0, data);
  endtask

  task automatic write(logic [7:0] address, logic [7:0] data);
    int tag;
    lock();
    send_message(2'b01, NODE_ID, address, data, tag);
    unlock();
  endtask

  task automatic read(logic [7:0] address, output logic [7:0] value);
    int tag;
    lock();
    send_message(2'b10, NODE_ID, address, 8'($urandom()), tag);
    unlock();
    for (int cycles = 0; cycles < 4000 && !read_result.exists(tag); cycles++) @(posedge ring_clk);
    if (!read_result.exists(tag)) begin
      fail($sformatf("ring read of %h returned nothing", address));
      value = 8'h00;
    end
    else begin
      value = read_result[tag];
      read_result.delete(tag);
    end
  endtask

  task automatic check_read(logic [7:0] address);
    logic [7:0] value;
    int expect_value = predicted(address);
    read(address, value);
    if (expect_value >= 0 && value !== 8'(expect_value))
      fail($sformatf("register %h reads %h, expected %h", address, value, 8'(expect_value)));
  endtask

  task automatic wait_forwarded();
    int cycles = 0;
    while (expected.size() != 0 && cycles < 2000) begin
      @(posedge ring_clk);
      cycles++;
    end
    if (expected.size() != 0) fail($sformatf("ring node forwarded nothing for 2000 cycles, %0d messages due", expected.size()));
  endtask

  // Forwarded bytes and the node's output protocol
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      received_count = 0;
      out_waiting = 0;
    end
    else begin
      if (out_waiting && (ring_out_valid !== 1'b1 || {ring_out_first, ring_out_data} !== out_word))
        fail("ring_out byte dropped or changed before ready");
      if (ring_out_valid === 1'b1 && ring_out_ready) begin
        out_waiting = 0;
        if (ring_out_first !== (received_count == 0))
          fail($sformatf("ring_out_first %b on byte %0d of a message", ring_out_first, received_count));
        if (ring_out_first === 1'b1) received_count = 0;
        received[received_count] = ring_out_data;
        received_count++;
        if (received_count == 3) begin
          received_count = 0;
          messages_forwarded++;
          check_message();
        end
      end
      else begin
        out_waiting = (ring_out_valid === 1'b1);
        out_word = {ring_out_first, ring_out_data};
      end
    end
    ring_out_ready <= #DRIVE_DELAY $urandom_range(99) >= stall_percent;
  end

  function automatic void check_message();
    logic [23:0] message = {received[0], received[1], received[2]};
    logic [23:0] due;
    bit own_read;
    int tag;
    if (expected.size() == 0) begin
      fail($sformatf("ring node forwarded an unexpected message %h", message));
      return;
    end
    due = expected.pop_front();
    own_read = expected_own_read.pop_front();
    tag = expected_tag.pop_front();
    if (own_read) begin
      if (message[23:8] !== due[23:8]) fail($sformatf("read response %h, expected %h..", message, due[23:8]));
      read_result[tag] = message[7:0];
    end
    else if (message !== due) begin
      fail($sformatf("ring node forwarded %h, expected %h", message, due));
    end
  endfunction

endmodule
