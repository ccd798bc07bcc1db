// ============================================================================
// config_cdc.v : command and response FIFOs between hclk and clk
// ============================================================================

module config_cdc (
  input         scan_en,

  // hclk side
  input         hclk,
  input         ahb_rst_n,
  output        h_run,
  output        core_ready_h,
  input         command_push,
  input  [46:0] command_push_data,
  output [2:0]  command_level,
  input         response_pop,
  output        response_empty,
  output [31:0] response_pop_data,

  // clk side
  input         clk,
  input         core_rst_n,
  output        c_run,
  output        c_flush_entry,
  input         core_ready_c,
  input         command_pop,
  output        command_empty,
  output [46:0] command_pop_data,
  input         response_push,
  input  [31:0] response_push_data
);

  // ==========================================================================
  // Flags across the domains
  // ==========================================================================

  reg  h_flush;
  reg  h_flush_sequence;
  reg  c_flush_request;
  reg  c_flush_sequence;
  reg  core_ready_c_q;
  wire h_flush_seen;
  wire h_sequence_seen;
  wire c_request_seen;
  wire c_sequence_seen;
  wire core_ready_seen;

  synchronizer u_h_flush_sync (
    .clk (clk),
    .d   (h_flush),
    .q   (h_flush_seen)
  );

  synchronizer u_h_sequence_sync (
    .clk (clk),
    .d   (h_flush_sequence),
    .q   (h_sequence_seen)
  );

  synchronizer u_c_flush_sync (
    .clk (hclk),
    .d   (c_flush_request),
    .q   (c_request_seen)
  );

  synchronizer u_c_sequence_sync (
    .clk (hclk),
    .d   (c_flush_sequence),
    .q   (c_sequence_seen)
  );

  synchronizer u_core_ready_sync (
    .clk (hclk),
    .d   (core_ready_c_q),
    .q   (core_ready_seen)
  );

  // ==========================================================================
  // hclk side flush control
  // ==========================================================================

  // The clk side answers a request by returning its sequence bit, so an
  // answer to an earlier flush is never taken for the current one.
  reg  h_zeroed;
  reg  h_started;
  wire h_answered = (c_sequence_seen == h_flush_sequence);
  wire h_take     = h_answered && ahb_rst_n && h_started;
  wire h_zero     = h_flush && h_take;
  wire h_first    = ahb_rst_n && !h_started;
  wire h_renew    = h_answered && (h_first || (!h_flush && c_request_seen));

  always @(posedge hclk) begin
    if (!ahb_rst_n) begin
      h_flush   <= 1'b1;
      h_zeroed  <= 1'b0;
      h_started <= 1'b0;
    end
    else begin
      h_started <= 1'b1;
      if (h_flush) begin
        if (h_take) begin
          h_zeroed <= 1'b1;
        end
        if (h_take && h_zeroed) begin
          h_flush <= 1'b0;
        end
      end
      else if (c_request_seen) begin
        h_flush  <= 1'b1;
        h_zeroed <= 1'b0;
      end
    end
  end

  // The sequence bit has no reset, since a reset must not make an old answer
  // match. It toggles for each new request, and in the first cycle after a
  // reset if an answer is seen then. Answers seen in reset are not taken:
  // at power-up the synchronizer may still hold noise.
  always @(posedge hclk) begin
    if (h_renew) begin
      h_flush_sequence <= !h_flush_sequence;
    end
  end

  assign h_run        = !h_flush;
  assign core_ready_h = h_run && core_ready_seen;

  // The AHB reset asserts at once, but the slave's registers and h_flush
  // reset at the next edge of hclk, so on the first edge in reset they may
  // still ask for a push or a pop. The reset then holds both pointers of
  // this side: a transfer whose data phase it cuts has no effect. The
  // command word is still written, into the free entry at the pointer, so
  // that the entries' clock gate enables come from registers alone.
  wire h_move = h_run && ahb_rst_n;

  // ==========================================================================
  // clk side flush control
  // ==========================================================================

  // A new sequence bit means that the hclk side has stopped, so the answer
  // zeroes this side's pointers at once. h_flush is high from the edge that
  // toggles the sequence bit until the hclk side has zeroed its pointers,
  // but its synchronizer may see the rise a cycle or more after the
  // sequence bit's. This side therefore leaves HOLD only on a low of
  // h_flush seen after a high seen after the answer (c_high_seen), which
  // is the low that follows the zeroing on the hclk side, whatever the skew
  // between the two crossings.
  reg  c_hold;
  reg  c_high_seen;
  wire c_new_request = (h_sequence_seen != c_flush_sequence);
  wire c_answer      = core_rst_n && c_hold && c_new_request;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      c_hold          <= 1'b1;
      c_flush_request <= 1'b1;
      c_high_seen     <= 1'b0;
      core_ready_c_q  <= 1'b0;
    end
    else begin
      if (c_answer) begin
        c_flush_request <= 1'b0;
      end
      if (c_answer) begin
        c_high_seen <= 1'b0;
      end
      else if (h_flush_seen) begin
        c_high_seen <= 1'b1;
      end
      if (c_hold) begin
        if (!c_new_request && !c_flush_request && c_high_seen && !h_flush_seen) begin
          c_hold <= 1'b0;
        end
      end
      else if (c_new_request) begin
        c_hold <= 1'b1;
      end
      core_ready_c_q <= core_ready_c;
    end
  end

  // no reset, for the same reason as on the hclk side
  always @(posedge clk) begin
    if (c_answer) begin
      c_flush_sequence <= h_sequence_seen;
    end
  end

  // nothing leaves or enters the FIFOs in the cycle a request is first seen
  assign c_run         = !c_hold && !c_new_request;
  assign c_flush_entry = !c_hold && c_new_request;

  // ==========================================================================
  // FIFOs
  // ==========================================================================

  cdc_fifo #(
    .WIDTH (47)
  ) u_command_fifo (
    .scan_en       (scan_en),
    .write_clk     (hclk),
    .write_zero    (h_zero),
    .write_enable  (command_push && h_run),
    .write_advance (command_push && h_move),
    .write_data    (command_push_data),
    .write_level   (command_level),
    .read_clk      (clk),
    .read_zero     (c_answer),
    .read_enable   (command_pop && c_run),
    .read_empty    (command_empty),
    .read_data     (command_pop_data)
  );

  // The dispatch keeps one response at most in flight, so the response FIFO
  // never fills and its level is not read.
  wire [2:0] response_level_unused;

  cdc_fifo #(
    .WIDTH (32)
  ) u_response_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk),
    .write_zero    (c_answer),
    .write_enable  (response_push && c_run),
    .write_advance (response_push && c_run),
    .write_data    (response_push_data),
    .write_level   (response_level_unused),
    .read_clk      (hclk),
    .read_zero     (h_zero),
    .read_enable   (response_pop && h_move),
    .read_empty    (response_empty),
    .read_data     (response_pop_data)
  );

endmodule
