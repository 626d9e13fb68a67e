// Color cache of 256 entries {frame tag, color} in a two-port SRAM, indexed by the color hash.
// A pixel reads its entry one cycle after issue and writes its own color the cycle after that, so only the
// write of the pixel just before it can still be in flight. That write is compared by index and replaces the
// read data. Tag 0 marks a cleared entry, and the 256 entries are cleared after reset and on request.
// A pixel that repeats the key {frame tag, color} of the pixel issued before it is a hit by construction: that
// pixel wrote the same key to the same entry, and only a clear, during which no repeat is taken, writes
// otherwise. A repeat therefore neither reads nor writes the SRAM, and the stage registers keep the key of the
// last pixel that did, which is the same.
module scc_cache
  import scc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  output logic        busy,
  input  logic [7:0]  frame_tag,

  input  logic        issue_valid,
  input  logic [23:0] issue_rgb,

  output logic        hit,
  output logic [7:0]  index
);

  // Repeat of the last issued key
  logic        last_valid;
  logic [31:0] last_key;
  logic        issue_repeat;
  logic        issue_fresh;

  // Read stage (B)
  logic        read_valid;
  logic        read_repeat;
  logic [7:0]  read_index;
  logic [23:0] read_rgb;
  logic [7:0]  read_tag;

  // Write stage (C)
  logic        write_valid;
  logic        write_repeat;
  logic [7:0]  write_index;
  logic [31:0] write_entry;

  // Wait stage (C)
  logic        wait_valid;
  logic        wait_repeat;
  logic [7:0]  wait_index;
  logic [31:0] wait_key;
  logic        wait_bypass;
  logic [31:0] wait_entry;

  // Compare stage (D)
  logic        compare_valid;
  logic        compare_repeat;
  logic [7:0]  compare_index;
  logic [31:0] compare_key;
  logic        bypass;
  logic [31:0] bypass_entry;
  logic [31:0] stored;
  logic [31:0] entry;

  // Clear sequencer
  logic        clearing;
  logic        clear_wait;
  logic [7:0]  clear_index;

  // SRAM ports
  logic        sram_write;
  logic [7:0]  sram_write_addr;
  logic [31:0] sram_write_data;

  // Repeat detection. No repeat is taken from a pixel issued before or during a clear.
  assign issue_repeat = last_valid && (last_key == {frame_tag, issue_rgb});
  assign issue_fresh = issue_valid && !issue_repeat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (busy) begin
      last_valid <= 1'b0;
    end else if (issue_valid) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      last_key <= {frame_tag, issue_rgb};
    end
  end

  // Read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_repeat <= 1'b0;
      write_valid <= 1'b0;
      write_repeat <= 1'b0;
      wait_valid <= 1'b0;
      wait_repeat <= 1'b0;
      compare_valid <= 1'b0;
      compare_repeat <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_repeat <= issue_valid && issue_repeat;
      write_valid <= read_valid;
      write_repeat <= read_repeat;
      wait_valid <= read_valid;
      wait_repeat <= read_repeat;
      compare_valid <= wait_valid;
      compare_repeat <= wait_repeat;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fresh) begin
      read_index <= color_hash(issue_rgb);
      read_rgb <= issue_rgb;
      read_tag <= frame_tag;
    end
  end

  // Write stage, and the in-flight write that the read in the same cycle cannot see
  always_ff @(posedge clk) begin
    if (read_valid && !read_repeat) begin
      write_index <= read_index;
      write_entry <= {read_tag, read_rgb};
      wait_index <= read_index;
      wait_key <= {read_tag, read_rgb};
      wait_bypass <= write_valid && !write_repeat && (write_index == read_index);
      wait_entry <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_valid && !wait_repeat) begin
      compare_index <= wait_index;
      compare_key <= wait_key;
      bypass <= wait_bypass;
      bypass_entry <= wait_entry;
    end
  end

  scc_sram_2p256x32 ram (
    .clk         (clk),
    .read_enable (read_valid && !read_repeat),
    .read_addr   (read_index),
    .read_data   (stored),
    .write_enable(sram_write),
    .write_addr  (sram_write_addr),
    .write_data  (sram_write_data)
  );

  assign sram_write = clearing || (write_valid && !write_repeat);
  assign sram_write_addr = clearing ? clear_index : write_index;
  assign sram_write_data = clearing ? 32'd0 : write_entry;

  // Compare stage
  assign entry = bypass ? bypass_entry : stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= compare_valid && (compare_repeat || (entry == compare_key));
    end
  end

  always_ff @(posedge clk) begin
    index <= compare_index;
  end

  // The clear waits for the pixel writes to drain, so that no entry of the old tag survives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_wait <= 1'b1;
      clear_index <= '0;
    end else begin
      if (clear) begin
        clear_wait <= 1'b1;
      end else if (clear_wait && !read_valid && !write_valid) begin
        clear_wait <= 1'b0;
        clearing <= 1'b1;
        clear_index <= '0;
      end else if (clearing) begin
        clear_index <= clear_index + 8'd1;
        if (clear_index == 8'd255) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  assign busy = clear || clear_wait || clearing;

endmodule
