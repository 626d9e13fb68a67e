// Register ring node and register file on ring_clk, with the crossings to and from core_clk.
// Bytes are assembled into three-byte messages, a message for this node is performed, and every message leaves
// through a three-byte output buffer. A commit loads the staged registers into a held bank and flips a toggle that
// the core synchronizes before it captures the bank, and the toggle flips again every four ring cycles while the core
// holds no copy. Status goes back the same way, refreshed by the core every 32 core cycles.
module scc_ring
  import scc_pkg::*;
#(
  parameter logic [5:0] NODE_ID = 6'd1,
  parameter int NUM_ENGINES = 4
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic       ring_in_first,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  input  logic       ring_out_ready,
  output logic       ring_out_first,
  output logic [7:0] ring_out_data,
  output cfg_t       cfg_core,
  output logic       cfg_present,
  input  logic       status_frame_done,
  input  logic       status_prev_valid
);

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_PARAMS = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_WIDTH = 8'h03;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h04;
  localparam logic [7:0] ADDRESS_BASE0 = 8'h08;
  localparam logic [7:0] ADDRESS_BASE1 = 8'h0C;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h20;
  localparam logic [7:0] ADDRESS_STATUS = 8'h21;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h22;

  // Engine 4 would fall on COMMIT, STATUS and FRAMES at 0x20, so its group moves to 0x24
  localparam logic [NUM_ENGINES_MAX-1:0][7:0] ENGINE_ADDRESS = {8'h24, 8'h1C, 8'h18, 8'h14, 8'h10};

  localparam logic [7:0] IDENTITY = 8'h5C;
  localparam logic [7:0] PARAMETERS = {4'h0, 1'b0, 3'(NUM_ENGINES)};

  localparam logic [1:0] COMMAND_WRITE = 2'b01;
  localparam logic [1:0] COMMAND_READ = 2'b10;
  localparam logic [1:0] COMMAND_RESPONSE = 2'b11;

  // Published fields, without the engines beyond NUM_ENGINES
  typedef struct packed {
    logic                        enable;
    logic                        palette_en;
    logic [7:0]                  width;
    logic [7:0]                  height;
    logic [27:0]                 base0;
    logic [27:0]                 base1;
    logic [NUM_ENGINES-1:0]      eng_en;
    logic [NUM_ENGINES-1:0]      eng_this;
    logic [NUM_ENGINES-1:0][7:0] eng_dx;
    logic [NUM_ENGINES-1:0][7:0] eng_dy;
  } bank_t;

  localparam bank_t BANK_DEFAULT = '{width: 8'd1, height: 8'd1, default: '0};

  localparam int STATUS_BITS = 9;

  // Ring domain

  // Ports stay closed until the first cycle after reset
  logic ring_running;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  // Message assembly
  logic [1:0] in_position;
  logic [7:0] in_header;
  logic [7:0] in_address;
  logic       out_busy;
  logic       in_accept;
  logic       message_done;

  assign ring_in_ready = ring_running && (in_position != 2'd2 || !out_busy);
  assign in_accept = ring_in_valid && ring_in_ready;
  assign message_done = in_accept && !ring_in_first && in_position == 2'd2;

  // A byte without the first flag while no message is open is dropped
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_position <= 2'd0;
    end else if (in_accept) begin
      if (ring_in_first) begin
        in_position <= 2'd1;
      end else if (in_position == 2'd1) begin
        in_position <= 2'd2;
      end else begin
        in_position <= 2'd0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_accept && ring_in_first) begin
      in_header <= ring_in_data;
    end
    if (in_accept && !ring_in_first && in_position == 2'd1) begin
      in_address <= ring_in_data;
    end
  end

  // Message decode
  logic [1:0] command;
  logic       for_node;
  logic       write_hit;
  logic       read_hit;
  logic       commit;

  assign command = in_header[7:6];
  assign for_node = (in_header[5:0] == NODE_ID);
  assign write_hit = message_done && for_node && command == COMMAND_WRITE;
  assign read_hit = message_done && for_node && command == COMMAND_READ;
  assign commit = write_hit && in_address == ADDRESS_COMMIT;

  // Staged registers
  logic [7:0]                      control_register;
  logic [7:0]                      width_register;
  logic [7:0]                      height_register;
  logic [3:0][7:0]                 base0_register;
  logic [3:0][7:0]                 base1_register;
  logic [NUM_ENGINES_MAX-1:0][7:0] engine_control;
  logic [NUM_ENGINES_MAX-1:0][7:0] engine_dx;
  logic [NUM_ENGINES_MAX-1:0][7:0] engine_dy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_register <= 8'h00;
      width_register <= 8'h01;
      height_register <= 8'h01;
      base0_register <= '0;
      base1_register <= '0;
      engine_control <= '0;
      engine_dx <= '0;
      engine_dy <= '0;
    end else if (write_hit) begin
      if (in_address == ADDRESS_CONTROL) begin
        control_register <= ring_in_data;
      end
      if (in_address == ADDRESS_WIDTH) begin
        width_register <= ring_in_data;
      end
      if (in_address == ADDRESS_HEIGHT) begin
        height_register <= ring_in_data;
      end
      for (int i = 0; i < 4; i++) begin
        if (in_address == ADDRESS_BASE0 + 8'(i)) begin
          base0_register[i] <= ring_in_data;
        end
        if (in_address == ADDRESS_BASE1 + 8'(i)) begin
          base1_register[i] <= ring_in_data;
        end
      end
      for (int e = 0; e < NUM_ENGINES_MAX; e++) begin
        if (in_address == ENGINE_ADDRESS[e]) begin
          engine_control[e] <= ring_in_data;
        end
        if (in_address == ENGINE_ADDRESS[e] + 8'd1) begin
          engine_dx[e] <= ring_in_data;
        end
        if (in_address == ENGINE_ADDRESS[e] + 8'd2) begin
          engine_dy[e] <= ring_in_data;
        end
      end
    end
  end

  // Status copy from the core
  logic [STATUS_BITS-1:0] status_copy;
  logic [7:0]             ring_frames;
  logic                   ring_prev_valid;
  logic                   present_sync;

  assign {ring_frames, ring_prev_valid} = status_copy;

  // Register read
  logic [7:0] read_value;

  always_comb begin
    read_value = 8'h00;
    case (in_address)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_PARAMS: read_value = PARAMETERS;
      ADDRESS_CONTROL: read_value = control_register;
      ADDRESS_WIDTH: read_value = width_register;
      ADDRESS_HEIGHT: read_value = height_register;
      ADDRESS_STATUS: read_value = {6'b0, present_sync, ring_prev_valid};
      ADDRESS_FRAMES: read_value = ring_frames;
      default: read_value = 8'h00;
    endcase
    for (int i = 0; i < 4; i++) begin
      if (in_address == ADDRESS_BASE0 + 8'(i)) begin
        read_value = base0_register[i];
      end
      if (in_address == ADDRESS_BASE1 + 8'(i)) begin
        read_value = base1_register[i];
      end
    end
    for (int e = 0; e < NUM_ENGINES_MAX; e++) begin
      if (in_address == ENGINE_ADDRESS[e]) begin
        read_value = engine_control[e];
      end
      if (in_address == ENGINE_ADDRESS[e] + 8'd1) begin
        read_value = engine_dx[e];
      end
      if (in_address == ENGINE_ADDRESS[e] + 8'd2) begin
        read_value = engine_dy[e];
      end
    end
  end

  // Output buffer
  // Byte 2 is taken only into an empty buffer, so a complete message always finds room.
  logic [23:0] out_shift;
  logic        out_first;
  logic [1:0]  out_left;
  logic [7:0]  response_header;
  logic [7:0]  response_data;

  assign response_header = read_hit ? {COMMAND_RESPONSE, in_header[5:0]} : in_header;
  assign response_data = read_hit ? read_value : ring_in_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_busy <= 1'b0;
      out_first <= 1'b0;
      out_left <= 2'd0;
    end else if (message_done) begin
      out_busy <= 1'b1;
      out_first <= 1'b1;
      out_left <= 2'd2;
    end else if (out_busy && ring_out_ready) begin
      out_busy <= (out_left != 2'd0);
      out_first <= 1'b0;
      out_left <= out_left - 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (message_done) begin
      out_shift <= {response_header, in_address, response_data};
    end else if (out_busy && ring_out_ready) begin
      out_shift <= {out_shift[15:0], 8'h00};
    end
  end

  assign ring_out_valid = out_busy;
  assign ring_out_first = out_first;
  assign ring_out_data = out_shift[23:16];

  // Staged configuration
  bank_t       staged;
  logic [27:0] base0_word;
  logic [27:0] base1_word;

  // Bits 31:28 of both bases are stored for read-back only
  assign base0_word = 28'(base0_register);
  assign base1_word = 28'(base1_register);

  always_comb begin
    staged.enable = control_register[0];
    staged.palette_en = control_register[1];
    staged.width = width_register;
    staged.height = height_register;
    staged.base0 = base0_word;
    staged.base1 = base1_word;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      staged.eng_en[e] = engine_control[e][0];
      staged.eng_this[e] = engine_control[e][1];
      staged.eng_dx[e] = engine_dx[e];
      staged.eng_dy[e] = engine_dy[e];
    end
  end

  // Core copy flag, synchronized
  scc_sync #(
    .WIDTH(1)
  ) u_present_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (cfg_present),
    .q    (present_sync)
  );

  // Republish every fourth cycle while the core holds no copy. A level rather than a toggle is used here
  // because a short core reset could clear and set a toggle again between two ring edges.
  logic [1:0] republish_timer;
  logic       republish;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      republish_timer <= 2'd0;
    end else begin
      republish_timer <= republish_timer + 2'd1;
    end
  end

  assign republish = !present_sync && republish_timer == 2'd3;

  // Publication
  // The bank loads once after reset and on every commit, and a republication only flips the toggle. A load waits
  // one cycle after any flip, so the bank holds for at least two ring cycles after every toggle edge while the core
  // needs at most four core cycles to capture it. A ring reset clears the toggle between two edges, which is a
  // toggle edge too: the bank does not load while the ring logic is in reset nor at the first two edges after it
  // leaves reset, and the defaults load at the third.
  bank_t publish_bank;
  logic publish_toggle;
  logic publish_pending;
  logic publish_flipped;
  logic [1:0] publish_settle;
  logic publish_load;
  logic publish_flip;

  assign publish_load = publish_pending && !publish_flipped && !publish_settle[1];
  assign publish_flip = publish_load || republish;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      publish_pending <= 1'b1;
      publish_toggle <= 1'b0;
      publish_flipped <= 1'b0;
      publish_settle <= 2'b11;
    end else begin
      publish_pending <= commit || (publish_pending && !publish_load);
      publish_toggle <= publish_toggle ^ publish_flip;
      publish_flipped <= publish_flip;
      publish_settle <= {publish_settle[0], 1'b0};
    end
  end

  // Held without reset, so a ring reset never changes it under a capture in flight
  always_ff @(posedge ring_clk) begin
    if (publish_load) begin
      publish_bank <= staged;
    end
  end

  // Core status synchronizer and capture
  logic                   core_status_toggle;
  logic [STATUS_BITS-1:0] status_bank;
  logic                   status_sync;
  logic                   status_seen;
  logic                   status_capture;

  scc_sync #(
    .WIDTH(1)
  ) u_status_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_status_toggle),
    .q    (status_sync)
  );

  assign status_capture = (status_sync != status_seen);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_seen <= 1'b0;
      status_copy <= '0;
    end else begin
      status_seen <= status_sync;
      if (status_capture) begin
        status_copy <= status_bank;
      end
    end
  end

  // Core domain

  // Publication synchronizer and capture
  logic publish_sync;
  logic publish_seen;
  logic config_capture;
  bank_t core_config;

  scc_sync #(
    .WIDTH(1)
  ) u_publish_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (publish_toggle),
    .q    (publish_sync)
  );

  assign config_capture = (publish_sync != publish_seen);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      publish_seen <= 1'b0;
      cfg_present <= 1'b0;
      core_config <= BANK_DEFAULT;
    end else begin
      publish_seen <= publish_sync;
      if (config_capture) begin
        cfg_present <= 1'b1;
        core_config <= publish_bank;
      end
    end
  end

  // Engines beyond NUM_ENGINES stay off
  always_comb begin
    cfg_core = '0;
    cfg_core.enable = core_config.enable;
    cfg_core.palette_en = core_config.palette_en;
    cfg_core.width = core_config.width;
    cfg_core.height = core_config.height;
    cfg_core.base0 = core_config.base0;
    cfg_core.base1 = core_config.base1;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      cfg_core.eng_en[e] = core_config.eng_en[e];
      cfg_core.eng_this[e] = core_config.eng_this[e];
      cfg_core.eng_dx[e] = core_config.eng_dx[e];
      cfg_core.eng_dy[e] = core_config.eng_dy[e];
    end
  end

  // Frame counter
  logic [7:0] core_frames;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_frames <= 8'd0;
    end else if (status_frame_done) begin
      core_frames <= core_frames + 8'd1;
    end
  end

  // Status refresh
  // The bank holds for 32 core cycles (240 ns) while the ring side takes at most four ring cycles (160 ns).
  logic [4:0] status_timer;
  logic       status_refresh;

  assign status_refresh = (status_timer == 5'd31);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_timer <= 5'd0;
      core_status_toggle <= 1'b0;
    end else begin
      status_timer <= status_timer + 5'd1;
      core_status_toggle <= core_status_toggle ^ status_refresh;
    end
  end

  // Held without reset, so a core reset never changes it under a capture in flight
  always_ff @(posedge core_clk) begin
    if (status_refresh) begin
      status_bank <= {core_frames, status_prev_valid};
    end
  end

  // Hold times of the two banks, on which their crossings rest
  // The publication bank changes only at a ring_clk edge with no toggle edge in the two periods before it: none
  // since the edge before, and none since the edge two before unless it was a flip at that edge. This covers every
  // toggle edge, a ring reset's between two edges included, and holds through the ring reset as well.
  property publish_bank_held;
    @(posedge ring_clk)
      $changed(publish_bank) |-> $past(publish_toggle, 1) == $past(publish_toggle, 2)
                                 && ($past(publish_toggle, 2) == $past(publish_toggle, 3) || $past(publish_flip, 3));
  endproperty
  assert property (publish_bank_held);

  // Checked at each of the 31 edges after a toggle edge, since the simulator takes no repetition here
  for (genvar k = 1; k < 32; k++) begin : gen_status_held
    property status_bank_held;
      @(posedge core_clk) disable iff (!core_rst_n)
        $past(core_status_toggle, k) != $past(core_status_toggle, k + 1) |-> $stable(status_bank);
    endproperty
    assert property (status_bank_held);
  end

endmodule
