// ============================================================================
// croaker_mau.v : top level of the acknowledgment aggregation unit
// ============================================================================

module croaker_mau (
  input         clk,
  input         rst_n,
  input         hclk,
  input         hresetn,

  // ingress lanes
  input         ing0_valid,
  input  [63:0] ing0_data,
  output        ing0_ready,
  input         ing1_valid,
  input  [63:0] ing1_data,
  output        ing1_ready,
  input         ing2_valid,
  input  [63:0] ing2_data,
  output        ing2_ready,
  input         ing3_valid,
  input  [63:0] ing3_data,
  output        ing3_ready,

  // egress lanes
  output        egr0_valid,
  output [95:0] egr0_data,
  input         egr0_credit,
  output        egr1_valid,
  output [95:0] egr1_data,
  input         egr1_credit,

  // AHB-Lite
  input         ahb_hsel,
  input  [15:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output        ahb_hresp,
  output [31:0] ahb_hrdata,

  // test
  input         scan_en,
  input         test_mode,
  input  [23:0] scan_in,
  output [23:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_rst_n;
  wire ahb_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_ahb_reset (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (ahb_rst_n)
  );

  // ==========================================================================
  // Readiness after the sweeps
  // ==========================================================================

  wire [3:0] cfg_ready;
  wire [3:0] route_sweep_done;
  wire       sweeps_done = (&cfg_ready) && (&route_sweep_done);

  // ==========================================================================
  // Ingress lanes
  // ==========================================================================

  wire [3:0]   ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  wire [255:0] ing_data  = {ing3_data, ing2_data, ing1_data, ing0_data};
  wire [3:0]   ing_ready;
  wire [3:0]   lane_valid;
  wire [7:0]   lane_partition;
  wire [163:0] lane_flit;
  wire [3:0]   lane_pop;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      ingress_lane u_lane (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .flit_enable    (sweeps_done),
        .ing_valid      (ing_valid[lane]),
        .ing_data       (ing_data[lane*64 +: 43]),
        .ing_ready      (ing_ready[lane]),
        .head_valid     (lane_valid[lane]),
        .head_partition (lane_partition[lane*2 +: 2]),
        .head_flit      (lane_flit[lane*41 +: 41]),
        .head_pop       (lane_pop[lane])
      );
    end
  endgenerate

  assign ing0_ready = ing_ready[0];
  assign ing1_ready = ing_ready[1];
  assign ing2_ready = ing_ready[2];
  assign ing3_ready = ing_ready[3];

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  wire [3:0]   flit_valid;
  wire [163:0] flit_data;
  wire [3:0]   flit_credit;

  crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane_partition (lane_partition),
    .lane_flit      (lane_flit),
    .lane_pop       (lane_pop),
    .flit_valid     (flit_valid),
    .flit_data      (flit_data),
    .flit_credit    (flit_credit)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  wire [3:0]   cfg_valid;
  wire [45:0]  cfg_data;
  wire [3:0]   cfg_rsp_valid;
  wire [131:0] cfg_rsp_data;
  wire [3:0]   res_valid;
  wire [211:0] res_data;
  wire [3:0]   res_credit;

  mau_partition u_part0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flit_valid    (flit_valid[0]),
    .flit_data     (flit_data[40:0]),
    .flit_credit   (flit_credit[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_data      (cfg_data),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_data  (cfg_rsp_data[32:0]),
    .cfg_ready     (cfg_ready[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[52:0]),
    .res_credit    (res_credit[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  mau_partition u_part1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flit_valid    (flit_valid[1]),
    .flit_data     (flit_data[81:41]),
    .flit_credit   (flit_credit[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_data      (cfg_data),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_data  (cfg_rsp_data[65:33]),
    .cfg_ready     (cfg_ready[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[105:53]),
    .res_credit    (res_credit[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  mau_partition u_part2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flit_valid    (flit_valid[2]),
    .flit_data     (flit_data[122:82]),
    .flit_credit   (flit_credit[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_data      (cfg_data),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_data  (cfg_rsp_data[98:66]),
    .cfg_ready     (cfg_ready[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[158:106]),
    .res_credit    (res_credit[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  mau_partition u_part3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flit_valid    (flit_valid[3]),
    .flit_data     (flit_data[163:123]),
    .flit_credit   (flit_credit[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_data      (cfg_data),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_data  (cfg_rsp_data[131:99]),
    .cfg_ready     (cfg_ready[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[211:159]),
    .res_credit    (res_credit[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // top chains are stitched after placement
  assign scan_out[23:16] = 8'd0;

  // ==========================================================================
  // Route tables
  // ==========================================================================

  wire [3:0]   route_start;
  wire         route_write;
  wire         route_word;
  wire [6:0]   route_row;
  wire [31:0]  route_wdata;
  wire [3:0]   route_done;
  wire [127:0] route_rdata;
  wire [127:0] miss_count;
  wire [3:0]   stage_valid;
  wire [375:0] stage_data;
  wire [3:0]   stage_pop;

  route_table u_route0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid[0]),
    .res_data     (res_data[52:0]),
    .res_credit   (res_credit[0]),
    .config_start (route_start[0]),
    .config_write (route_write),
    .config_word  (route_word),
    .config_row   (route_row),
    .config_wdata (route_wdata),
    .config_done  (route_done[0]),
    .config_rdata (route_rdata[31:0]),
    .miss_count   (miss_count[31:0]),
    .sweep_done   (route_sweep_done[0]),
    .stage_valid  (stage_valid[0]),
    .stage_data   (stage_data[93:0]),
    .stage_pop    (stage_pop[0])
  );

  route_table u_route1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid[1]),
    .res_data     (res_data[105:53]),
    .res_credit   (res_credit[1]),
    .config_start (route_start[1]),
    .config_write (route_write),
    .config_word  (route_word),
    .config_row   (route_row),
    .config_wdata (route_wdata),
    .config_done  (route_done[1]),
    .config_rdata (route_rdata[63:32]),
    .miss_count   (miss_count[63:32]),
    .sweep_done   (route_sweep_done[1]),
    .stage_valid  (stage_valid[1]),
    .stage_data   (stage_data[187:94]),
    .stage_pop    (stage_pop[1])
  );

  route_table u_route2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid[2]),
    .res_data     (res_data[158:106]),
    .res_credit   (res_credit[2]),
    .config_start (route_start[2]),
    .config_write (route_write),
    .config_word  (route_word),
    .config_row   (route_row),
    .config_wdata (route_wdata),
    .config_done  (route_done[2]),
    .config_rdata (route_rdata[95:64]),
    .miss_count   (miss_count[95:64]),
    .sweep_done   (route_sweep_done[2]),
    .stage_valid  (stage_valid[2]),
    .stage_data   (stage_data[281:188]),
    .stage_pop    (stage_pop[2])
  );

  route_table u_route3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid[3]),
    .res_data     (res_data[211:159]),
    .res_credit   (res_credit[3]),
    .config_start (route_start[3]),
    .config_write (route_write),
    .config_word  (route_word),
    .config_row   (route_row),
    .config_wdata (route_wdata),
    .config_done  (route_done[3]),
    .config_rdata (route_rdata[127:96]),
    .miss_count   (miss_count[127:96]),
    .sweep_done   (route_sweep_done[3]),
    .stage_valid  (stage_valid[3]),
    .stage_data   (stage_data[375:282]),
    .stage_pop    (stage_pop[3])
  );

  // ==========================================================================
  // Egress merge
  // ==========================================================================

  wire [1:0]   egr_valid;
  wire [191:0] egr_data;

  egress_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .sweep_done  (sweeps_done),
    .stage_valid (stage_valid),
    .stage_data  (stage_data),
    .stage_pop   (stage_pop),
    .egr_valid   (egr_valid),
    .egr_data    (egr_data),
    .egr_credit  ({egr1_credit, egr0_credit})
  );

  // valid drops with the reset itself, ahead of the first clock edge, and is
  // held low while scan shifts (as ingK_ready is in ingress_lane)
  assign egr0_valid = egr_valid[0] && core_rst_n && !scan_en;
  assign egr1_valid = egr_valid[1] && core_rst_n && !scan_en;
  assign egr0_data  = egr_data[95:0];
  assign egr1_data  = egr_data[191:96];

  // ==========================================================================
  // Configuration path
  // ==========================================================================

  wire        h_run;
  wire        core_ready_h;
  wire        command_push;
  wire [46:0] command_push_data;
  wire [2:0]  command_level;
  wire        response_pop;
  wire        response_empty;
  wire [31:0] response_pop_data;
  wire        c_run;
  wire        c_flush_entry;
  wire        core_ready_c;
  wire        command_pop;
  wire        command_empty;
  wire [46:0] command_pop_data;
  wire        response_push;
  wire [31:0] response_push_data;

  ahb_slave u_ahb (
    .hclk           (hclk),
    .rst_n          (ahb_rst_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .h_run          (h_run),
    .core_ready     (core_ready_h),
    .command_push   (command_push),
    .command_data   (command_push_data),
    .command_level  (command_level),
    .response_pop   (response_pop),
    .response_empty (response_empty),
    .response_data  (response_pop_data)
  );

  config_cdc u_cdc (
    .scan_en            (scan_en),
    .hclk               (hclk),
    .ahb_rst_n          (ahb_rst_n),
    .h_run              (h_run),
    .core_ready_h       (core_ready_h),
    .command_push       (command_push),
    .command_push_data  (command_push_data),
    .command_level      (command_level),
    .response_pop       (response_pop),
    .response_empty     (response_empty),
    .response_pop_data  (response_pop_data),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .c_run              (c_run),
    .c_flush_entry      (c_flush_entry),
    .core_ready_c       (core_ready_c),
    .command_pop        (command_pop),
    .command_empty      (command_empty),
    .command_pop_data   (command_pop_data),
    .response_push      (response_push),
    .response_push_data (response_push_data)
  );

  config_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .c_run         (c_run),
    .c_flush_entry (c_flush_entry),
    .command_empty (command_empty),
    .command_data  (command_pop_data),
    .command_pop   (command_pop),
    .response_push (response_push),
    .response_data (response_push_data),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .route_start   (route_start),
    .route_write   (route_write),
    .route_word    (route_word),
    .route_row     (route_row),
    .route_wdata   (route_wdata),
    .route_done    (route_done),
    .route_rdata   (route_rdata),
    .miss_count    (miss_count),
    .sweeps_done   (sweeps_done),
    .core_ready    (core_ready_c)
  );

endmodule
