// ============================================================================
// croaker_mau_tb.sv : self-checking top-level testbench of croaker_mau
// ============================================================================

`timescale 1ns/1ps

module croaker_mau_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int GROUPS      = 512;
  localparam int EXP_DEPTH   = 64;
  localparam int LANE_DEPTH  = 256;
  localparam int AHB_DEPTH   = 256;
  localparam int CREDITS     = 8;
  localparam int SWEEP_MAX   = 134;
  localparam int LATENCY_MAX = 17;
  localparam int MAX_ERRORS  = 20;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;

  localparam int RQ_WRITE = 0;
  localparam int RQ_READ  = 1;
  localparam int RQ_CHECK = 2;
  localparam int RQ_ERROR = 3;

  localparam int GEN_OFF      = 0;
  localparam int GEN_RANDOM   = 1;
  localparam int GEN_ORDER    = 2;
  localparam int GEN_WORKLOAD = 3;
  localparam int GEN_HEAVY    = 4;
  localparam int GEN_SPREAD   = 5;
  localparam int GEN_ROTATE   = 6;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic hclk;

  initial begin : core_clock
    int period_ps;
    int low_ps;
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps    = period_ps / 2;
    clk       = 1'b0;
    forever begin
      #(low_ps * 0.001) clk = 1'b1;
      #((period_ps - low_ps) * 0.001) clk = 1'b0;
    end
  end

  // hclk runs at 2.5 ns with a phase that never lines up with clk for long
  initial begin : ahb_clock
    hclk = 1'b0;
    #0.377;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n;
  logic        hresetn;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;

  logic [3:0]  ing_valid_r;
  logic [3:0]  lane_block;
  logic [63:0] ing_data [0:3];
  wire  [3:0]  ing_valid = ing_valid_r & ~lane_block;
  wire  [3:0]  ing_ready;

  wire  [1:0]  egr_valid;
  wire  [95:0] egr0_data;
  wire  [95:0] egr1_data;
  logic [1:0]  egr_credit_r;
  logic [1:0]  credit_inject;
  wire  [1:0]  egr_credit = egr_credit_r | credit_inject;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hready = ahb_hreadyout;

  wire  [23:0] scan_out;

  croaker_mau dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ing0_valid    (ing_valid[0]),
    .ing0_data     (ing_data[0]),
    .ing0_ready    (ing_ready[0]),
    .ing1_valid    (ing_valid[1]),
    .ing1_data     (ing_data[1]),
    .ing1_ready    (ing_ready[1]),
    .ing2_valid    (ing_valid[2]),
    .ing2_data     (ing_data[2]),
    .ing2_ready    (ing_ready[2]),
    .ing3_valid    (ing_valid[3]),
    .ing3_data     (ing_data[3]),
    .ing3_ready    (ing_ready[3]),
    .egr0_valid    (egr_valid[0]),
    .egr0_data     (egr0_data),
    .egr0_credit   (egr_credit[0]),
    .egr1_valid    (egr_valid[1]),
    .egr1_data     (egr1_data),
    .egr1_credit   (egr_credit[1]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (24'h000000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string test_name;
  int    errors;
  int    cycle;
  int    hcycle;
  logic [31:0] rng;

  // core reset tracking
  int    core_phase;
  int    edges_since_assert;
  int    edges_after_release;
  int    ready_rise_cycle;
  int    first_accept [0:3];

  // AHB reset tracking
  int    h_since_assert;
  int    h_release_edges;
  logic  h_reported;

  // lanes
  logic [63:0] lane_q [0:3][0:LANE_DEPTH-1];
  int    lane_head [0:3];
  int    lane_tail [0:3];
  int    gen_mode  [0:3];
  int    gen_index [0:3];
  int    lane_groups  [0:3][0:15];
  int    lane_ngroups [0:3];
  int    order_hist   [0:3][0:4];
  int    last_accept_cycle;
  int    accepted_total;
  int    accepted_lane [0:3];

  // egress receiver
  int    rx_out     [0:1];
  int    rx_pend    [0:1];
  int    rx_count   [0:1];
  logic [1:0] withhold;
  int    credit_rate;

  // measurements
  bit    lat_measure;
  int    lat_max;
  int    lat_count;
  bit    window_on;
  int    window_flits;
  int    window_cycles;
  int    results_seen;

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  logic [15:0] m_member      [0:GROUPS-1];
  logic [23:0] m_seq         [0:GROUPS-1][0:15];
  logic [23:0] m_min         [0:GROUPS-1];
  logic [15:0] m_at_min      [0:GROUPS-1];
  logic        m_werr        [0:GROUPS-1];
  logic        m_defer       [0:GROUPS-1];
  logic        m_nack_valid  [0:GROUPS-1];
  logic [23:0] m_nack_seq    [0:GROUPS-1];
  logic [4:0]  m_nack_code   [0:GROUPS-1];
  logic [31:0] m_route0      [0:GROUPS-1];
  logic [31:0] m_route1      [0:GROUPS-1];
  logic        m_lock        [0:GROUPS-1];
  int          m_last_lane   [0:GROUPS-1];
  int          m_last_cycle  [0:GROUPS-1];
  int          m_step        [0:GROUPS-1];
  logic [31:0] m_count       [0:3][0:4];
  logic [31:0] m_miss        [0:3];
  bit          core_ready_expected;
  logic        sync_group [0:GROUPS-1];
  logic        sync_pending;
  logic [15:0] sync_first;

  int          df_lane  [0:31];
  logic [63:0] df_data  [0:31];
  int          df_stamp [0:31];
  int          df_count;

  logic        mq_read    [0:63];
  logic [15:0] mq_addr    [0:63];
  logic [31:0] mq_data    [0:63];
  logic        mq_literal [0:63];
  logic [31:0] mq_value   [0:63];
  logic [31:0] mq_care    [0:63];
  int          mq_head;
  int          mq_tail;

  int          rq_kind;
  logic        rq_write;
  logic [15:0] rq_addr;
  logic [31:0] rq_data;
  logic [2:0]  rq_size;
  logic        rq_literal;
  logic [31:0] rq_value;
  logic [31:0] rq_care;
  logic        rq_busy = 1'b0;
  logic [31:0] rq_rdata;
  logic        rq_err;

  logic [95:0] exp_data [0:GROUPS-1][0:EXP_DEPTH-1];
  int          exp_time [0:GROUPS-1][0:EXP_DEPTH-1];
  int          exp_head [0:GROUPS-1];
  int          exp_tail [0:GROUPS-1];
  int          exp_total;

  // ==========================================================================
  // AHB master state
  // ==========================================================================

  logic        c_write [0:AHB_DEPTH-1];
  logic [15:0] c_addr  [0:AHB_DEPTH-1];
  logic [31:0] c_wdata [0:AHB_DEPTH-1];
  logic [2:0]  c_size  [0:AHB_DEPTH-1];
  logic [1:0]  c_trans [0:AHB_DEPTH-1];
  logic        c_done  [0:AHB_DEPTH-1];
  logic        c_error [0:AHB_DEPTH-1];
  logic        c_abort [0:AHB_DEPTH-1];
  logic        c_taken [0:AHB_DEPTH-1];
  logic [31:0] c_rdata [0:AHB_DEPTH-1];
  int          c_waits [0:AHB_DEPTH-1];
  int          c_edge  [0:AHB_DEPTH-1];
  int          cmd_tail;
  int          cmd_issue;
  logic        a_valid;
  int          a_id;
  logic        d_valid;
  int          d_id;
  int          d_waits;
  logic        err_first;

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  function automatic logic [31:0] rnd32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rnd(input int n);
    logic [31:0] r;
    r = rnd32();
    return int'({1'b0, r[30:0]} % n);
  endfunction

  function automatic int grp(input int part, input int row);
    return row * 4 + part;
  endfunction

  function automatic logic later24(input logic [23:0] b, input logic [23:0] a);
    logic [23:0] d;
    d = b - a;
    return (d != 24'd0) && !d[23];
  endfunction

  function automatic logic later_eq24(input logic [23:0] b, input logic [23:0] a);
    logic [23:0] d;
    d = b - a;
    return !d[23];
  endfunction

  task automatic fail(input string msg);
    errors = errors + 1;
    $display("ERROR %0d %s", cycle, msg);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endtask

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic hcycles(input int n);
    repeat (n) @(posedge hclk);
    @(negedge clk);
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  task automatic model_reset();
    for (int g = 0; g < GROUPS; g++) begin
      m_member[g]      = 16'h0000;
      m_min[g]         = 24'h000000;
      m_at_min[g]      = 16'h0000;
      m_werr[g]        = 1'b0;
      m_defer[g]       = 1'b0;
      m_nack_valid[g]  = 1'b0;
      m_nack_seq[g]    = 24'h000000;
      m_nack_code[g]   = 5'd0;
      m_route0[g]      = 32'h00000000;
      m_route1[g]      = 32'h00000000;
      m_lock[g]        = 1'b0;
      m_last_lane[g]   = -1;
      m_last_cycle[g]  = -100000;
      m_step[g]        = 0;
      exp_head[g]      = 0;
      exp_tail[g]      = 0;
      sync_group[g]    = 1'b0;
      for (int q = 0; q < 16; q++) begin
        m_seq[g][q] = 24'h000000;
      end
    end
    sync_pending = 1'b0;
    sync_first   = 16'h0000;
    df_count     = 0;
    for (int p = 0; p < 4; p++) begin
      m_miss[p] = 32'd0;
      for (int k = 0; k < 5; k++) begin
        m_count[p][k] = 32'd0;
      end
    end
    exp_total = 0;
  endtask

  // minimum over members, all pairs compared
  task compute_min(input int g, output logic found, output logic [23:0] cand,
                             output logic [15:0] mask);
    logic ok;
    found = 1'b0;
    cand  = 24'h000000;
    mask  = 16'h0000;
    for (int i = 0; i < 16; i++) begin
      if (m_member[g][i] && !found) begin
        ok = 1'b1;
        for (int j = 0; j < 16; j++) begin
          if (m_member[g][j] && !later_eq24(m_seq[g][j], m_seq[g][i])) begin
            ok = 1'b0;
          end
        end
        if (ok) begin
          found = 1'b1;
          cand  = m_seq[g][i];
        end
      end
    end
    if (found) begin
      for (int j = 0; j < 16; j++) begin
        if (m_member[g][j] && m_seq[g][j] == cand) begin
          mask[j] = 1'b1;
        end
      end
    end
  endtask

  task emit(input int g, input logic kind, input logic [4:0] code,
                      input logic [23:0] number, input int stamp);
    int p;
    logic [95:0] d;
    p = g % 4;
    m_count[p][0] = m_count[p][0] + 1;
    if (!m_route0[g][31]) begin
      m_miss[p] = m_miss[p] + 1;
      return;
    end
    if (m_route0[g][8:0] != g[8:0]) begin
      fail($sformatf("bench: route tag of group %0d does not name it", g));
    end
    d = {2'b00, 16'h0000, kind ? code : 5'd0, kind, m_route0[g][23:16], m_route0[g][15:0],
         m_route1[g][23:0], number};
    if (exp_tail[g] - exp_head[g] >= EXP_DEPTH) begin
      fail($sformatf("bench: expected results of group %0d overflow", g));
      return;
    end
    exp_data[g][exp_tail[g] % EXP_DEPTH] = d;
    exp_time[g][exp_tail[g] % EXP_DEPTH] = stamp;
    exp_tail[g] = exp_tail[g] + 1;
    exp_total   = exp_total + 1;
  endtask

  // a stored minimum at or past a valid last NACK clears only its valid bit
  task store_min(input int g, input logic [23:0] cand, input logic [15:0] mask);
    m_min[g]    = cand;
    m_at_min[g] = mask;
    m_werr[g]   = 1'b0;
    if (m_nack_valid[g] && later_eq24(cand, m_nack_seq[g])) begin
      m_nack_valid[g] = 1'b0;
    end
  endtask

  task model_flit(input int lane, input logic [63:0] d, input int stamp);
    int g;
    int q;
    int p;
    logic [23:0] number;
    logic kind;
    logic [4:0] code;
    logic found;
    logic [23:0] cand;
    logic [15:0] mask;
    logic [23:0] old;
    g      = int'(d[8:0]);
    q      = int'(d[12:9]);
    number = d[36:13];
    kind   = d[37];
    code   = d[42:38];
    p      = g % 4;

    // one owner lane per group, because lanes of one group have a free order
    if (m_last_lane[g] >= 0 && m_last_lane[g] != lane && cycle - m_last_cycle[g] < 200) begin
      fail($sformatf("bench: group %0d on lanes %0d and %0d too close", g, m_last_lane[g], lane));
    end
    m_last_lane[g]  = lane;
    m_last_cycle[g] = cycle;

    // held back until a port write that goes ahead of them
    if (m_defer[g]) begin
      if (df_count > 31) begin
        fail("bench: deferred flits overflow");
        return;
      end
      df_lane[df_count]  = lane;
      df_data[df_count]  = d;
      df_stamp[df_count] = stamp;
      df_count = df_count + 1;
      return;
    end

    // non-member
    if (!m_member[g][q]) begin
      m_count[p][2] = m_count[p][2] + 1;
      return;
    end

    // ACK
    if (!kind) begin
      if (!later24(number, m_seq[g][q])) begin
        m_count[p][4] = m_count[p][4] + 1;
        return;
      end
      m_seq[g][q] = number;
      compute_min(g, found, cand, mask);
      if (!found || !later_eq24(cand, m_min[g])) begin
        m_werr[g]     = 1'b1;
        m_count[p][3] = m_count[p][3] + 1;
      end
      else begin
        old = m_min[g];
        store_min(g, cand, mask);
        if (later24(cand, old)) begin
          emit(g, 1'b0, 5'd0, cand, stamp);
        end
      end
      return;
    end

    // NACK
    if (!later24(number, m_min[g])) begin
      m_count[p][4] = m_count[p][4] + 1;
    end
    else if (m_nack_valid[g] && m_nack_seq[g] == number && m_nack_code[g] == code) begin
      m_count[p][1] = m_count[p][1] + 1;
    end
    else begin
      emit(g, 1'b1, code, number, stamp);
      m_nack_valid[g] = 1'b1;
      m_nack_seq[g]   = number;
      m_nack_code[g]  = code;
    end
  endtask

  // deferred flits of a group, in the order they were accepted
  task replay_deferred(input int g);
    int n;
    n = df_count;
    m_defer[g] = 1'b0;
    df_count   = 0;
    for (int i = 0; i < n; i++) begin
      model_flit(df_lane[i], df_data[i], df_stamp[i]);
    end
  endtask

  task model_port_write(input int g, input int q, input logic [31:0] data);
    logic had;
    logic found;
    logic [23:0] cand;
    logic [15:0] mask;
    logic [23:0] old;
    int p;
    p   = g % 4;
    had = (m_member[g] != 16'h0000);
    m_member[g][q] = data[24];
    m_seq[g][q]    = data[23:0];
    if (m_member[g] == 16'h0000) begin
      m_werr[g] = 1'b0;
      return;
    end
    // An earlier minimum is stored only when the written port is at it, and
    // a minimum exactly 2^23 away counts as earlier, as it does for an ACK.
    compute_min(g, found, cand, mask);
    if (!had) begin
      store_min(g, cand, mask);
    end
    else if (found && later_eq24(cand, m_min[g])) begin
      old = m_min[g];
      store_min(g, cand, mask);
      if (later24(cand, old)) begin
        emit(g, 1'b0, 5'd0, cand, -1);
      end
    end
    else if (found && mask[q]) begin
      store_min(g, cand, mask);
    end
    else begin
      m_werr[g]     = 1'b1;
      m_count[p][3] = m_count[p][3] + 1;
    end
  endtask

  // bits outside the listed fields are dropped on a write
  task model_write(input logic [15:0] addr, input logic [31:0] data);
    int g;
    if (!sync_pending) begin
      sync_pending = 1'b1;
      sync_first   = addr;
    end
    if (addr >= 16'h8000) begin
      g = (int'(addr) - 'h8000) >> 6;
      model_port_write(g, int'(addr[5:2]), data);
      sync_group[g] = 1'b1;
    end
    else if (addr >= 16'h2000 && addr < 16'h3000) begin
      g = (int'(addr) - 'h2000) >> 3;
      sync_group[g] = 1'b1;
      if (addr[2]) begin
        m_route1[g] = data & 32'h00ffffff;
      end
      else begin
        m_route0[g] = data & 32'h80ffffff;
      end
    end
    else begin
      fail($sformatf("bench: model write to %h", addr));
    end
  endtask

  // expected read data; unlisted bits read 0, so every bit is defined
  task model_read(input logic [15:0] addr, output logic [31:0] value,
                            output logic [31:0] care);
    int g;
    int p;
    int k;
    value = 32'h00000000;
    care  = 32'hffffffff;
    if (addr == 16'h0000) begin
      value = {31'd0, core_ready_expected};
    end
    else if (addr >= 16'h0100 && addr < 16'h0180) begin
      p = (int'(addr) - 'h0100) >> 5;
      k = int'(addr[4:2]);
      value = m_count[p][k];
    end
    else if (addr >= 16'h0180 && addr < 16'h0190) begin
      value = m_miss[int'(addr[3:2])];
    end
    else if (addr >= 16'h2000 && addr < 16'h3000) begin
      g = (int'(addr) - 'h2000) >> 3;
      value = addr[2] ? m_route1[g] : m_route0[g];
    end
    else if (addr >= 16'h4000 && addr < 16'h6000) begin
      g = (int'(addr) - 'h4000) >> 4;
      case (addr[3:2])
        2'd0:    value = {m_werr[g], m_member[g] != 16'h0000, 6'd0, m_min[g]};
        2'd1:    value = {m_at_min[g], m_member[g]};
        default: value = {m_nack_valid[g], 2'd0, m_nack_code[g], m_nack_seq[g]};
      endcase
    end
    else if (addr >= 16'h8000) begin
      g = (int'(addr) - 'h8000) >> 6;
      k = int'(addr[5:2]);
      value = {7'd0, m_member[g][k], m_seq[g][k]};
    end
    else begin
      fail($sformatf("bench: model read of %h", addr));
    end
  endtask

  // ==========================================================================
  // Flits
  // ==========================================================================

  // reserved bits, and the code of an ACK, carry noise that must be ignored
  function automatic logic [63:0] make_flit(input int g, input int port, input logic [23:0] number,
                                            input logic kind, input logic [4:0] code);
    logic [31:0] noise;
    logic [4:0]  c;
    noise = rnd32();
    c     = kind ? code : noise[25:21];
    return {noise[20:0], c, kind, number, port[3:0], g[8:0]};
  endfunction

  function automatic logic [63:0] ack(input int g, input int port, input logic [23:0] number);
    return make_flit(g, port, number, 1'b0, 5'd0);
  endfunction

  function automatic logic [63:0] nack(input int g, input int port, input logic [23:0] number,
                                       input logic [4:0] code);
    return make_flit(g, port, number, 1'b1, code);
  endfunction

  // Loops set a result rather than return from inside, because Icarus loses
  // its place after a return from a loop in an automatic function.
  function automatic int pick_member(input int g);
    int n;
    int k;
    int found;
    n = $countones(m_member[g]);
    k = rnd(n);
    found = 0;
    for (int q = 0; q < 16; q++) begin
      if (m_member[g][q]) begin
        if (k == 0) begin
          found = q;
        end
        k = k - 1;
      end
    end
    return found;
  endfunction

  function automatic int pick_outsider(input int g);
    int q;
    int found;
    q = rnd(16);
    found = -1;
    for (int i = 15; i >= 0; i--) begin
      if (!m_member[g][(q + i) % 16]) begin
        found = (q + i) % 16;
      end
    end
    return found;
  endfunction

  // mixed traffic on one group, drawn from the model's current state
  function automatic logic [63:0] random_flit(input int g);
    int r;
    int p;
    int q;
    r = rnd(100);
    if (m_member[g] == 16'h0000) begin
      return make_flit(g, rnd(16), 24'(rnd32()), rnd(2) == 1, 5'(rnd(32)));
    end
    p = pick_member(g);
    if (r < 45) begin
      return ack(g, p, m_seq[g][p] + 24'(1 + rnd(3)));
    end
    else if (r < 50) begin
      return ack(g, p, m_seq[g][p] - 24'(rnd(3)));
    end
    else if (r < 78) begin
      return nack(g, p, m_min[g] + 24'(1 + rnd(3)), 5'(1 + rnd(2)));
    end
    else if (r < 83) begin
      return nack(g, p, m_min[g] - 24'(rnd(3)), 5'(1 + rnd(2)));
    end
    else if (r < 90) begin
      q = pick_outsider(g);
      if (q >= 0) begin
        return make_flit(g, q, m_seq[g][p] + 24'd5, rnd(2) == 1, 5'(rnd(32)));
      end
      return ack(g, p, m_seq[g][p] + 24'd1);
    end
    return ack(g, p, m_seq[g][p] + 24'(200 + rnd(2000)));
  endfunction

  task next_generated(input int lane, output logic ok, output logic [63:0] d);
    int g;
    int k;
    int part;
    ok = 1'b0;
    d  = 64'd0;
    case (gen_mode[lane])
      GEN_RANDOM: begin
        for (int t = 0; t < 8 && !ok; t++) begin
          g = lane_groups[lane][rnd(lane_ngroups[lane])];
          if (!m_lock[g]) begin
            d  = random_flit(g);
            ok = 1'b1;
          end
        end
      end
      GEN_ORDER: begin
        k = rnd(8);
        if (k < 5 && order_hist[lane][k] >= 0) begin
          g = order_hist[lane][k];
        end
        else begin
          g = lane_groups[lane][rnd(lane_ngroups[lane])];
        end
        if (!m_lock[g]) begin
          for (int i = 4; i > 0; i--) begin
            order_hist[lane][i] = order_hist[lane][i - 1];
          end
          order_hist[lane][0] = g;
          d  = random_flit(g);
          ok = 1'b1;
        end
      end
      GEN_WORKLOAD: begin
        part = (lane + gen_index[lane]) % 4;
        g    = lane_groups[lane][part];
        k    = m_step[g] % 6;
        if (k < 4) begin
          d = ack(g, k, m_seq[g][k] + 24'd1);
        end
        else if (k == 4) begin
          d = nack(g, 0, m_min[g] + 24'd4, 5'd1);
        end
        else begin
          d = nack(g, 1, m_nack_seq[g], 5'd1);
        end
        m_step[g]       = m_step[g] + 1;
        gen_index[lane] = gen_index[lane] + 1;
        ok = 1'b1;
      end
      GEN_SPREAD: begin
        g  = lane_groups[lane][rnd(lane_ngroups[lane])];
        d  = spread_flit(g);
        ok = 1'b1;
      end
      GEN_ROTATE: begin
        g  = lane_groups[lane][rnd(lane_ngroups[lane])];
        d  = rotate_flit(g);
        ok = 1'b1;
      end
      GEN_HEAVY: begin
        part = (lane + gen_index[lane]) % 4;
        g    = lane_groups[lane][part];
        d    = ack(g, 0, m_seq[g][0] + 24'(1 + rnd(2)));
        gen_index[lane] = gen_index[lane] + 1;
        ok = 1'b1;
      end
      default: begin
      end
    endcase
  endtask

  task push_flit(input int lane, input logic [63:0] d);
    if (sync_group[int'(d[8:0])]) begin
      fail($sformatf("bench: flit for group %0d before its configuration was read back", d[8:0]));
    end
    if (lane_tail[lane] - lane_head[lane] >= LANE_DEPTH) begin
      fail("bench: lane queue overflow");
      return;
    end
    lane_q[lane][lane_tail[lane] % LANE_DEPTH] = d;
    lane_tail[lane] = lane_tail[lane] + 1;
  endtask

  function automatic logic lane_holds_group(input int g);
    logic found;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int i = lane_head[k]; i < lane_tail[k]; i++) begin
        if (int'(lane_q[k][i % LANE_DEPTH][8:0]) == g) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // ==========================================================================
  // Egress observation
  // ==========================================================================

  task observe(input int lane, input logic [95:0] d);
    int g;
    int i;
    $display("OBS %0d EGR %0d %h", cycle, lane, d);
    results_seen = results_seen + 1;
    g = int'(d[56:48]);
    if (lane == 1 && egr_valid[0] && egr0_data[56:48] == d[56:48]) begin
      fail($sformatf("two results of group %0d in one cycle", g));
    end
    if (exp_head[g] == exp_tail[g]) begin
      fail($sformatf("unexpected result on lane %0d: %h", lane, d));
      return;
    end
    i = exp_head[g] % EXP_DEPTH;
    if (exp_data[g][i] !== d) begin
      fail($sformatf("result of group %0d on lane %0d: expected %h, got %h", g, lane,
                     exp_data[g][i], d));
    end
    else if (lat_measure && exp_time[g][i] >= 0) begin
      lat_count = lat_count + 1;
      if (cycle - exp_time[g][i] > lat_max) begin
        lat_max = cycle - exp_time[g][i];
      end
    end
    exp_head[g] = exp_head[g] + 1;
    exp_total   = exp_total - 1;
  endtask

  // ==========================================================================
  // Core clock edge
  // ==========================================================================

  task core_edge();
    logic [3:0]  accept;
    logic        ok;
    logic [63:0] d;
    logic [95:0] e;

    cycle = cycle + 1;

    // reset and sweep
    if (core_phase == 1) begin
      edges_since_assert = edges_since_assert + 1;
    end
    if (!rst_n) begin
      edges_after_release = 0;
      core_phase          = 1;
    end
    else if (core_phase == 1) begin
      edges_after_release = edges_after_release + 1;
    end

    if (core_phase == 1 && edges_since_assert >= 2) begin
      if (egr_valid != 2'b00) begin
        fail("egress valid during reset or sweep");
      end
      if (ing_ready != 4'h0) begin
        if (!rst_n) begin
          fail("ingress ready during reset");
        end
        else begin
          if (ing_ready != 4'hf) begin
            fail($sformatf("ingress ready rose on lanes %b only", ing_ready));
          end
          if (edges_after_release > SWEEP_MAX + 1) begin
            fail($sformatf("ingress ready rose %0d cycles after reset", edges_after_release - 1));
          end
          core_phase       = 0;
          ready_rise_cycle = cycle;
        end
      end
      else if (rst_n && edges_after_release == SWEEP_MAX + 2) begin
        fail("ingress ready still low 134 cycles after reset");
      end
    end

    // ingress acceptance
    accept = 4'h0;
    if (rst_n && core_phase == 0) begin
      for (int k = 0; k < 4; k++) begin
        if (ing_valid[k] && ing_ready[k]) begin
          accept[k] = 1'b1;
          if (lane_head[k] == lane_tail[k] || lane_q[k][lane_head[k] % LANE_DEPTH] !== ing_data[k]) begin
            fail("bench: accepted flit is not the lane's head");
          end
          $display("STIM %0d ING %0d %h", cycle, k, ing_data[k]);
          if (first_accept[k] < 0) begin
            first_accept[k] = cycle;
          end
          model_flit(k, ing_data[k], cycle);
          lane_head[k]      = lane_head[k] + 1;
          last_accept_cycle = cycle;
          accepted_total    = accepted_total + 1;
          accepted_lane[k]  = accepted_lane[k] + 1;
        end
      end
    end
    if (window_on) begin
      window_cycles = window_cycles + 1;
      window_flits  = window_flits + $countones(accept);
    end

    // egress and credits
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        rx_out[k]  = 0;
        rx_pend[k] = 0;
        egr_credit_r[k] <= 1'b0;
      end
      else begin
        if (core_phase == 0 && egr_valid[k]) begin
          e = (k == 0) ? egr0_data : egr1_data;
          rx_out[k]   = rx_out[k] + 1;
          rx_pend[k]  = rx_pend[k] + 1;
          rx_count[k] = rx_count[k] + 1;
          if (rx_out[k] > CREDITS) begin
            fail($sformatf("egress lane %0d sent without a credit", k));
          end
          observe(k, e);
        end
        if (egr_credit_r[k]) begin
          rx_out[k] = rx_out[k] - 1;
        end
        if (!withhold[k] && rx_pend[k] > 0 && rnd(100) < credit_rate) begin
          egr_credit_r[k] <= 1'b1;
          rx_pend[k] = rx_pend[k] - 1;
        end
        else begin
          egr_credit_r[k] <= 1'b0;
        end
      end
    end

    // next flit on each lane
    for (int k = 0; k < 4; k++) begin
      if (lane_head[k] == lane_tail[k] && gen_mode[k] != GEN_OFF && rst_n && core_phase == 0) begin
        next_generated(k, ok, d);
        if (ok) begin
          push_flit(k, d);
        end
      end
      if (lane_head[k] != lane_tail[k]) begin
        ing_valid_r[k] <= 1'b1;
        ing_data[k]    <= lane_q[k][lane_head[k] % LANE_DEPTH];
      end
      else begin
        ing_valid_r[k] <= 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    core_edge();
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  task ahb_complete(input int id, input logic [31:0] rdata, input logic err,
                              input int waits);
    int i;
    i = id % AHB_DEPTH;
    c_rdata[i] = err ? 32'h00000000 : rdata;
    c_error[i] = err;
    c_waits[i] = waits;
    c_done[i]  = 1'b1;
    if (c_trans[i] == NONSEQ) begin
      if (c_write[i]) begin
        if (!err) begin
          $display("STIM %0d AHBW %h %h", cycle, c_addr[i], c_wdata[i]);
        end
      end
      else if (err) begin
        $display("OBS %0d AHBR %h %h ERROR", cycle, c_addr[i], c_rdata[i]);
      end
      else begin
        $display("OBS %0d AHBR %h %h OKAY", cycle, c_addr[i], c_rdata[i]);
      end
      if (!c_write[i] && c_addr[i] == 16'h0000 && c_size[i] == WORD && !err && waits != 0) begin
        fail($sformatf("STATUS read took %0d wait states", waits));
      end
    end
    else if (err || waits != 0) begin
      fail("IDLE or BUSY transfer without a zero-wait OKAY");
    end
  endtask

  task ahb_edge();
    logic ready;
    logic resp;
    int   i;
    ready  = ahb_hreadyout;
    resp   = ahb_hresp;
    hcycle = hcycle + 1;

    // Reset: ready and OKAY from the assertion until the first address
    // phase, which is sampled on the third edge after the release. The
    // first two edges at power-up are not judged, because the reset acts
    // on them.
    h_since_assert = h_since_assert + 1;
    if (!hresetn) begin
      h_release_edges = 0;
      if (h_since_assert >= 1 && (!ready || resp) && !h_reported) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b during AHB reset", ready, resp));
        h_reported = 1'b1;
      end
      ahb_hsel   <= 1'b0;
      ahb_htrans <= IDLE;
      return;
    end
    h_release_edges = h_release_edges + 1;
    if (h_since_assert >= 1 && h_release_edges <= 3 && (!ready || resp) && !h_reported) begin
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b at hclk edge %0d after AHB reset", ready, resp,
                     h_release_edges));
      h_reported = 1'b1;
    end

    // data phase
    if (d_valid) begin
      if (!ready) begin
        if (resp) begin
          if (err_first) begin
            fail("ERROR response held low for more than one cycle");
          end
          err_first = 1'b1;
        end
        else begin
          if (err_first) begin
            fail("ERROR response withdrawn in its second cycle");
          end
          d_waits = d_waits + 1;
        end
      end
      else begin
        if (resp && !err_first) begin
          fail("ERROR response without its first cycle");
        end
        if (!resp && err_first) begin
          fail("ERROR response without its second cycle");
        end
        ahb_complete(d_id, ahb_hrdata, resp, d_waits);
        d_valid   = 1'b0;
        err_first = 1'b0;
      end
    end
    else if (ready && resp) begin
      fail("ahb_hresp ERROR with no transfer");
    end

    // address phase taken
    if (a_valid && ready) begin
      i = a_id % AHB_DEPTH;
      d_valid   = 1'b1;
      d_id      = a_id;
      d_waits   = 0;
      err_first = 1'b0;
      c_taken[i] = 1'b1;
      c_edge[i]  = h_release_edges;
      if (c_trans[i] == NONSEQ && !c_write[i]) begin
        $display("STIM %0d AHBR %h %0d", cycle, c_addr[i], c_size[i]);
      end
      ahb_hwdata <= c_wdata[i];
      a_valid = 1'b0;
    end

    // next address phase, sampled on the third edge after a reset at the earliest
    if (!a_valid && cmd_issue != cmd_tail && h_release_edges >= 2) begin
      i = cmd_issue % AHB_DEPTH;
      ahb_hsel   <= 1'b1;
      ahb_haddr  <= c_addr[i];
      ahb_htrans <= c_trans[i];
      ahb_hwrite <= c_write[i];
      ahb_hsize  <= c_size[i];
      a_valid   = 1'b1;
      a_id      = cmd_issue;
      cmd_issue = cmd_issue + 1;
    end
    else if (!a_valid) begin
      ahb_hsel   <= 1'b0;
      ahb_htrans <= IDLE;
    end
  endtask

  always @(posedge hclk) begin
    ahb_edge();
  end

  // the master is reset with the slave; transfers on the bus are abandoned
  task automatic ahb_abort();
    if (a_valid) begin
      c_abort[a_id % AHB_DEPTH] = 1'b1;
      c_done[a_id % AHB_DEPTH]  = 1'b1;
    end
    if (d_valid) begin
      c_abort[d_id % AHB_DEPTH] = 1'b1;
      c_done[d_id % AHB_DEPTH]  = 1'b1;
    end
    a_valid       = 1'b0;
    d_valid       = 1'b0;
    err_first     = 1'b0;
    d_waits       = 0;
    h_since_assert  = 0;
    h_release_edges = 0;
    h_reported      = 1'b0;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= IDLE;
  endtask

  // ==========================================================================
  // AHB sequences
  // ==========================================================================

  task automatic ahb_push(input logic write, input logic [15:0] addr, input logic [31:0] data,
                          input logic [2:0] size, input logic [1:0] trans, output int id);
    int i;
    if (cmd_tail - cmd_issue >= AHB_DEPTH - 8) begin
      fail("bench: AHB command queue overflow");
    end
    id = cmd_tail;
    i  = id % AHB_DEPTH;
    c_write[i] = write;
    c_addr[i]  = addr;
    c_wdata[i] = write ? data : 32'h00000000;
    c_size[i]  = size;
    c_trans[i] = trans;
    c_done[i]  = 1'b0;
    c_error[i] = 1'b0;
    c_abort[i] = 1'b0;
    c_taken[i] = 1'b0;
    c_rdata[i] = 32'h00000000;
    c_waits[i] = 0;
    c_edge[i]  = 0;
    cmd_tail = cmd_tail + 1;
  endtask

  task automatic ahb_wait(input int id);
    int t;
    t = 0;
    while (!c_done[id % AHB_DEPTH]) begin
      @(negedge clk);
      t = t + 1;
      if (t > 20000) begin
        fail($sformatf("AHB transfer to %h never completed", c_addr[id % AHB_DEPTH]));
        $display("BENCH FAIL AHB hang");
        $finish;
      end
    end
  endtask

  // Model updates and read comparisons run in one process at the falling
  // edge of clk. Verilator inlines every task call, and this keeps the model
  // out of the many call sites of the sequences.
  task automatic model_op(input logic read, input logic [15:0] addr, input logic [31:0] data,
                          input logic literal, input logic [31:0] value, input logic [31:0] care);
    int i;
    i = mq_tail % 64;
    mq_read[i]    = read;
    mq_addr[i]    = addr;
    mq_data[i]    = data;
    mq_literal[i] = literal;
    mq_value[i]   = value;
    mq_care[i]    = care;
    mq_tail = mq_tail + 1;
    wait (mq_head == mq_tail);
  endtask

  task model_service();
    int i;
    logic [31:0] value;
    logic [31:0] care;
    while (mq_head != mq_tail) begin
      i = mq_head % 64;
      if (!mq_read[i]) begin
        model_write(mq_addr[i], mq_data[i]);
      end
      else begin
        if (mq_literal[i] && ((mq_data[i] ^ mq_value[i]) & mq_care[i]) != 32'h0) begin
          fail($sformatf("read of %h: expected %h, got %h", mq_addr[i], mq_value[i], mq_data[i]));
        end
        model_read(mq_addr[i], value, care);
        if (((mq_data[i] ^ value) & care) != 32'h0) begin
          fail($sformatf("read of %h: model expects %h (bits %h), got %h", mq_addr[i], value, care,
                         mq_data[i]));
        end
      end
      mq_head = mq_head + 1;
    end
  endtask

  always @(negedge clk) begin
    model_service();
  end

  task automatic apply_write(input logic [15:0] addr, input logic [31:0] data);
    model_op(1'b0, addr, data, 1'b0, 32'h0, 32'h0);
  endtask

  task automatic compare_read(input logic [15:0] addr, input logic [31:0] data);
    model_op(1'b1, addr, data, 1'b0, 32'h0, 32'h0);
  endtask

  // AHB requests of the sequences are served by one process, for the same
  // reason as the model operations.
  task automatic ahb_request(input int kind, input logic write, input logic [15:0] addr,
                             input logic [31:0] data, input logic [2:0] size, input logic literal,
                             input logic [31:0] value, input logic [31:0] care);
    rq_kind    = kind;
    rq_write   = write;
    rq_addr    = addr;
    rq_data    = data;
    rq_size    = size;
    rq_literal = literal;
    rq_value   = value;
    rq_care    = care;
    rq_busy    = 1'b1;
    wait (!rq_busy);
  endtask

  task automatic ahb_serve();
    int id;
    int i;
    ahb_push(rq_write, rq_addr, rq_data, rq_size, NONSEQ, id);
    ahb_wait(id);
    i = id % AHB_DEPTH;
    rq_rdata = c_rdata[i];
    rq_err   = c_error[i] | c_abort[i];
    case (rq_kind)
      RQ_WRITE: begin
        if (rq_err) begin
          fail($sformatf("write to %h got ERROR", rq_addr));
        end
        else begin
          apply_write(rq_addr, rq_data);
        end
      end
      RQ_CHECK: begin
        if (rq_err) begin
          fail($sformatf("read of %h got ERROR", rq_addr));
        end
        else begin
          model_op(1'b1, rq_addr, rq_rdata, rq_literal, rq_value, rq_care);
        end
      end
      RQ_ERROR: begin
        if (!rq_err) begin
          fail($sformatf("%s of %h with size %b got OKAY, not ERROR", rq_write ? "write" : "read",
                         rq_addr, rq_size));
        end
      end
      default: begin
      end
    endcase
  endtask

  initial begin : ahb_client
    forever begin
      wait (rq_busy === 1'b1);
      ahb_serve();
      rq_busy = 1'b0;
    end
  end

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    ahb_request(RQ_WRITE, 1'b1, addr, data, WORD, 1'b0, 32'h0, 32'h0);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic err);
    ahb_request(RQ_READ, 1'b0, addr, 32'h0, WORD, 1'b0, 32'h0, 32'h0);
    data = rq_rdata;
    err  = rq_err;
  endtask

  task automatic read_check(input logic [15:0] addr);
    ahb_request(RQ_CHECK, 1'b0, addr, 32'h0, WORD, 1'b0, 32'h0, 32'h0);
  endtask

  // literal value as well as the model, for the cases worked by hand
  task automatic read_expect(input logic [15:0] addr, input logic [31:0] value,
                             input logic [31:0] care);
    ahb_request(RQ_CHECK, 1'b0, addr, 32'h0, WORD, 1'b1, value, care);
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [31:0] data,
                              input logic [2:0] size);
    ahb_request(RQ_ERROR, write, addr, data, size, 1'b0, 32'h0, 32'h0);
  endtask

  task automatic read_status(output logic [31:0] data);
    logic err;
    ahb_read(16'h0000, data, err);
    if (err) begin
      fail("STATUS read got ERROR");
    end
    if (data[31:1] != 31'd0) begin
      fail($sformatf("STATUS reads %h", data));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int t;
    t = 0;
    read_status(data);
    while (!data[0]) begin
      cycles(8);
      t = t + 1;
      if (t > 400) begin
        fail("core_ready never rose");
        $display("BENCH FAIL core_ready");
        $finish;
      end
      read_status(data);
    end
    core_ready_expected = 1'b1;
  endtask

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================

  function automatic logic [15:0] port_addr(input int g, input int q);
    return 16'h8000 + 16'(g * 64 + q * 4);
  endfunction

  function automatic logic [15:0] state_addr(input int g, input int word);
    return 16'h4000 + 16'(g * 16 + word * 4);
  endfunction

  function automatic logic [15:0] route_addr(input int g, input int word);
    return 16'h2000 + 16'(g * 8 + word * 4);
  endfunction

  // unlisted bits carry noise that must be ignored
  task automatic set_port(input int g, input int q, input logic member, input logic [23:0] number);
    logic [31:0] noise;
    noise = rnd32();
    ahb_write(port_addr(g, q), {noise[6:0], member, number});
  endtask

  // tag bits 8:0 name the group, so that each egress flit finds its group
  task automatic set_route(input int g, input logic [7:0] upstream, input logic [23:0] qp,
                           input logic [6:0] salt);
    logic [31:0] noise;
    noise = rnd32();
    ahb_write(route_addr(g, 1), {noise[7:0], qp});
    ahb_write(route_addr(g, 0), {1'b1, noise[14:8], upstream, salt, g[8:0]});
  endtask

  task automatic route_on(input int g);
    logic [31:0] value;
    value = rnd32();
    set_route(g, value[7:0], 24'(rnd32()), value[14:8]);
  endtask

  task automatic setup_group(input int g, input int members, input logic [23:0] base);
    for (int q = 0; q < members; q++) begin
      set_port(g, q, 1'b1, base + 24'(q * 3));
    end
    route_on(g);
  endtask

  // lane k owns one group per partition and row, rows from row_base
  task automatic setup_lane_groups(input int row_base, input int rows, input int members);
    int g;
    logic [23:0] base;
    for (int k = 0; k < 4; k++) begin
      lane_ngroups[k] = 0;
      for (int r = 0; r < rows; r++) begin
        for (int p = 0; p < 4; p++) begin
          g = grp(p, row_base + k * rows + r);
          base = (r % 2 == 1) ? 24'hfffff0 - 24'(g) : 24'(g * 1000);
          setup_group(g, members, base);
          lane_groups[k][lane_ngroups[k]] = g;
          lane_ngroups[k] = lane_ngroups[k] + 1;
        end
      end
    end
  endtask

  // A posted write may reach the core after a later flit. Posted writes
  // and reads are applied in the order of their transfers, so reading back
  // the oldest word written since the last read orders every later write too.
  task automatic sync_config();
    if (sync_pending) begin
      sync_pending = 1'b0;
      read_check(sync_first);
    end
    for (int g = 0; g < GROUPS; g++) begin
      sync_group[g] = 1'b0;
    end
  endtask

  task automatic traffic(input int mode);
    if (mode != GEN_OFF) begin
      sync_config();
    end
    for (int k = 0; k < 4; k++) begin
      gen_mode[k] = mode;
    end
  endtask

  // a falling edge of clk at least 30 ps away from a rising edge of hclk
  task automatic safe_point();
    int t_ps;
    logic found;
    found = 1'b0;
    while (!found) begin
      @(negedge clk);
      t_ps  = $rtoi($realtime * 1000.0 + 0.5);
      found = (t_ps - 1627) % 2500 >= 30 && (t_ps - 1627) % 2500 <= 2470;
    end
  endtask

  // no flit of the group queued, and time for the last one to act
  task automatic wait_group_settle(input int g);
    int t;
    t = 0;
    while (lane_holds_group(g) && t < 4000) begin
      cycles(1);
      t = t + 1;
    end
    cycles(60);
  endtask

  task automatic lock_group(input int g);
    int t;
    m_lock[g] = 1'b1;
    t = 0;
    while ((lane_holds_group(g) || cycle - m_last_cycle[g] < 48) && t <= 5000) begin
      cycles(1);
      t = t + 1;
    end
    if (t > 5000) begin
      fail($sformatf("bench: group %0d never went quiet", g));
    end
  endtask

  task automatic unlock_group(input int g);
    m_lock[g] = 1'b0;
  endtask

  function automatic int lanes_queued();
    int n;
    n = 0;
    for (int k = 0; k < 4; k++) begin
      n = n + (lane_tail[k] - lane_head[k]);
    end
    return n;
  endfunction

  // all flits taken, all results out, and the pipelines given time to settle
  task automatic wait_idle();
    int t;
    int lanes;
    t = 0;
    lanes = lanes_queued();
    while (!(lanes == 0 && exp_total == 0 && cycle - last_accept_cycle >= 100) && t <= 8000) begin
      cycles(1);
      t = t + 1;
      lanes = lanes_queued();
    end
    if (t > 8000) begin
      fail($sformatf("not idle: %0d flits queued, %0d results outstanding", lanes, exp_total));
      for (int g = 0; g < GROUPS; g++) begin
        if (exp_head[g] != exp_tail[g]) begin
          $display("ERROR %0d group %0d waits for %h", cycle, g, exp_data[g][exp_head[g] % EXP_DEPTH]);
        end
      end
    end
  endtask

  task automatic stop_and_drain();
    traffic(GEN_OFF);
    wait_idle();
  endtask

  task automatic check_counters();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 5; k++) begin
        read_check(16'h0100 + 16'(p * 32 + k * 4));
      end
      read_check(16'h0180 + 16'(p * 4));
    end
  endtask

  task automatic check_group(input int g);
    read_check(state_addr(g, 0));
    read_check(state_addr(g, 1));
    read_check(state_addr(g, 2));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    lane_block = 4'hf;
    rst_n      = 1'b0;
    edges_since_assert = 0;
    core_phase     = 1;
    core_ready_expected = 1'b0;
    traffic(GEN_OFF);
    for (int k = 0; k < 4; k++) begin
      lane_head[k]    = lane_tail[k];
      first_accept[k] = -1;
    end
    $display("STIM %0d RSTC", cycle);
    model_reset();
  endtask

  task automatic ahb_reset_assert();
    hresetn = 1'b0;
    ahb_abort();
    core_ready_expected = 1'b0;
    $display("STIM %0d RSTA", cycle);
  endtask

  // AHB-Lite wants a slave in reset ready and OKAY at once
  always @(negedge hresetn) begin
    if (hcycle > 0) begin
      #0.2;
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b 0.2 ns after hresetn fell", ahb_hreadyout,
                       ahb_hresp));
      end
    end
  end

  task automatic wait_ready();
    int t;
    t = 0;
    while (core_phase != 0) begin
      cycles(1);
      t = t + 1;
      if (t > 400) begin
        fail("ingress ready never rose");
        $display("BENCH FAIL reset");
        $finish;
      end
    end
  endtask

  // the flit offered on each lane when ready rose was taken in that cycle
  task automatic check_first_flits();
    for (int k = 0; k < 4; k++) begin
      if (first_accept[k] != ready_rise_cycle) begin
        fail($sformatf("lane %0d: flit offered when ready rose at %0d taken at %0d", k,
                       ready_rise_cycle, first_accept[k]));
      end
    end
  endtask

  // ==========================================================================
  // Start and finish
  // ==========================================================================

  task automatic init_all();
    errors = 0;
    cycle  = 0;
    hcycle = 0;
    rng    = 32'h2545f491;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    core_phase          = 1;
    edges_since_assert  = 0;
    edges_after_release = 0;
    ready_rise_cycle    = -1;
    h_since_assert      = -2;
    h_release_edges     = 0;
    h_reported          = 1'b0;
    ing_valid_r   = 4'h0;
    lane_block    = 4'h0;
    egr_credit_r  = 2'b00;
    credit_inject = 2'b00;
    withhold      = 2'b00;
    credit_rate   = 100;
    for (int k = 0; k < 4; k++) begin
      ing_data[k]      = 64'd0;
      lane_head[k]     = 0;
      lane_tail[k]     = 0;
      gen_mode[k]      = GEN_OFF;
      gen_index[k]     = 0;
      lane_ngroups[k]  = 0;
      first_accept[k]  = -1;
      accepted_lane[k] = 0;
      for (int i = 0; i < 5; i++) begin
        order_hist[k][i] = -1;
      end
      for (int i = 0; i < 16; i++) begin
        lane_groups[k][i] = 0;
      end
    end
    for (int k = 0; k < 2; k++) begin
      rx_out[k]   = 0;
      rx_pend[k]  = 0;
      rx_count[k] = 0;
    end
    last_accept_cycle = 0;
    accepted_total    = 0;
    lat_measure   = 1'b0;
    lat_max       = 0;
    lat_count     = 0;
    window_on     = 1'b0;
    window_flits  = 0;
    window_cycles = 0;
    results_seen  = 0;
    core_ready_expected = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = 16'h0000;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = WORD;
    ahb_hwdata = 32'h00000000;
    cmd_tail   = 0;
    cmd_issue  = 0;
    mq_head    = 0;
    mq_tail    = 0;
    rq_busy    = 1'b0;
    rq_kind    = 0;
    rq_write   = 1'b0;
    rq_addr    = 16'h0000;
    rq_data    = 32'h0;
    rq_size    = WORD;
    rq_literal = 1'b0;
    rq_value   = 32'h0;
    rq_care    = 32'h0;
    rq_rdata   = 32'h0;
    rq_err     = 1'b0;
    a_valid    = 1'b0;
    a_id       = 0;
    d_valid    = 1'b0;
    d_id       = 0;
    d_waits    = 0;
    err_first  = 1'b0;
    for (int i = 0; i < AHB_DEPTH; i++) begin
      c_done[i]  = 1'b1;
      c_error[i] = 1'b0;
      c_abort[i] = 1'b0;
      c_taken[i] = 1'b0;
      c_write[i] = 1'b0;
      c_addr[i]  = 16'h0000;
      c_wdata[i] = 32'h0;
      c_rdata[i] = 32'h0;
      c_size[i]  = WORD;
      c_trans[i] = IDLE;
      c_waits[i] = 0;
      c_edge[i]  = 0;
    end
    model_reset();
    $display("STIM 0 RSTC");
    $display("STIM 0 RSTA");
  endtask

  task automatic start_up();
    #8.3;
    hresetn = 1'b1;
    cycles(6);
    #0.1;
    rst_n = 1'b1;
    wait_ready();
    wait_core_ready();
  endtask

  task automatic finish_run();
    stop_and_drain();
    for (int g = 0; g < GROUPS; g++) begin
      if (exp_head[g] != exp_tail[g]) begin
        fail($sformatf("group %0d: %0d results never came out", g, exp_tail[g] - exp_head[g]));
      end
    end
    $display("SUMMARY flits %0d results %0d lanes %0d %0d", accepted_total, results_seen, rx_count[0],
             rx_count[1]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  // isolated flits, every lane to every partition, route fields on egress
  task automatic test_latency();
    int g;
    logic [23:0] next;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        g = grp(p, 10 + k);
        set_port(g, 0, 1'b1, 24'(k * 24'h100000 + p * 1000));
        set_route(g, 8'(16 * k + p + 1), 24'(24'hc00000 + g * 513), 7'(k * 4 + p + 3));
      end
    end
    read_check(route_addr(grp(2, 11), 0));
    read_check(route_addr(grp(2, 11), 1));
    read_check(route_addr(grp(3, 13), 0));
    read_check(route_addr(grp(3, 13), 1));
    sync_config();

    lat_measure = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 4; p++) begin
          g    = grp(p, 10 + k);
          next = m_seq[g][0] + 24'(1 + round);
          if (round == 2) begin
            push_flit(k, nack(g, 0, m_min[g] + 24'd9, 5'(k * 4 + p + 1)));
          end
          else begin
            push_flit(k, ack(g, 0, next));
          end
          wait_idle();
        end
      end
    end
    lat_measure = 1'b0;

    if (lat_count != 48) begin
      fail($sformatf("latency measured on %0d flits, not 48", lat_count));
    end
    if (lat_max > LATENCY_MAX) begin
      fail($sformatf("latency %0d cycles exceeds %0d", lat_max, LATENCY_MAX));
    end
    $display("FIGURE latency_cycles %0d", lat_max);
    check_counters();
  endtask

  // ==========================================================================
  // Run: ordering
  // ==========================================================================

  task automatic fill(input int lane, input int n, inout int next_filler, inout logic [23:0] number);
    int g;
    for (int i = 0; i < n; i++) begin
      g = grp(lane, 2 + next_filler % 4);
      if (next_filler % 3 == 2) begin
        push_flit(lane, ack(g, 9, number));
      end
      else begin
        push_flit(lane, nack(g, next_filler % 3, number, 5'd1));
      end
      next_filler = next_filler + 1;
      number      = number + 24'd1;
    end
  endtask

  // same-group flits of one lane at distances 1 to 5 within one partition
  task automatic test_ordering();
    int g;
    int a;
    int filler;
    logic [23:0] s [0:2];
    logic [23:0] fnum;
    logic [23:0] nbase;
    for (int p = 0; p < 4; p++) begin
      lane_ngroups[p] = 6;
      for (int r = 1; r <= 6; r++) begin
        g = grp(p, r);
        setup_group(g, 3, (r % 2 == 1) ? 24'hfffff0 + 24'(r) : 24'(256 * r));
        lane_groups[p][r - 1] = g;
      end
    end
    sync_config();

    // directed sequences on all four lanes at once
    for (int p = 0; p < 4; p++) begin
      a      = grp(p, 1);
      filler = 0;
      s[0]   = m_seq[a][0];
      s[1]   = m_seq[a][1];
      s[2]   = m_seq[a][2];
      fnum   = 24'h800000 + 24'(p * 4096);
      nbase  = m_min[a] + 24'd100;
      for (int d = 1; d <= 5; d++) begin
        // duplicate NACK from another port
        push_flit(p, nack(a, 0, nbase + 24'(d), 5'd2));
        fill(p, d - 1, filler, fnum);
        push_flit(p, nack(a, 1, nbase + 24'(d), 5'd2));

        // minimum advances once when the last port at it moves
        s[0] = s[2] + 24'd1;
        s[1] = s[2] + 24'd1;
        push_flit(p, ack(a, 0, s[0]));
        push_flit(p, ack(a, 1, s[1]));
        fill(p, d - 1, filler, fnum);
        s[2] = s[2] + 24'd1;
        push_flit(p, ack(a, 2, s[2]));

        // three ports step at distance d, one result
        s[2] = s[2] + 24'd1;
        push_flit(p, ack(a, 2, s[2]));
        fill(p, d - 1, filler, fnum);
        s[1] = s[1] + 24'd1;
        push_flit(p, ack(a, 1, s[1]));
        fill(p, d - 1, filler, fnum);
        s[0] = s[0] + 24'd1;
        push_flit(p, ack(a, 0, s[0]));

        // a move after an advance must not send the minimum again
        fill(p, d - 1, filler, fnum);
        s[0] = s[0] + 24'd2;
        push_flit(p, ack(a, 0, s[0]));

        // a NACK right behind an advance past its number
        push_flit(p, nack(a, 2, s[2] + 24'd1, 5'd3));
        fill(p, d - 1, filler, fnum);
        s[1] = s[1] + 24'd1;
        s[2] = s[2] + 24'd1;
        push_flit(p, ack(a, 2, s[2]));
        push_flit(p, ack(a, 1, s[1]));
        fill(p, d - 1, filler, fnum);
        push_flit(p, nack(a, 1, s[2], 5'd3));
      end
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      check_group(grp(p, 1));
    end

    // random stream with repeats at distances 1 to 5
    traffic(GEN_ORDER);
    cycles(1500);
    stop_and_drain();
    for (int p = 0; p < 4; p++) begin
      for (int r = 1; r <= 6; r++) begin
        check_group(grp(p, r));
      end
    end
    check_counters();
    if (rx_count[0] == 0 || rx_count[1] == 0) begin
      fail($sformatf("egress lanes carried %0d and %0d results", rx_count[0], rx_count[1]));
    end
  endtask

  // ==========================================================================
  // Run: ties and window errors
  // ==========================================================================

  // literal value of every bit, as well as the model
  task automatic read_word(input logic [15:0] addr, input logic [31:0] value);
    read_expect(addr, value, 32'hffffffff);
  endtask

  // Members of a stress group: all sixteen ports, or the ports whose index
  // bit k is b, so that every ordered pair of lanes has a member and a
  // non-member in some group.
  function automatic logic [15:0] stress_members(input int kind);
    logic [15:0] m;
    m = 16'h0000;
    for (int q = 0; q < 16; q++) begin
      m[q] = (kind == 0) || (((q >> ((kind - 1) / 2)) & 1) == (kind - 1) % 2);
    end
    return m;
  endfunction

  // Members start within 64 of each other, and non-members sit a quarter
  // turn behind, where they would spoil every minimum if they counted.
  task automatic setup_stress(input int p);
    int g;
    logic [15:0] m;
    logic [23:0] base;
    lane_ngroups[p] = 9;
    for (int kind = 0; kind < 9; kind++) begin
      g    = grp(p, 30 + kind);
      m    = stress_members(kind);
      base = 24'(rnd32());
      for (int q = 0; q < 16; q++) begin
        if (m[q]) begin
          set_port(g, q, 1'b1, base + 24'(rnd(64)));
        end
        else begin
          set_port(g, q, 1'b0, base + 24'hc00000 + 24'(rnd(4096)));
        end
      end
      route_on(g);
      lane_groups[p][kind] = g;
    end
  endtask

  // a step of 1 to 2^22, of a random scale, so that numbers differ first at
  // every bit position
  function automatic logic [23:0] step_size();
    return 24'(1 + rnd(1 << rnd(23)));
  endfunction

  // Random moves inside a window of 2^22 above the minimum, so that every
  // minimum is legal and every bit of the numbers takes part.
  function automatic logic [63:0] spread_flit(input int g);
    int r;
    int q;
    int other;
    logic [23:0] ceiling;
    logic [23:0] value;
    logic [15:0] at_min;
    r       = rnd(100);
    ceiling = m_min[g] + 24'h400000;
    at_min  = m_at_min[g] & m_member[g];
    q       = pick_member(g);
    if (r < 50) begin
      if (at_min != 16'h0000) begin
        while (!at_min[q]) begin
          q = (q + 1) % 16;
        end
      end
      value = m_min[g] + step_size();
    end
    else if (r < 75) begin
      value = m_seq[g][q] + step_size();
      if (!later_eq24(ceiling, value)) begin
        value = ceiling;
      end
    end
    else if (r < 88) begin
      other = pick_member(g);
      value = m_seq[g][other];
    end
    else if (r < 94) begin
      value = m_seq[g][q] - step_size() + 24'd1;
    end
    else begin
      return nack(g, q, m_min[g] + step_size() - 24'd1, 5'(rnd(32)));
    end
    return ack(g, q, value);
  endfunction

  // The lane at the minimum moves to just above a random member, by one or
  // three times a power of two, so that every ordered pair of lanes meets
  // as minimum and next above it, and neighbours differ in chosen bits.
  function automatic logic [63:0] rotate_flit(input int g);
    int q;
    int above;
    logic [23:0] value;
    logic [23:0] ceiling;
    logic [15:0] at_min;
    at_min = m_at_min[g] & m_member[g];
    q      = pick_member(g);
    if (at_min != 16'h0000) begin
      while (!at_min[q]) begin
        q = (q + 1) % 16;
      end
    end
    above   = pick_member(g);
    value   = m_seq[g][above] + (24'(1 + 2 * rnd(2)) << rnd(22));
    ceiling = m_min[g] + 24'h400000;
    if (!later24(value, m_min[g]) || !later_eq24(ceiling, value)) begin
      value = ceiling;
    end
    return ack(g, q, value);
  endfunction

  task automatic setup_rotate(input int p);
    int g;
    logic [23:0] base;
    lane_ngroups[p] = 2;
    for (int r = 0; r < 2; r++) begin
      g    = grp(p, 29 + 10 * r);
      base = 24'(rnd32());
      for (int q = 0; q < 16; q++) begin
        set_port(g, q, 1'b1, base + 24'(rnd(1 << 20)));
      end
      route_on(g);
      lane_groups[p][r] = g;
    end
  endtask

  task automatic test_ties_window();
    int t [0:3];
    int u [0:3];
    int v [0:3];
    int w [0:3];
    int x [0:3];
    int y [0:3];
    int z [0:3];
    int n [0:3];
    int k [0:3];
    int h [0:3];
    logic [23:0] base;
    for (int p = 0; p < 4; p++) begin
      k[p] = grp(p, 28);
      h[p] = grp(p, 19);
      t[p] = grp(p, 20);
      u[p] = grp(p, 21);
      v[p] = grp(p, 22);
      w[p] = grp(p, 23);
      x[p] = grp(p, 24);
      y[p] = grp(p, 25);
      z[p] = grp(p, 26);
      n[p] = grp(p, 27);
    end

    // sixteen ports tied at 1000, in every partition
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 16; q++) begin
        set_port(t[p], q, 1'b1, 24'd1000);
      end
      route_on(t[p]);
    end
    sync_config();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(t[p], 0), 32'h400003e8);
      read_word(state_addr(t[p], 1), 32'hffffffff);
      for (int q = 0; q < 8; q++) begin
        push_flit(p, ack(t[p], q, 24'd1001));
      end
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(t[p], 1), 32'hff00ffff);
      read_word(state_addr(t[p], 0), 32'h400003e8);
      for (int q = 8; q < 15; q++) begin
        push_flit(p, ack(t[p], q, 24'd1001));
      end
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(t[p], 1), 32'h8000ffff);
      push_flit(p, ack(t[p], 15, 24'd1001));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(t[p], 1), 32'hffffffff);
      read_word(state_addr(t[p], 0), 32'h400003e9);
      for (int q = 15; q >= 0; q--) begin
        push_flit(p, ack(t[p], q, 24'd1005));
      end
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(t[p], 1), 32'hffffffff);
      read_word(state_addr(t[p], 0), 32'h400003ed);

      // ports above the minimum move, the mask stays
      push_flit(p, ack(t[p], 5, 24'd1010));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(t[p], 1), 32'hffdfffff);
      push_flit(p, ack(t[p], 5, 24'd1020));
      push_flit(p, ack(t[p], 5, 24'd1015));
      push_flit(p, ack(t[p], 9, 24'd1007));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(t[p], 1), 32'hfddfffff);
      read_word(state_addr(t[p], 0), 32'h400003ed);
    end

    // pair exactly 2^23 apart by configuration
    for (int p = 0; p < 4; p++) begin
      set_port(u[p], 0, 1'b1, 24'd0);
      set_port(u[p], 1, 1'b1, 24'h800000);
      read_word(state_addr(u[p], 0), 32'hc0000000);
      read_word(state_addr(u[p], 1), 32'h00010003);
      set_port(u[p], 1, 1'b1, 24'h7fffff);
      read_word(state_addr(u[p], 0), 32'h40000000);
      read_word(state_addr(u[p], 1), 32'h00010003);
    end

    // pair exactly 2^23 apart by ACK
    for (int p = 0; p < 4; p++) begin
      set_port(v[p], 0, 1'b1, 24'd100);
      set_port(v[p], 1, 1'b1, 24'd100);
      route_on(v[p]);
    end
    sync_config();
    for (int p = 0; p < 4; p++) begin
      push_flit(p, ack(v[p], 1, 24'd100 + 24'h7fffff));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(v[p], 0), 32'h40000064);
      read_word(state_addr(v[p], 1), 32'h00010003);
      push_flit(p, ack(v[p], 1, 24'd100 + 24'h800000));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(v[p], 0), 32'hc0000064);
      read_word(state_addr(v[p], 1), 32'h00010003);
      push_flit(p, ack(v[p], 0, 24'd101));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(v[p], 0), 32'h40000065);
      read_word(state_addr(v[p], 1), 32'h00010003);
    end

    // candidate earlier than the stored minimum, back to back
    for (int p = 0; p < 4; p++) begin
      set_port(w[p], 0, 1'b1, 24'd0);
      set_port(w[p], 1, 1'b1, 24'd0);
      route_on(w[p]);
    end
    sync_config();
    for (int p = 0; p < 4; p++) begin
      push_flit(p, ack(w[p], 1, 24'd4000000));
      push_flit(p, ack(w[p], 1, 24'd8388700));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(w[p], 0), 32'hc0000000);
      read_word(port_addr(w[p], 1), 32'h01000000 | 32'd8388700);
      push_flit(p, ack(w[p], 0, 24'd8387700));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(w[p], 0), 32'h40000000 | 32'd8387700);
    end

    // three members around the circle, none qualifies
    for (int p = 0; p < 4; p++) begin
      set_port(x[p], 0, 1'b1, 24'h000000);
      set_port(x[p], 1, 1'b1, 24'h555555);
      set_port(x[p], 2, 1'b1, 24'haaaaaa);
      read_word(state_addr(x[p], 0), 32'hc0000000);
      read_word(state_addr(x[p], 1), 32'h00010007);
      set_port(x[p], 2, 1'b1, 24'h000100);
      read_word(state_addr(x[p], 0), 32'h40000000);
      read_word(state_addr(x[p], 1), 32'h00010007);
    end

    // an ACK exactly 2^23 ahead of its port is not later
    for (int p = 0; p < 4; p++) begin
      set_port(y[p], 0, 1'b1, 24'd100);
      route_on(y[p]);
    end
    sync_config();
    for (int p = 0; p < 4; p++) begin
      push_flit(p, ack(y[p], 0, 24'd100 + 24'h800000));
      push_flit(p, ack(y[p], 0, 24'd100 + 24'h7fffff));
      push_flit(p, ack(y[p], 0, 24'd99));
      push_flit(p, ack(y[p], 0, 24'd100 + 24'h800000));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(y[p], 0), 32'h40000000 | (32'd100 + 32'h800000));
    end

    // wrap through zero
    for (int p = 0; p < 4; p++) begin
      set_port(z[p], 0, 1'b1, 24'hfffffe);
      set_port(z[p], 1, 1'b1, 24'hfffffe);
      route_on(z[p]);
    end
    sync_config();
    for (int p = 0; p < 4; p++) begin
      push_flit(p, ack(z[p], 0, 24'h000001));
      push_flit(p, ack(z[p], 1, 24'h000000));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(z[p], 0), 32'h40000000);
      read_word(state_addr(z[p], 1), 32'h00020003);
    end

    // counters worked by hand: window errors from u, v, w and x, stale from t and y
    for (int p = 0; p < 4; p++) begin
      read_word(16'h0100 + 16'(p * 32) + 16'h000c, 32'd4);
      read_word(16'h0100 + 16'(p * 32) + 16'h0010, 32'd3);
    end
    check_counters();

    // window errors by configuration keep the minimum 0 and its mask
    for (int p = 0; p < 4; p++) begin
      set_port(n[p], 0, 1'b1, 24'h000000);
      set_port(n[p], 1, 1'b1, 24'h800000);
      set_port(n[p], 2, 1'b1, 24'hf00000);
      route_on(n[p]);
    end
    sync_config();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(n[p], 0), 32'hc0000000);
      read_word(state_addr(n[p], 1), 32'h00010007);

      // a NACK in window error is judged against the kept minimum
      push_flit(p, nack(n[p], 2, 24'h000100, 5'd2));
      push_flit(p, nack(n[p], 1, 24'h000000, 5'd2));

      // no member qualifies, then port 1 qualifies exactly 2^23 past the minimum
      push_flit(p, ack(n[p], 0, 24'h400000));
      push_flit(p, ack(n[p], 0, 24'hb00000));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(n[p], 0), 32'hc0000000);
      read_word(state_addr(n[p], 1), 32'h00010007);
      read_word(state_addr(n[p], 2), 32'h82000100);
      read_word(port_addr(n[p], 0), 32'h01b00000);
      read_word(16'h0100 + 16'(p * 32) + 16'h000c, 32'd8);

      // Stale ACKs leave the window error flag and its counter alone. A
      // NACK follows each at distance 1, 2 and 3 and writes back the flag
      // that the stale ACK passed on.
      push_flit(p, ack(n[p], 0, 24'ha00000));
      push_flit(p, nack(n[p], 1, 24'h000200, 5'd2));
      push_flit(p, ack(n[p], 1, 24'h800000));
      push_flit(p, ack(z[p], 7, 24'h000123));
      push_flit(p, nack(n[p], 2, 24'h000300, 5'd2));
      push_flit(p, ack(n[p], 2, 24'h700001));
      push_flit(p, ack(z[p], 7, 24'h000124));
      push_flit(p, ack(z[p], 7, 24'h000125));
      push_flit(p, nack(n[p], 0, 24'h000100, 5'd2));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(n[p], 0), 32'hc0000000);
      read_word(state_addr(n[p], 1), 32'h00010007);
      read_word(state_addr(n[p], 2), 32'h82000100);
      read_word(16'h0100 + 16'(p * 32) + 16'h000c, 32'd8);
      read_word(16'h0100 + 16'(p * 32) + 16'h0010, 32'd7);

      // a read issued into a stream of stale ACKs lands right behind one
      for (int i = 0; i < 80; i++) begin
        push_flit(p, ack(n[p], i % 3, m_seq[n[p]][i % 3] - 24'(i)));
      end
      cycles(12);
      read_word(state_addr(n[p], 0), 32'hc0000000);
      wait_idle();

      // back to a legal minimum through earlier candidates
      push_flit(p, ack(n[p], 0, 24'h100000));
      push_flit(p, ack(n[p], 1, 24'hf80000));
      push_flit(p, ack(n[p], 2, 24'h000010));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(n[p], 0), 32'hc0000000);
      read_word(state_addr(n[p], 2), 32'h82000100);
      push_flit(p, ack(n[p], 1, 24'h000020));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(n[p], 0), 32'h40000010);
      read_word(state_addr(n[p], 1), 32'h00040007);
      read_word(state_addr(n[p], 2), 32'h82000100);

      // then past the NACK, which keeps its number and code
      push_flit(p, ack(n[p], 2, 24'h000200));
      push_flit(p, ack(n[p], 1, 24'h000300));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(n[p], 0), 32'h40000200);
      read_word(state_addr(n[p], 2), 32'h02000100);
      read_word(16'h0100 + 16'(p * 32) + 16'h000c, 32'd11);
    end

    // The write that leaves port 1 alone, exactly 2^23 past the minimum of
    // another port, is a window error; the write that empties the group
    // then clears the flag and keeps the minimum and its mask.
    for (int p = 0; p < 4; p++) begin
      set_port(n[p], 0, 1'b0, 24'h100000);
      set_port(n[p], 1, 1'b1, 24'h800200);
      read_word(state_addr(n[p], 0), 32'hc0000200);
      read_word(state_addr(n[p], 1), 32'h00040006);
      set_port(n[p], 2, 1'b0, 24'h000200);
      read_word(state_addr(n[p], 0), 32'hc0000200);
      read_word(state_addr(n[p], 1), 32'h00040002);
      set_port(n[p], 1, 1'b0, 24'h800200);
      read_word(state_addr(n[p], 0), 32'h00000200);
      read_word(state_addr(n[p], 1), 32'h00040000);
      read_word(port_addr(n[p], 1), 32'h00800200);
      set_port(n[p], 5, 1'b1, 24'h000100);
      read_word(state_addr(n[p], 0), 32'h40000100);
      read_word(state_addr(n[p], 1), 32'h00200020);
      read_word(16'h0100 + 16'(p * 32) + 16'h000c, 32'd13);
    end

    // From a window error, a write makes port 1's earlier number the
    // minimum, which is refused, then a write puts its own port at an
    // earlier minimum, which is stored without a result.
    for (int p = 0; p < 4; p++) begin
      set_port(k[p], 2, 1'b1, 24'h000200);
      set_port(k[p], 3, 1'b1, 24'h500000);
      set_port(k[p], 1, 1'b1, 24'h900000);
      read_word(state_addr(k[p], 0), 32'hc0000200);
      read_word(state_addr(k[p], 1), 32'h0004000e);
      set_port(k[p], 3, 1'b1, 24'ha00000);
      read_word(state_addr(k[p], 0), 32'hc0000200);
      read_word(state_addr(k[p], 1), 32'h0004000e);
      set_port(k[p], 1, 1'b1, 24'ha00000);
      read_word(state_addr(k[p], 0), 32'h40a00000);
      read_word(state_addr(k[p], 1), 32'h000a000e);
      route_on(k[p]);
    end
    sync_config();
    for (int p = 0; p < 4; p++) begin
      push_flit(p, ack(k[p], 2, 24'h000205));
      push_flit(p, ack(k[p], 1, 24'ha00003));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(k[p], 0), 32'h40a00000);
      read_word(state_addr(k[p], 1), 32'h0008000e);
      push_flit(p, ack(k[p], 3, 24'ha00004));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(k[p], 0), 32'h40a00003);
      read_word(state_addr(k[p], 1), 32'h0002000e);
      read_word(16'h0100 + 16'(p * 32) + 16'h000c, 32'd15);
    end
    check_counters();

    // A window error keeps the mask, minimum and NACK that the ACK found,
    // here from the operation of the group d places ahead, for d = 1 to 5.
    base = 24'h123456;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 16; q++) begin
        set_port(h[p], q, 1'b1, base);
      end
      route_on(h[p]);
    end
    sync_config();
    for (int p = 0; p < 4; p++) begin
      push_flit(p, nack(h[p], 1, base + 24'd5, 5'd3));
      push_flit(p, ack(h[p], 0, base + 24'd1));
    end
    for (int d = 1; d <= 5; d++) begin
      for (int p = 0; p < 4; p++) begin
        push_flit(p, ack(h[p], 0, base + 24'h600000));
        for (int i = 1; i < d; i++) begin
          push_flit(p, ack(z[p], 7, 24'(d * 16 + i)));
        end
        push_flit(p, ack(h[p], 0, base + 24'hc00000));
      end
      wait_idle();
      for (int p = 0; p < 4; p++) begin
        read_word(state_addr(h[p], 0), 32'hc0000000 | 32'(base));
        read_word(state_addr(h[p], 1), 32'hfffeffff);
        read_word(state_addr(h[p], 2), 32'h83000000 | 32'(base + 24'd5));
        push_flit(p, ack(h[p], 0, base + 24'd1));
      end
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_word(state_addr(h[p], 0), 32'h40000000 | 32'(base));
    end

    // random moves of sixteen lanes and of half rows beside far non-members
    for (int p = 0; p < 4; p++) begin
      setup_stress(p);
    end
    traffic(GEN_SPREAD);
    cycles(2500);
    stop_and_drain();
    for (int p = 0; p < 4; p++) begin
      for (int kind = 0; kind < 9; kind++) begin
        check_group(lane_groups[p][kind]);
      end
    end
    check_counters();

    // the lane at the minimum moved above random lanes of full rows
    for (int p = 0; p < 4; p++) begin
      setup_rotate(p);
    end
    traffic(GEN_ROTATE);
    cycles(3000);
    stop_and_drain();
    for (int p = 0; p < 4; p++) begin
      check_group(lane_groups[p][0]);
      check_group(lane_groups[p][1]);
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: configuration
  // ==========================================================================

  // one membership or sequence write to a group that carries traffic
  task automatic midtraffic_write(input int g, input int kind);
    int q;
    logic [23:0] number;
    logic member;
    lock_group(g);
    check_group(g);
    q      = -1;
    member = 1'b1;
    number = 24'd0;
    case (kind)
      0: begin
        q      = pick_outsider(g);
        number = m_min[g] + 24'd2;
      end
      1: begin
        for (int i = 0; i < 16; i++) begin
          if (m_member[g][i] && !m_at_min[g][i]) begin
            q = i;
          end
        end
        if (q >= 0) begin
          number = m_seq[g][q] + 24'd40;
        end
      end
      2: begin
        for (int i = 0; i < 16; i++) begin
          if (m_member[g][i] && !m_at_min[g][i]) begin
            q = i;
          end
        end
        if (q >= 0) begin
          member = 1'b0;
          number = m_seq[g][q];
        end
      end
      default: begin
        q      = pick_outsider(g);
        number = m_min[g] - 24'd3;
      end
    endcase
    if (q >= 0) begin
      set_port(g, q, member, number);
      sync_config();
      read_check(state_addr(g, 0));
      read_check(state_addr(g, 1));
    end
    unlock_group(g);
  endtask

  task automatic test_config();
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int h;
    a = grp(0, 40);
    b = grp(1, 40);
    c = grp(2, 40);
    d = grp(3, 40);
    e = grp(0, 41);
    f = grp(1, 41);
    h = grp(2, 41);
    setup_lane_groups(50, 1, 3);
    traffic(GEN_RANDOM);

    // port 0 at 1000, port 1 added at 990, port 1 ACK 1000 sends 1000
    set_port(a, 0, 1'b1, 24'd1000);
    read_expect(state_addr(a, 0), 32'h400003e8, 32'hc0ffffff);
    set_port(a, 1, 1'b1, 24'd990);
    read_expect(state_addr(a, 0), 32'h400003de, 32'hc0ffffff);
    route_on(a);
    sync_config();
    push_flit(0, ack(a, 1, 24'd1000));
    midtraffic_write(lane_groups[1][0], 0);

    // removal moves the minimum later, emptying keeps it
    route_on(b);
    sync_config();
    set_port(b, 0, 1'b1, 24'd1000);
    set_port(b, 1, 1'b1, 24'd990);
    set_port(b, 1, 1'b0, 24'd990);
    read_expect(state_addr(b, 1), 32'h00010001, 32'hffffffff);
    read_expect(port_addr(b, 1), 32'h000003de, 32'h01ffffff);
    set_port(b, 0, 1'b0, 24'd1000);
    read_expect(state_addr(b, 0), 32'h000003e8, 32'h40ffffff);
    sync_config();
    push_flit(0, ack(b, 0, 24'd1100));
    push_flit(0, nack(b, 2, 24'd1100, 5'd7));
    midtraffic_write(lane_groups[2][1], 1);
    set_port(b, 3, 1'b1, 24'd50);
    read_expect(state_addr(b, 0), 32'h40000032, 32'hc0ffffff);
    read_expect(state_addr(b, 1), 32'h00080008, 32'hffffffff);
    midtraffic_write(lane_groups[3][2], 3);

    // a later sequence write on the only port at the minimum sends
    route_on(c);
    sync_config();
    set_port(c, 0, 1'b1, 24'd100);
    set_port(c, 1, 1'b1, 24'd100);
    set_port(c, 0, 1'b1, 24'd200);
    set_port(c, 1, 1'b1, 24'd150);
    read_expect(state_addr(c, 0), 32'h40000096, 32'hc0ffffff);
    read_expect(state_addr(c, 1), 32'h00020003, 32'hffffffff);
    midtraffic_write(lane_groups[0][3], 2);

    // NACKs never move a port
    route_on(d);
    set_port(d, 0, 1'b1, 24'd100);
    set_port(d, 1, 1'b1, 24'd100);
    sync_config();
    push_flit(0, nack(d, 0, 24'd200, 5'd3));
    wait_group_settle(d);
    read_expect(port_addr(d, 0), 32'h01000064, 32'h01ffffff);
    read_expect(state_addr(d, 0), 32'h40000064, 32'hc0ffffff);
    read_expect(state_addr(d, 2), 32'h830000c8, 32'h9fffffff);
    push_flit(0, nack(d, 1, 24'd200, 5'd3));
    push_flit(0, nack(d, 0, 24'd200, 5'd4));
    push_flit(0, nack(d, 0, 24'd100, 5'd1));
    push_flit(0, nack(d, 0, 24'd50, 5'd1));
    push_flit(0, ack(d, 0, 24'd150));
    push_flit(0, ack(d, 1, 24'd150));
    push_flit(0, nack(d, 1, 24'd200, 5'd4));
    push_flit(0, ack(d, 0, 24'd200));
    push_flit(0, ack(d, 1, 24'd200));
    wait_group_settle(d);
    read_expect(state_addr(d, 2), 32'h040000c8, 32'hffffffff);
    read_expect(port_addr(d, 1), 32'h010000c8, 32'h01ffffff);
    push_flit(0, nack(d, 0, 24'd200, 5'd4));
    push_flit(0, nack(d, 1, 24'd201, 5'd4));
    push_flit(0, ack(d, 9, 24'd300));
    push_flit(0, nack(d, 9, 24'd300, 5'd1));
    push_flit(0, ack(d, 0, 24'd150));
    wait_group_settle(d);
    ahb_write(route_addr(d, 1), 32'h00abcdef);
    sync_config();
    push_flit(0, nack(d, 0, 24'd202, 5'd5));
    midtraffic_write(lane_groups[1][2], 3);
    midtraffic_write(lane_groups[2][3], 0);

    // results of a group without a route are counted and dropped
    set_port(e, 0, 1'b1, 24'd10);
    sync_config();
    push_flit(0, ack(e, 0, 24'd11));
    push_flit(0, ack(e, 0, 24'd12));
    wait_group_settle(e);
    route_on(e);
    sync_config();
    push_flit(0, ack(e, 0, 24'd13));
    midtraffic_write(lane_groups[3][0], 1);
    midtraffic_write(lane_groups[0][1], 0);

    // configuration stores minimums before, onto and past a valid NACK
    route_on(f);
    set_port(f, 0, 1'b1, 24'd100);
    sync_config();
    push_flit(1, nack(f, 0, 24'd150, 5'd5));
    wait_group_settle(f);
    set_port(f, 1, 1'b1, 24'd50);
    read_expect(state_addr(f, 0), 32'h40000032, 32'hffffffff);
    read_expect(state_addr(f, 2), 32'h85000096, 32'hffffffff);
    sync_config();
    push_flit(1, nack(f, 1, 24'd150, 5'd5));
    wait_group_settle(f);
    set_port(f, 1, 1'b1, 24'd150);
    read_expect(state_addr(f, 0), 32'h40000064, 32'hffffffff);
    read_expect(state_addr(f, 2), 32'h85000096, 32'hffffffff);
    set_port(f, 0, 1'b1, 24'd150);
    read_expect(state_addr(f, 0), 32'h40000096, 32'hffffffff);
    read_expect(state_addr(f, 2), 32'h05000096, 32'hffffffff);
    sync_config();
    push_flit(1, nack(f, 0, 24'd150, 5'd5));
    push_flit(1, nack(f, 0, 24'd151, 5'd5));
    wait_group_settle(f);
    read_expect(state_addr(f, 2), 32'h85000097, 32'hffffffff);
    set_port(f, 1, 1'b1, 24'd300);
    set_port(f, 0, 1'b1, 24'd200);
    read_expect(state_addr(f, 0), 32'h400000c8, 32'hffffffff);
    read_expect(state_addr(f, 2), 32'h05000097, 32'hffffffff);

    // an emptied group keeps its NACK until a new first member reaches it
    route_on(h);
    set_port(h, 0, 1'b1, 24'd100);
    sync_config();
    push_flit(2, nack(h, 0, 24'd200, 5'd1));
    wait_group_settle(h);
    set_port(h, 0, 1'b0, 24'd100);
    read_expect(state_addr(h, 0), 32'h00000064, 32'hffffffff);
    read_expect(state_addr(h, 2), 32'h810000c8, 32'hffffffff);
    set_port(h, 3, 1'b1, 24'd200);
    read_expect(state_addr(h, 0), 32'h400000c8, 32'hffffffff);
    read_expect(state_addr(h, 1), 32'h00080008, 32'hffffffff);
    read_expect(state_addr(h, 2), 32'h010000c8, 32'hffffffff);

    // Posted writes to four partitions and four route entries, a read of
    // the first word only, then a flit that needs every one of them.
    sync_config();
    for (int p = 0; p < 4; p++) begin
      set_port(grp(p, 42), 0, 1'b1, 24'(p * 10 + 7));
    end
    for (int p = 3; p >= 0; p--) begin
      route_on(grp(p, 42));
    end
    sync_config();
    for (int p = 0; p < 4; p++) begin
      push_flit(p, ack(grp(p, 42), 0, 24'(p * 10 + 8)));
    end
    cycles(200);

    stop_and_drain();
    read_expect(16'h0180, 32'd2, 32'hffffffff);
    check_counters();
    check_group(a);
    check_group(b);
    check_group(c);
    check_group(d);
    check_group(f);
    check_group(h);
    for (int k = 0; k < 4; k++) begin
      check_group(lane_groups[k][k]);
    end
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  // Six posted writes back to back fill the command FIFO faster than the
  // core drains it, so some are still queued when rst_n falls behind the read.
  task automatic queue_port_writes(input int row, input int base, output int read_id);
    int id;
    for (int i = 0; i < 6; i++) begin
      ahb_push(1'b1, port_addr(grp(i % 4, row), 1 + i / 4), {7'd0, 1'b1, 24'(base + i)}, WORD,
               NONSEQ, id);
    end
    ahb_push(1'b0, state_addr(lane_groups[1][0], 0), 32'h0, WORD, NONSEQ, read_id);
    while (!c_taken[read_id % AHB_DEPTH]) begin
      cycles(1);
    end
    for (int i = 1; i <= 6; i++) begin
      if (!c_done[(read_id - i) % AHB_DEPTH] || c_error[(read_id - i) % AHB_DEPTH]) begin
        fail("bench: queued write not completed with OKAY ahead of the read");
      end
    end
  endtask

  task automatic check_queued_writes(input int row);
    for (int i = 0; i < 6; i++) begin
      read_check(port_addr(grp(i % 4, row), 1 + i / 4));
    end
  endtask

  // writes queued and a read waiting when rst_n falls
  task automatic core_reset_in_traffic(input int row, input int delay, output int read_id);
    queue_port_writes(row, 500, read_id);
    repeat (delay) @(posedge hclk);
    @(negedge clk);
    if (c_done[read_id % AHB_DEPTH]) begin
      fail("bench: read finished before the core reset");
    end
    core_reset_assert();
  endtask

  // Partition 0's result path is held full, so the dispatch waits on the
  // first port write to it and the command FIFO fills. Port writes are then
  // issued one after another until one has waited 20 cycles for room, and
  // rst_n falls while it waits. Nothing follows it on the bus, so its own
  // response is the only one judged.
  task automatic stalled_write_reset(input int row, output int stalled_id, output int count);
    int id;
    int g;
    logic stalled;
    logic [23:0] number;
    stalled    = 1'b0;
    stalled_id = -1;
    count      = 0;
    g          = grp(0, row + 1);
    setup_group(g, 1, 24'd300);
    sync_config();
    withhold = 2'b11;
    number   = m_seq[g][0];
    for (int i = 0; i < 80; i++) begin
      number = number + 24'd1;
      push_flit(0, ack(g, 0, number));
    end
    cycles(600);

    while (!stalled && count < 15) begin
      ahb_push(1'b1, port_addr(grp(0, row), 1 + count), {7'd0, 1'b1, 24'(900 + count)}, WORD, NONSEQ,
               id);
      count = count + 1;
      while (!c_done[id % AHB_DEPTH] && !(d_valid && d_id == id && d_waits >= 20)) begin
        @(posedge hclk);
        #0.2;
      end
      stalled = !c_done[id % AHB_DEPTH];
    end
    if (!stalled) begin
      fail("bench: no write waited for room in the command FIFO");
      withhold = 2'b00;
      return;
    end
    stalled_id = id;
    @(negedge clk);
    core_reset_assert();
    withhold = 2'b00;
  endtask

  task automatic check_stalled_writes(input int row, input int count);
    for (int i = 0; i < count; i++) begin
      read_check(port_addr(grp(0, row), 1 + i));
    end
  endtask

  // flits offered through the sweep; credits pulsed in it; core state refused
  task automatic sweep_checks(input int row, input int hold);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      push_flit(k, ack(grp(k, 3 + k), 0, 24'd5));
    end
    lane_block = 4'h0;
    cycles(hold);
    #0.1;
    rst_n = 1'b1;
    cycles(5);
    credit_inject = 2'b11;
    read_status(data);
    if (data[0]) begin
      fail("STATUS core_ready high during the sweep");
    end
    expect_error(1'b0, port_addr(grp(0, row), 2), 32'h0, WORD);
    expect_error(1'b1, port_addr(grp(1, row), 2), 32'h01000077, WORD);
    expect_error(1'b0, 16'h0100, 32'h0, WORD);
    expect_error(1'b1, route_addr(3, 0), 32'h80000003, WORD);
    credit_inject = 2'b00;
    if (core_phase == 0) begin
      fail("bench: sweep ended while credits were pulsed");
    end
    wait_ready();
    check_first_flits();
    wait_core_ready();
  endtask

  // the unit sends exactly eight flits on each lane before a credit returns
  task automatic credit_restart_check(input int row);
    int base [0:1];
    int g;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 2; r++) begin
        setup_group(grp(p, row + r), 1, 24'(p * 100 + r));
      end
    end
    sync_config();
    withhold = 2'b11;
    base[0] = rx_count[0];
    base[1] = rx_count[1];
    for (int i = 0; i < 40; i++) begin
      g = grp(i % 4, row + (i / 4) % 2);
      push_flit(i % 4, ack(g, 0, m_seq[g][0] + 24'(1 + i)));
    end
    cycles(400);
    for (int k = 0; k < 2; k++) begin
      if (rx_count[k] - base[k] != CREDITS) begin
        fail($sformatf("egress lane %0d sent %0d flits on its restarted credits", k, rx_count[k] - base[k]));
      end
    end
    withhold = 2'b00;
    wait_idle();
  endtask

  // the first and last rows of every partition, which the sweep must clear
  task automatic setup_edge_rows();
    for (int p = 0; p < 4; p++) begin
      setup_group(grp(p, 0), 2, 24'(rnd32()));
      setup_group(grp(p, 127), 2, 24'(rnd32()));
    end
    sync_config();
  endtask

  task automatic check_edge_rows();
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 128; r = r + 127) begin
        check_group(grp(p, r));
        read_check(port_addr(grp(p, r), 1));
        read_check(route_addr(grp(p, r), 0));
        read_check(route_addr(grp(p, r), 1));
      end
    end
  endtask

  // one-cycle and longer core resets with every pipeline busy
  task automatic busy_reset(input int row, input int hold);
    for (int k = 0; k < 4; k++) begin
      lane_ngroups[k] = 4;
      for (int p = 0; p < 4; p++) begin
        lane_groups[k][p] = grp(p, row + k);
        setup_group(lane_groups[k][p], 1, 24'(rnd32()));
      end
    end
    setup_edge_rows();
    traffic(GEN_HEAVY);
    cycles(150);
    core_reset_assert();
    sweep_checks(row + 4, hold);
    check_edge_rows();
    check_counters();
  endtask

  // A reset of one edge in test mode while each lane feeds its own partition
  // every cycle. Non-member and stale ACKs change only a counter, so every
  // counter must read zero after the sweep.
  task automatic full_rate_direct_reset(input int row);
    int g;
    for (int p = 0; p < 4; p++) begin
      setup_group(grp(p, row), 2, 24'(rnd32()));
    end
    setup_edge_rows();
    for (int i = 0; i < 200; i++) begin
      for (int k = 0; k < 4; k++) begin
        g = grp(k, row);
        if (i % 2 == 0) begin
          push_flit(k, ack(g, 9, 24'(rnd32())));
        end
        else begin
          push_flit(k, ack(g, 1, m_seq[g][1]));
        end
      end
    end
    test_mode = 1'b1;
    cycles(120);
    core_reset_assert();
    sweep_checks(row + 4, 1);
    test_mode = 1'b0;
    check_edge_rows();
    check_counters();
  endtask

  // With test_mode high rst_n acts directly, so a pulse across one rising
  // edge of clk is a whole core reset. Route writes to every partition are
  // queued and the pulse follows the last one by delay cycles, so that over
  // the rounds it meets the dispatch in the cycle it issues one of them.
  // The sweep must still leave every route invalid.
  task automatic direct_reset_behind_routes(input int row, input int delay);
    int id;
    int g;
    logic [31:0] noise;
    test_mode = 1'b1;
    for (int p = 0; p < 4; p++) begin
      g = grp(p, row);
      noise = rnd32();
      ahb_push(1'b1, route_addr(g, 0), {1'b1, noise[6:0], noise[15:8], 7'(p + 1), g[8:0]}, WORD,
               NONSEQ, id);
    end
    ahb_wait(id);
    cycles(delay);
    core_reset_assert();
    cycles(1);
    #0.1;
    rst_n = 1'b1;
    lane_block = 4'h0;
    wait_ready();
    wait_core_ready();
    for (int p = 0; p < 4; p++) begin
      read_check(route_addr(grp(p, row), 0));
    end
    test_mode = 1'b0;
  endtask

  task automatic test_core_reset();
    int read_id;
    int written;
    setup_lane_groups(60, 1, 3);
    traffic(GEN_RANDOM);
    cycles(300);

    core_reset_in_traffic(70, 3, read_id);
    ahb_wait(read_id);
    if (!c_error[read_id % AHB_DEPTH]) begin
      fail("read outstanding at core reset did not end with ERROR");
    end
    sweep_checks(70, 4);

    // nothing queued before the reset was applied
    check_queued_writes(70);
    for (int p = 0; p < 4; p++) begin
      read_check(state_addr(grp(p, 70), 1));
    end
    read_check(route_addr(3, 0));
    read_check(route_addr(lane_groups[0][0], 0));
    read_check(state_addr(lane_groups[1][0], 0));
    check_counters();

    credit_restart_check(80);

    // again with the reset right behind the read
    setup_lane_groups(60, 1, 3);
    traffic(GEN_RANDOM);
    cycles(100);
    core_reset_in_traffic(72, 1, read_id);
    ahb_wait(read_id);
    if (!c_error[read_id % AHB_DEPTH]) begin
      fail("read outstanding at core reset did not end with ERROR");
    end
    sweep_checks(72, 4);
    check_queued_writes(72);
    check_counters();

    // a core reset of one cycle, shorter than the flush handshake
    setup_lane_groups(60, 1, 3);
    traffic(GEN_RANDOM);
    cycles(100);
    core_reset_in_traffic(74, 1, read_id);
    sweep_checks(74, 1);
    ahb_wait(read_id);
    if (!c_error[read_id % AHB_DEPTH]) begin
      fail("read outstanding at core reset did not end with ERROR");
    end
    check_queued_writes(74);
    check_counters();

    // a write waiting for room when the FIFOs are flushed ends OKAY and is lost
    setup_lane_groups(60, 1, 3);
    traffic(GEN_RANDOM);
    cycles(100);
    stalled_write_reset(76, read_id, written);
    if (read_id >= 0) begin
      ahb_wait(read_id);
      $display("NOTE %0d write %0d of %0d waited %0d cycles before the core reset", cycle, read_id,
               written, c_waits[read_id % AHB_DEPTH]);
      if (c_error[read_id % AHB_DEPTH]) begin
        fail("write waiting for room in the command FIFO at the core reset got ERROR");
      end
      sweep_checks(76, 4);
      check_stalled_writes(76, written);
      check_counters();
    end

    busy_reset(100, 1);
    busy_reset(100, 6);
    full_rate_direct_reset(100);

    // resets of one edge in test mode behind route writes, three passes
    for (int round = 0; round < 36; round++) begin
      direct_reset_behind_routes(30, round % 12);
    end

    // ordinary traffic again
    setup_lane_groups(60, 1, 3);
    traffic(GEN_RANDOM);
    cycles(400);
    stop_and_drain();
    check_counters();
  endtask

  // ==========================================================================
  // Run: AHB reset
  // ==========================================================================

  // route writes queued and a read waiting when hresetn falls
  task automatic ahb_reset_in_traffic(input int row, input int first_kind, input logic short_pulse,
                                      output int first_id);
    int id;
    int read_id;
    for (int p = 0; p < 4; p++) begin
      ahb_push(1'b1, route_addr(grp(p, row), 1), 32'(24'h5a0000 + p), WORD, NONSEQ, id);
      ahb_push(1'b1, route_addr(grp(p, row), 0), m_route0[grp(p, row)], WORD, NONSEQ, id);
    end
    ahb_push(1'b0, state_addr(grp(0, row), 0), 32'h0, WORD, NONSEQ, read_id);
    while (!c_taken[read_id % AHB_DEPTH]) begin
      cycles(1);
    end
    for (int p = 0; p < 4; p++) begin
      apply_write(route_addr(grp(p, row), 1), 32'(24'h5a0000 + p));
    end
    @(posedge hclk);
    @(posedge hclk);
    @(posedge hclk);
    #0.6;
    if (c_done[read_id % AHB_DEPTH]) begin
      fail("bench: read finished before the AHB reset");
    end
    ahb_reset_assert();
    case (first_kind)
      0: ahb_push(1'b0, 16'h0000, 32'h0, WORD, NONSEQ, first_id);
      1: ahb_push(1'b0, state_addr(grp(1, row), 0), 32'h0, WORD, NONSEQ, first_id);
      default: ahb_push(1'b1, port_addr(grp(3, row), 1), 32'h01000123, WORD, NONSEQ, first_id);
    endcase

    // a short pulse falls between two rising edges of hclk
    if (!short_pulse) begin
      repeat (5) @(posedge hclk);
    end
    #1.0;
    hresetn = 1'b1;
    ahb_wait(first_id);
    if (c_edge[first_id % AHB_DEPTH] != 3) begin
      fail($sformatf("first AHB transfer taken at hclk edge %0d after reset, not 3",
                     c_edge[first_id % AHB_DEPTH]));
    end
    case (first_kind)
      0: begin
        if (c_error[first_id % AHB_DEPTH] || c_rdata[first_id % AHB_DEPTH] != 32'h0) begin
          fail("first STATUS read after AHB reset is not OKAY with core_ready 0");
        end
      end
      default: begin
        if (!c_error[first_id % AHB_DEPTH]) begin
          fail("first core access after AHB reset did not get ERROR");
        end
      end
    endcase
    wait_core_ready();
  endtask

  // hresetn falls just after a write to STATUS was taken, in its ERROR response
  task automatic error_response_reset();
    int id;
    int first_id;
    int i;
    ahb_push(1'b1, 16'h0000, 32'h00000001, WORD, NONSEQ, id);
    while (!c_taken[id % AHB_DEPTH]) begin
      @(posedge hclk);
      #0.2;
    end
    if (!ahb_hresp || ahb_hreadyout) begin
      $display("NOTE %0d the ERROR response had not begun when hresetn fell", cycle);
    end
    ahb_reset_assert();
    ahb_push(1'b0, 16'h0000, 32'h0, WORD, NONSEQ, first_id);
    repeat (2) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    ahb_wait(first_id);
    i = first_id % AHB_DEPTH;
    if (c_edge[i] != 3 || c_error[i] || c_rdata[i] != 32'h0) begin
      fail($sformatf("first STATUS read after an AHB reset in an ERROR response: edge %0d, %s, %h",
                     c_edge[i], c_error[i] ? "ERROR" : "OKAY", c_rdata[i]));
    end
    wait_core_ready();
  endtask

  // hresetn falls in the zero-wait data phase of a write, and the master,
  // reset with the slave, drives bus_value on ahb_hwdata from then on. The
  // write must have no effect: once core_ready is back, the word reads what
  // it read earlier.
  task automatic data_phase_reset(input logic [15:0] addr, input logic [31:0] value,
                                  input logic [31:0] bus_value);
    int id;
    logic [31:0] earlier;
    logic err;
    ahb_read(addr, earlier, err);
    if (err) begin
      fail($sformatf("bench: read of %h ahead of the data phase reset got ERROR", addr));
    end
    ahb_push(1'b1, addr, value, WORD, NONSEQ, id);
    while (!c_taken[id % AHB_DEPTH]) begin
      @(posedge hclk);
      #0.2;
    end
    if (!ahb_hreadyout) begin
      fail($sformatf("bench: the data phase of the write to %h has a wait state", addr));
    end
    #0.4;
    ahb_reset_assert();
    ahb_hwdata = bus_value;
    repeat (4) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    wait_core_ready();
    read_expect(addr, earlier, 32'hffffffff);
  endtask

  // a port word and both route words; each write carries a new value
  task automatic data_phase_cases(input int row);
    int g;
    g = grp(1, row);
    data_phase_reset(port_addr(g, 1), 32'h01222222, 32'h00000000);
    g = grp(2, row);
    data_phase_reset(route_addr(g, 0), m_route0[g] ^ 32'h00ff0000, 32'h00000000);
    data_phase_reset(route_addr(g, 1), 32'h00abcdef, 32'h00000000);
  endtask

  task automatic reroute(input int row, input int salt);
    int g;
    for (int p = 0; p < 4; p++) begin
      g = grp(p, row);
      ahb_write(route_addr(g, 1), 32'h3c0000 + 32'(salt * 16 + p));
    end
    sync_config();
    for (int p = 0; p < 4; p++) begin
      read_check(route_addr(grp(p, row), 0));
    end
  endtask

  task automatic probe_row(input int row, input int step);
    int g;
    for (int p = 0; p < 4; p++) begin
      g = grp(p, row);
      push_flit(p, ack(g, 0, m_seq[g][0] + 24'(step)));
      push_flit(p, ack(g, 1, m_seq[g][1] + 24'(step)));
    end
  endtask

  task automatic test_ahb_reset();
    int id;
    int row;
    row = 85;
    setup_lane_groups(60, 1, 3);
    for (int p = 0; p < 4; p++) begin
      setup_group(grp(p, row), 2, 24'(4000 + p * 16));
    end
    traffic(GEN_RANDOM);
    cycles(200);

    // first transfer a STATUS read, then a read of another group
    ahb_reset_in_traffic(row, 0, 1'b0, id);
    read_check(state_addr(grp(1, row), 0));
    read_check(state_addr(grp(2, row), 1));
    reroute(row, 1);
    probe_row(row, 3);
    cycles(200);

    // first transfer a core read
    ahb_reset_in_traffic(row, 1, 1'b0, id);
    read_check(port_addr(grp(2, row), 1));
    reroute(row, 2);
    probe_row(row, 5);
    cycles(200);

    // first transfer a core write, which must have no effect
    ahb_reset_in_traffic(row, 2, 1'b0, id);
    read_check(port_addr(grp(3, row), 1));
    read_check(state_addr(grp(3, row), 1));
    reroute(row, 3);
    probe_row(row, 7);
    cycles(200);

    // an AHB reset shorter than one hclk cycle
    ahb_reset_in_traffic(row, 1, 1'b1, id);
    read_check(state_addr(grp(0, row), 0));
    reroute(row, 4);
    probe_row(row, 9);
    cycles(200);

    // a reset in the first cycle of an ERROR response
    error_response_reset();
    read_check(state_addr(grp(1, row), 0));
    cycles(100);

    // resets in the zero-wait data phase of a write
    stop_and_drain();
    data_phase_cases(row);

    check_counters();
    for (int p = 0; p < 4; p++) begin
      check_group(grp(p, row));
    end
  endtask

  // ==========================================================================
  // Run: both resets
  // ==========================================================================

  logic [15:0] burst_addr [0:7];
  logic [31:0] burst_data [0:7];
  int          burst_id   [0:7];

  // a time at least 150 ps away from every rising edge of hclk
  function automatic real clear_of_hclk(input real t_ns);
    real phase;
    phase = t_ns - 1.627 - 2.5 * $floor((t_ns - 1.627) / 2.5);
    if (phase < 0.15) begin
      return t_ns + 0.15 - phase;
    end
    if (phase > 2.35) begin
      return t_ns + 2.65 - phase;
    end
    return t_ns;
  endfunction

  // port words and route words of one row, two of each
  function automatic logic [15:0] burst_target(input int row, input int i);
    if (i % 2 == 0) begin
      return port_addr(grp(i % 4, row), 3);
    end
    return route_addr(grp(i % 4, row), 1);
  endfunction

  // Writes go out back to back. Every value is new, so a write applied
  // twice, or out of order, leaves an older value behind.
  task automatic push_burst(input int row, input int first, input int n);
    logic [31:0] noise;
    for (int i = 0; i < n; i++) begin
      noise = rnd32();
      burst_addr[i] = burst_target(row, first + i);
      if ((first + i) % 2 == 0) begin
        burst_data[i] = {noise[31:25], 1'b1, noise[15:0], 8'(first + i)};
      end
      else begin
        burst_data[i] = {noise[31:24], noise[15:0], 8'(first + i)};
      end
      ahb_push(1'b1, burst_addr[i], burst_data[i], WORD, NONSEQ, burst_id[i]);
    end
  endtask

  // a write taken with OKAY is applied, one that got ERROR has no effect
  task automatic finish_burst(input int n, output int taken);
    int i;
    taken = 0;
    for (int k = 0; k < n; k++) begin
      ahb_wait(burst_id[k]);
      i = burst_id[k] % AHB_DEPTH;
      if (c_abort[i]) begin
        fail($sformatf("bench: write to %h abandoned", burst_addr[k]));
      end
      else if (!c_error[i]) begin
        apply_write(burst_addr[k], burst_data[k]);
        taken = taken + 1;
      end
    end
  endtask

  // Counterexample C1 of the flush model. After both resets, hresetn is
  // released first, and a second hresetn pulse lands near the release of
  // rst_n. Writes follow the first transfer after the pulse without a gap,
  // first refused while core_ready is 0 and then taken.
  task automatic pulse_at_core_release(input int round, input real offset_ns, input real width_ns);
    int id;
    int read_id;
    int first_id;
    int first_kind;
    int taken;
    int batches;
    real start_ns;
    real release_ns;
    real fall_ns;
    real rise_ns;
    int i;

    setup_lane_groups(60, 1, 3);
    traffic(GEN_RANDOM);
    cycles(150);

    // both fall with writes queued and a read waiting
    queue_port_writes(90, 800 + round * 8, read_id);
    @(posedge hclk);
    safe_point();
    core_reset_assert();
    ahb_reset_assert();
    ahb_push(1'b0, 16'h0000, 32'h0, WORD, NONSEQ, id);
    for (int k = 0; k < 4; k++) begin
      push_flit(k, ack(grp(k, 3 + k), 0, 24'd5));
    end
    cycles(3);
    lane_block = 4'h0;

    // hresetn first, then time for the AHB side to finish its half of the flush
    repeat (3) @(posedge hclk);
    #0.9;
    hresetn = 1'b1;
    ahb_wait(id);
    if (c_edge[id % AHB_DEPTH] != 3 || c_error[id % AHB_DEPTH] || c_rdata[id % AHB_DEPTH] != 32'h0) begin
      fail($sformatf("first STATUS read after both resets: edge %0d, %s, %h; expected edge 3, OKAY, 0",
                     c_edge[id % AHB_DEPTH], c_error[id % AHB_DEPTH] ? "ERROR" : "OKAY",
                     c_rdata[id % AHB_DEPTH]));
    end
    expect_error(1'b0, port_addr(grp(0, 90), 1), 32'h0, WORD);
    repeat (2 + (round % 4) * 3) @(posedge hclk);
    @(negedge clk);

    // rst_n released on a falling edge of clk, the pulse placed around it
    start_ns   = $realtime;
    release_ns = start_ns + 12.0 * period_ns + 0.1;
    fall_ns    = clear_of_hclk(release_ns + offset_ns);
    rise_ns    = clear_of_hclk(fall_ns + width_ns);
    first_kind = round % 3;
    $display("NOTE %0d hresetn pulse of %.2f ns at %.2f ns from the release of rst_n", cycle,
             rise_ns - fall_ns, fall_ns - release_ns);
    fork
      begin
        #(release_ns - start_ns);
        rst_n = 1'b1;
      end
      begin
        #(fall_ns - start_ns);
        ahb_reset_assert();
        case (first_kind)
          0: ahb_push(1'b0, 16'h0000, 32'h0, WORD, NONSEQ, first_id);
          1: ahb_push(1'b0, state_addr(grp(1, 91), 0), 32'h0, WORD, NONSEQ, first_id);
          default: ahb_push(1'b1, port_addr(grp(3, 91), 1), 32'h01000123, WORD, NONSEQ, first_id);
        endcase
        push_burst(92, 0, 4);
        #(rise_ns - fall_ns);
        hresetn = 1'b1;
      end
    join

    // the first transfer after the pulse
    ahb_wait(first_id);
    i = first_id % AHB_DEPTH;
    if (c_edge[i] != 3) begin
      fail($sformatf("first AHB transfer taken at hclk edge %0d after the second AHB reset, not 3",
                     c_edge[i]));
    end
    if (first_kind == 0 && (c_error[i] || c_rdata[i] != 32'h0)) begin
      fail("first STATUS read after the second AHB reset is not OKAY with core_ready 0");
    end
    if (first_kind != 0 && !c_error[i]) begin
      fail("first core access after the second AHB reset did not get ERROR");
    end

    // writes until core_ready lets them in, then eight more
    finish_burst(4, taken);
    batches = 1;
    while (taken == 0 && batches < 100) begin
      push_burst(92, batches * 4, 4);
      finish_burst(4, taken);
      batches = batches + 1;
    end
    $display("NOTE %0d %0d writes refused before core_ready, %0d taken", cycle, batches * 4 - taken, taken);
    push_burst(93, 0, 8);
    finish_burst(8, taken);
    if (taken != 8) begin
      fail($sformatf("%0d of 8 writes after core_ready got ERROR", 8 - taken));
    end
    wait_ready();
    check_first_flits();
    wait_core_ready();

    // nothing stale applied, and each taken write applied once
    check_queued_writes(90);
    if (first_kind == 2) begin
      read_check(port_addr(grp(3, 91), 1));
    end
    for (int k = 0; k < 4; k++) begin
      read_check(burst_target(92, k));
      read_check(burst_target(93, k));
    end
    for (int p = 0; p < 4; p = p + 2) begin
      read_check(state_addr(grp(p, 92), 0));
      read_check(state_addr(grp(p, 93), 1));
    end
    read_check(state_addr(lane_groups[2][0], 1));
    check_counters();
  endtask

  task automatic test_both_resets();
    real offset_ns [0:15];
    real width_ns  [0:15];
    int id;
    int read_id;
    for (int round = 0; round < 2; round++) begin
      setup_lane_groups(60, 1, 3);
      traffic(GEN_RANDOM);
      cycles(200);

      // both fall together with writes queued and a read waiting
      queue_port_writes(90, 700, read_id);
      @(posedge hclk);
      safe_point();
      core_reset_assert();
      ahb_reset_assert();
      ahb_push(1'b0, 16'h0000, 32'h0, WORD, NONSEQ, id);
      for (int k = 0; k < 4; k++) begin
        push_flit(k, ack(grp(k, 3 + k), 0, 24'd5));
      end
      cycles(3);
      lane_block = 4'h0;

      // release one side first, then the other
      if (round == 0) begin
        repeat (3) @(posedge hclk);
        #0.9;
        hresetn = 1'b1;
        ahb_wait(id);
        cycles(20);
        #0.1;
        rst_n = 1'b1;
      end
      else begin
        cycles(3);
        #0.1;
        rst_n = 1'b1;
        cycles(30);
        @(posedge hclk);
        #0.9;
        hresetn = 1'b1;
        ahb_wait(id);
      end
      if (c_edge[id % AHB_DEPTH] != 3 || c_error[id % AHB_DEPTH] || c_rdata[id % AHB_DEPTH] != 32'h0) begin
        fail($sformatf("first STATUS read after both resets: edge %0d, %s, %h; expected edge 3, OKAY, 0",
                       c_edge[id % AHB_DEPTH], c_error[id % AHB_DEPTH] ? "ERROR" : "OKAY",
                       c_rdata[id % AHB_DEPTH]));
      end
      expect_error(1'b0, port_addr(grp(0, 90), 1), 32'h0, WORD);
      wait_ready();
      check_first_flits();
      wait_core_ready();
      check_queued_writes(90);
      read_check(state_addr(lane_groups[2][0], 1));
      check_counters();
    end

    // second AHB reset around the release of rst_n, two hclk cycles and shorter than one
    offset_ns = '{-10.0, -7.4, -5.3, -3.9, -2.6, -1.3, -0.2, 1.1, 2.4, 4.6, 7.1, 10.2,
                  -1.9, -0.5, 0.6, 2.9};
    width_ns  = '{5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0,
                  0.9, 1.6, 2.1, 1.2};
    for (int round = 0; round < 16; round++) begin
      pulse_at_core_release(round, offset_ns[round], width_ns[round]);
    end

    setup_lane_groups(60, 1, 3);
    traffic(GEN_RANDOM);
    cycles(300);
    stop_and_drain();
    check_counters();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  // Partition 0's result path is filled by group a while lane 0 carries
  // flits of group b behind it. The first pass counts the flits that lane 0
  // takes with every result path full; the second ends with six flits of b,
  // which then wait in the partition's input FIFO or in front of it when the
  // port write that makes their port a member arrives. The write must be
  // applied first, so the six ACKs advance the minimum instead of being
  // dropped as non-member flits.
  task automatic write_ahead_of_waiting_flits();
    int a;
    int b;
    int taken;
    int base;
    logic [23:0] number;
    a = grp(0, 94);
    b = grp(0, 95);
    setup_group(a, 1, 24'd5000);
    setup_group(b, 1, 24'd1000);
    sync_config();

    withhold = 2'b11;
    base   = accepted_lane[0];
    number = m_seq[a][0];
    for (int i = 0; i < 120; i++) begin
      number = number + 24'd1;
      push_flit(0, ack(a, 0, number));
    end
    cycles(600);
    taken = accepted_lane[0] - base;
    withhold = 2'b00;
    wait_idle();

    withhold  = 2'b11;
    m_defer[b] = 1'b1;
    base   = accepted_lane[0];
    number = m_seq[a][0];
    for (int i = 0; i < taken - 6; i++) begin
      number = number + 24'd1;
      push_flit(0, ack(a, 0, number));
    end
    for (int i = 1; i <= 6; i++) begin
      push_flit(0, ack(b, 1, 24'd990 + 24'(i)));
    end
    cycles(600);
    $display("NOTE %0d lane 0 took %0d flits with the result path full, %0d of %0d in the second pass",
             cycle, taken, accepted_lane[0] - base, taken);
    set_port(b, 1, 1'b1, 24'd990);
    cycles(200);
    replay_deferred(b);
    withhold = 2'b00;
    wait_idle();
    read_expect(state_addr(b, 0), 32'h400003e4, 32'hffffffff);
    read_expect(port_addr(b, 1), 32'h010003e4, 32'hffffffff);
    check_group(a);
  endtask

  // one result per flit, egress credits held back for a long time
  task automatic test_backpressure();
    int held;
    for (int k = 0; k < 4; k++) begin
      lane_ngroups[k] = 4;
      for (int p = 0; p < 4; p++) begin
        lane_groups[k][p] = grp(p, 90 + k);
        setup_group(lane_groups[k][p], 1, 24'(k * 64 + p));
      end
    end
    traffic(GEN_HEAVY);
    cycles(200);

    withhold = 2'b11;
    cycles(800);
    held = accepted_total;
    cycles(700);
    if (accepted_total != held) begin
      fail($sformatf("%0d flits taken while every result path was full", accepted_total - held));
    end
    if (rx_out[0] != CREDITS || rx_out[1] != CREDITS) begin
      fail($sformatf("egress lanes hold %0d and %0d flits, not all credits", rx_out[0], rx_out[1]));
    end

    withhold    = 2'b00;
    credit_rate = 40;
    cycles(600);
    credit_rate = 100;
    cycles(200);
    stop_and_drain();
    check_counters();
    if (rx_count[0] == 0 || rx_count[1] == 0) begin
      fail($sformatf("egress lanes carried %0d and %0d results", rx_count[0], rx_count[1]));
    end

    write_ahead_of_waiting_flits();
    check_counters();
  endtask

  // ==========================================================================
  // Run: AHB errors
  // ==========================================================================

  task automatic test_ahb_errors();
    int g;
    int id;
    g = grp(2, 30);
    setup_group(g, 2, 24'd777);
    sync_config();

    // wrong size
    expect_error(1'b0, 16'h0000, 32'h0, 3'b000);
    expect_error(1'b0, 16'h0000, 32'h0, 3'b001);
    expect_error(1'b1, port_addr(g, 0), 32'h01000999, 3'b001);
    expect_error(1'b0, port_addr(g, 0), 32'h0, 3'b011);
    expect_error(1'b1, route_addr(g, 1), 32'h00111111, 3'b000);

    // misaligned
    expect_error(1'b0, 16'h0002, 32'h0, WORD);
    expect_error(1'b1, port_addr(g, 0) + 16'd1, 32'h01000999, WORD);
    expect_error(1'b0, state_addr(g, 0) + 16'd3, 32'h0, WORD);
    expect_error(1'b1, route_addr(g, 0) + 16'd2, 32'h80000000, WORD);

    // not in the map
    expect_error(1'b0, 16'h0004, 32'h0, WORD);
    expect_error(1'b0, 16'h00fc, 32'h0, WORD);
    expect_error(1'b0, 16'h0114, 32'h0, WORD);
    expect_error(1'b0, 16'h011c, 32'h0, WORD);
    expect_error(1'b0, 16'h0174, 32'h0, WORD);
    expect_error(1'b0, 16'h0190, 32'h0, WORD);
    expect_error(1'b0, 16'h1ffc, 32'h0, WORD);
    expect_error(1'b0, 16'h3000, 32'h0, WORD);
    expect_error(1'b0, state_addr(g, 3), 32'h0, WORD);
    expect_error(1'b0, 16'h5ffc, 32'h0, WORD);
    expect_error(1'b0, 16'h6000, 32'h0, WORD);
    expect_error(1'b0, 16'h7ffc, 32'h0, WORD);
    expect_error(1'b1, 16'h0004, 32'h1, WORD);
    expect_error(1'b1, 16'h3ffc, 32'h1, WORD);
    expect_error(1'b1, state_addr(g, 3), 32'h1, WORD);
    expect_error(1'b1, 16'h6004, 32'h1, WORD);

    // read-only registers
    expect_error(1'b1, 16'h0000, 32'h1, WORD);
    expect_error(1'b1, 16'h0100, 32'h5, WORD);
    expect_error(1'b1, 16'h0170, 32'h5, WORD);
    expect_error(1'b1, 16'h0180, 32'h5, WORD);
    expect_error(1'b1, 16'h018c, 32'h5, WORD);
    expect_error(1'b1, state_addr(g, 0), 32'h40000001, WORD);
    expect_error(1'b1, state_addr(g, 1), 32'hffffffff, WORD);
    expect_error(1'b1, state_addr(g, 2), 32'h80000001, WORD);

    // none of them had an effect
    read_check(port_addr(g, 0));
    read_check(route_addr(g, 0));
    read_check(route_addr(g, 1));
    check_group(g);
    check_counters();

    // IDLE and BUSY get a zero-wait OKAY
    ahb_push(1'b0, 16'h8000, 32'h0, WORD, IDLE, id);
    ahb_wait(id);
    ahb_push(1'b1, 16'h8000, 32'h0, WORD, BUSY, id);
    ahb_wait(id);

    // a posted write to an empty FIFO has no wait state
    hcycles(100);
    ahb_push(1'b1, port_addr(g, 3), 32'h01000400, WORD, NONSEQ, id);
    ahb_wait(id);
    if (c_error[id % AHB_DEPTH] || c_waits[id % AHB_DEPTH] != 0) begin
      fail($sformatf("posted write took %0d wait states", c_waits[id % AHB_DEPTH]));
    end
    apply_write(c_addr[id % AHB_DEPTH], c_wdata[id % AHB_DEPTH]);

    // back-to-back writes and reads of one address
    for (int i = 0; i < 6; i++) begin
      ahb_push(1'b1, route_addr(g, 1), 32'(24'h101010 * i), WORD, NONSEQ, id);
    end
    ahb_wait(id);
    apply_write(route_addr(g, 1), 32'(24'h101010 * 5));
    read_check(route_addr(g, 1));
    ahb_push(1'b1, port_addr(g, 4), 32'h01000500, WORD, NONSEQ, id);
    ahb_push(1'b0, port_addr(g, 4), 32'h0, WORD, NONSEQ, id);
    ahb_wait(id);
    apply_write(port_addr(g, 4), 32'h01000500);
    if (c_error[id % AHB_DEPTH]) begin
      fail("read right behind a write got ERROR");
    end
    compare_read(port_addr(g, 4), c_rdata[id % AHB_DEPTH]);

    // an error between good transfers leaves them intact
    ahb_push(1'b1, port_addr(g, 5), 32'h01000600, WORD, NONSEQ, id);
    ahb_push(1'b1, state_addr(g, 0), 32'h0, WORD, NONSEQ, id);
    ahb_push(1'b0, port_addr(g, 5), 32'h0, WORD, NONSEQ, id);
    ahb_wait(id);
    apply_write(port_addr(g, 5), 32'h01000600);
    if (!c_error[(id - 1) % AHB_DEPTH]) begin
      fail("write to MINIMUM between good transfers got OKAY");
    end
    compare_read(port_addr(g, 5), c_rdata[id % AHB_DEPTH]);
    check_group(g);

    // core state refused while the core is in reset
    cycles(10);
    core_reset_assert();
    cycles(4);
    #0.1;
    rst_n = 1'b1;
    lane_block = 4'h0;
    expect_error(1'b0, port_addr(g, 0), 32'h0, WORD);
    expect_error(1'b1, port_addr(g, 0), 32'h01000001, WORD);
    expect_error(1'b0, 16'h0180, 32'h0, WORD);
    expect_error(1'b0, route_addr(g, 0), 32'h0, WORD);
    wait_ready();
    wait_core_ready();
    read_check(port_addr(g, 0));
    check_group(g);
  endtask

  // ==========================================================================
  // Run: mixed
  // ==========================================================================

  // route change on a quiet group whose results have all left
  task automatic midtraffic_route(input int g, input int salt);
    int t;
    lock_group(g);
    t = 0;
    while (exp_head[g] != exp_tail[g] && t < 4000) begin
      cycles(1);
      t = t + 1;
    end
    ahb_write(route_addr(g, 1), 32'h700000 + 32'(salt * 512 + g));
    ahb_write(route_addr(g, 0), {1'b1, 7'd0, 8'(salt), 7'(salt), g[8:0]});
    sync_config();
    unlock_group(g);
  endtask

  // long random traffic with configuration and credit changes under way
  task automatic test_mixed();
    int k;
    int g;
    setup_lane_groups(110, 2, 4);
    traffic(GEN_ORDER);
    for (int step = 0; step < 40; step++) begin
      credit_rate = 20 + rnd(81);
      k = rnd(4);
      case (rnd(6))
        0: begin
          withhold = 2'(1 + rnd(3));
          cycles(60 + rnd(100));
          withhold = 2'b00;
        end
        1: midtraffic_route(lane_groups[k][rnd(lane_ngroups[k])], step);
        2: begin
          g = lane_groups[k][rnd(lane_ngroups[k])];
          lock_group(g);
          check_group(g);
          unlock_group(g);
        end
        default: midtraffic_write(lane_groups[k][rnd(lane_ngroups[k])], rnd(4));
      endcase
      cycles(20 + rnd(80));
    end
    credit_rate = 100;
    stop_and_drain();
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 8; j++) begin
        check_group(lane_groups[i][j]);
      end
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic test_workload();
    int g;
    real rate;
    real ratio;
    int  flits0;
    int  results0;
    for (int k = 0; k < 4; k++) begin
      lane_ngroups[k] = 4;
      for (int p = 0; p < 4; p++) begin
        g = grp(p, 100 + k);
        lane_groups[k][p] = g;
        setup_group(g, 4, 24'hffff00 + 24'(g));
        set_port(g, 1, 1'b1, 24'hffff00 + 24'(g));
        set_port(g, 2, 1'b1, 24'hffff00 + 24'(g));
        set_port(g, 3, 1'b1, 24'hffff00 + 24'(g));
      end
    end
    flits0   = accepted_total;
    results0 = results_seen;
    traffic(GEN_WORKLOAD);
    cycles(200);
    window_flits  = 0;
    window_cycles = 0;
    window_on     = 1'b1;
    $display("FIGURE window_start_ns %0.3f", $realtime);
    cycles(2000);
    window_on = 1'b0;
    $display("FIGURE window_end_ns %0.3f", $realtime);
    cycles(50);
    stop_and_drain();

    rate  = window_flits / (window_cycles * period_ns);
    ratio = (results_seen - results0) * 1.0 / (accepted_total - flits0);
    $display("FIGURE gflits_per_s %0.4f", rate);
    $display("FIGURE result_ratio %0.4f", ratio);
    if (window_flits != 4 * window_cycles) begin
      fail($sformatf("%0d flits in %0d cycles, not four a cycle", window_flits, window_cycles));
    end
    if (ratio > 0.5) begin
      fail("workload result ratio above one result per two flits");
    end
    if (rx_count[0] == 0 || rx_count[1] == 0) begin
      fail($sformatf("egress lanes carried %0d and %0d results", rx_count[0], rx_count[1]));
    end
    check_counters();
    for (int k = 0; k < 4; k++) begin
      check_group(lane_groups[k][k]);
    end
  endtask

  // ==========================================================================
  // Sequencer and watchdog
  // ==========================================================================

  // Each run is its own process, so that no one process grows too large.
  logic started = 1'b0;

  initial begin : sequencer
    init_all();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latency";
    end
    if (test_name != "latency" && test_name != "ordering" && test_name != "ties_window" &&
        test_name != "config" && test_name != "core_reset" && test_name != "ahb_reset" &&
        test_name != "both_resets" && test_name != "backpressure" && test_name != "ahb_errors" &&
        test_name != "workload" && test_name != "mixed") begin
      $display("ERROR 0 unknown test %s", test_name);
      $display("BENCH FAIL unknown test");
      $finish;
    end
    start_up();
    started = 1'b1;
  end

  initial begin : run_latency
    wait (started === 1'b1);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin : run_ordering
    wait (started === 1'b1);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin : run_ties_window
    wait (started === 1'b1);
    if (test_name == "ties_window") begin
      test_ties_window();
      finish_run();
    end
  end

  initial begin : run_config
    wait (started === 1'b1);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin : run_core_reset
    wait (started === 1'b1);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin : run_ahb_reset
    wait (started === 1'b1);
    if (test_name == "ahb_reset") begin
      test_ahb_reset();
      finish_run();
    end
  end

  initial begin : run_both_resets
    wait (started === 1'b1);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_run();
    end
  end

  initial begin : run_backpressure
    wait (started === 1'b1);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : run_ahb_errors
    wait (started === 1'b1);
    if (test_name == "ahb_errors") begin
      test_ahb_errors();
      finish_run();
    end
  end

  initial begin : run_mixed
    wait (started === 1'b1);
    if (test_name == "mixed") begin
      test_mixed();
      finish_run();
    end
  end

  initial begin : run_workload
    wait (started === 1'b1);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  // ==========================================================================
  // Ports quiet in scan shift
  // ==========================================================================

  // Every 37th core cycle, scan_en is raised for 20 ps while both clocks are
  // low, so that no register or clock gate takes an edge, and every ingK_ready
  // and egrK_valid must then read low. The pulse starts 50 ps after a falling
  // edge of clk and at least 100 ps before the next rising edge of hclk.
  realtime hclk_fall_time = 0.0;
  int      quiet_checks   = 0;
  int      quiet_active   = 0;

  always @(negedge hclk) begin
    hclk_fall_time = $realtime;
  end

  always @(negedge clk) begin
    if (started === 1'b1 && cycle % 37 == 0) begin
      #0.05;
      if (clk === 1'b0 && hclk === 1'b0 && $realtime - hclk_fall_time < 1.13) begin
        if (ing_ready !== 4'b0000 || egr_valid !== 2'b00) begin
          quiet_active = quiet_active + 1;
        end
        scan_en = 1'b1;
        #0.02;
        quiet_checks = quiet_checks + 1;
        if (ing_ready !== 4'b0000 || egr_valid !== 2'b00) begin
          fail($sformatf("scan_en high: ing_ready %b egr_valid %b, where both must be low",
                         ing_ready, egr_valid));
        end
        scan_en = 1'b0;
      end
    end
  end

  final begin
    $display("INFO scan quiet checks %0d, %0d of them with a ready or valid high before", quiet_checks,
             quiet_active);
  end

  initial begin : watchdog
    #100000;
    $display("ERROR %0d watchdog expired", cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
