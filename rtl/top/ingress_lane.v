// ============================================================================
// ingress_lane.v : two-entry skid buffer and partition decode of a lane
// ============================================================================

module ingress_lane (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         flit_enable,

  // ingress port
  input         ing_valid,
  input  [42:0] ing_data,
  output        ing_ready,

  // head toward the crossbar
  output        head_valid,
  output [1:0]  head_partition,
  output [40:0] head_flit,
  input         head_pop
);

  // ==========================================================================
  // Pointers and ready
  // ==========================================================================

  reg        ready;
  reg        write_pointer;
  reg        read_pointer;
  reg  [1:0] count;
  wire       accept     = ing_valid && ready;
  wire [1:0] count_next = count + {1'b0, accept} - {1'b0, head_pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready         <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end
    else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      ready <= flit_enable && !count_next[1];
    end
  end

  // ready drops with the reset itself, ahead of the first clock edge, and is
  // held low while scan shifts, so that no path runs from the reset port
  // through the test-mode reset bypass to the port in shift mode
  assign ing_ready = ready && rst_n && !scan_en;

  // ==========================================================================
  // Entries
  // ==========================================================================

  wire [85:0] entries;

  genvar entry_index;
  generate
    for (entry_index = 0; entry_index < 2; entry_index = entry_index + 1) begin : g_entry
      wire        entry_clk;
      reg  [42:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (accept && (write_pointer == entry_index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= ing_data;
      end

      assign entries[entry_index*43 +: 43] = entry;
    end
  endgenerate

  // group bits 1:0 pick the partition, and the rest of the flit is its port
  wire [42:0] head = read_pointer ? entries[85:43] : entries[42:0];

  assign head_valid     = (count != 2'd0);
  assign head_partition = head[1:0];
  assign head_flit      = head[42:2];

endmodule
