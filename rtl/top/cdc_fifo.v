// ============================================================================
// cdc_fifo.v : four-entry asynchronous FIFO with Gray pointers
// ============================================================================

module cdc_fifo #(
  parameter WIDTH = 32
) (
  input              scan_en,

  // write side
  input              write_clk,
  input              write_zero,
  input              write_enable,
  input              write_advance,
  input  [WIDTH-1:0] write_data,
  output [2:0]       write_level,

  // read side
  input              read_clk,
  input              read_zero,
  input              read_enable,
  output             read_empty,
  output [WIDTH-1:0] read_data
);

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  // Pointers have no reset. Each side zeroes its own only while the other
  // side is held in flush, so no synchronized copy ever sees a jump in use.
  // write_enable writes the word into the entry at the pointer, and
  // write_advance, which is high only with it, moves the pointer past it.
  // An entry at the pointer is free and unread, so a word written without
  // the move is never seen.
  reg  [2:0] write_binary;
  reg  [2:0] write_gray;
  wire [2:0] write_binary_next = write_binary + 3'd1;

  always @(posedge write_clk) begin
    if (write_zero) begin
      write_binary <= 3'd0;
      write_gray   <= 3'd0;
    end
    else if (write_advance) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // ==========================================================================
  // Read pointer
  // ==========================================================================

  reg  [2:0] read_binary;
  reg  [2:0] read_gray;
  wire [2:0] read_binary_next = read_binary + 3'd1;

  always @(posedge read_clk) begin
    if (read_zero) begin
      read_binary <= 3'd0;
      read_gray   <= 3'd0;
    end
    else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // ==========================================================================
  // Pointer synchronizers
  // ==========================================================================

  wire [2:0] read_gray_synced;
  wire [2:0] write_gray_synced;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_sync
      synchronizer u_read_pointer_sync (
        .clk (write_clk),
        .d   (read_gray[bit_index]),
        .q   (read_gray_synced[bit_index])
      );

      synchronizer u_write_pointer_sync (
        .clk (read_clk),
        .d   (write_gray[bit_index]),
        .q   (write_gray_synced[bit_index])
      );
    end
  endgenerate

  // ==========================================================================
  // Flags
  // ==========================================================================

  wire [2:0] read_binary_synced;

  assign read_binary_synced[2] = read_gray_synced[2];
  assign read_binary_synced[1] = read_gray_synced[2] ^ read_gray_synced[1];
  assign read_binary_synced[0] = read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0];

  assign write_level = write_binary - read_binary_synced;
  assign read_empty  = (read_gray == write_gray_synced);

  // ==========================================================================
  // Entries
  // ==========================================================================

  wire [4*WIDTH-1:0] entries;

  genvar entry_index;
  generate
    for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] entry;

      clock_gate u_gate (
        .clk         (write_clk),
        .enable      (write_enable && (write_binary[1:0] == entry_index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= write_data;
      end

      assign entries[entry_index*WIDTH +: WIDTH] = entry;
    end
  endgenerate

  // words are read only behind the synchronized write pointer
  assign read_data = entries[read_binary[1:0]*WIDTH +: WIDTH];

endmodule
