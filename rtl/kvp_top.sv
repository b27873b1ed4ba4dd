// ==================================================================
// kvp_top.sv    Latent KV-cache projector top level
// ==================================================================

module kvp_top
  import kvp_pkg::*;
(
  input  logic                          clk,
  input  logic                          ctrl_clk,
  input  logic                          rst_n,
  input  logic                          ctrl_rst_n,

  // Weight stream
  input  logic [SLICES*64-1:0]          wt_tdata,
  input  logic                          wt_tvalid,
  output logic                          wt_tready,
  input  logic                          wt_tlast,
  input  logic [WT_USER_W-1:0]          wt_tuser,

  // Activations
  input  logic [63:0]                   act_data,
  input  logic                          act_valid,
  output logic                          act_ready,
  input  logic                          act_start,
  input  logic                          act_restart,
  input  logic [LTOKEN_W-1:0]           act_token,

  // Requests
  input  logic [LTOKEN_W-1:0]           req_token,
  input  logic [HEAD_W-1:0]             req_head,
  input  logic                          req_restart,
  input  logic                          req_valid,
  output logic                          req_ready,

  // Results
  output logic [TILE_COLUMNS*32-1:0]    res_data,
  output logic                          res_last,
  output logic                          res_valid,
  input  logic                          res_ready,

  // AXI4-Lite registers
  input  logic [11:0]                   s_axil_awaddr,
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  output logic [1:0]                    s_axil_bresp,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  input  logic [11:0]                   s_axil_araddr,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,

  // Scan
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // The first stage resets the units that drive the clk ports' readies
  // and valids, so a ready falls one edge before the logic behind it
  // enters reset and rises as that logic leaves it. The second stage
  // resets the scheduler. The slices, the page map and the registers
  // take their own second stage from the first, beside their logic, so
  // all of them enter and leave reset in the same cycle.
  logic port_rst_n;
  logic core_rst_n;
  logic ctrl_port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
    core_rst_n <= port_rst_n;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_port_rst_n <= ctrl_rst_n;
  end

  // ------------------------------------------------------------------
  // Stream inputs
  // ------------------------------------------------------------------

  logic                         wt_in_valid;
  logic                         wt_in_last;
  logic [WT_USER_W-1:0]         wt_in_user;
  logic                         wt_ready_next;
  logic                         wt_wr_valid;
  logic [WBUF_ADDR_W-1:0]       wt_wr_addr;
  logic                         wgt_valid;
  logic [WBUF_ADDR_W-1:0]       wgt_addr;
  logic [SLICES*64-1:0]         wgt_data;
  logic                         act_in_valid;
  logic                         act_in_start;
  logic                         act_in_restart;
  logic [LTOKEN_W-1:0]          act_in_token;
  logic                         act_ready_next;
  logic                         act_wr_valid;
  logic [OPD_CTL_W-1:0]         act_wr_ctl;
  logic                         opd_valid;
  logic [OPD_CTL_W-1:0]         opd_ctl;
  logic [63:0]                  opd_data;

  kvp_wt_dist u_wt_dist (
    .clk        (clk),
    .rst_n      (port_rst_n),
    .wt_tdata   (wt_tdata),
    .wt_tvalid  (wt_tvalid),
    .wt_tready  (wt_tready),
    .wt_tlast   (wt_tlast),
    .wt_tuser   (wt_tuser),
    .in_valid   (wt_in_valid),
    .in_last    (wt_in_last),
    .in_user    (wt_in_user),
    .ready_next (wt_ready_next),
    .wr_valid   (wt_wr_valid),
    .wr_addr    (wt_wr_addr),
    .wgt_valid  (wgt_valid),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data)
  );

  kvp_act_bcast u_act_bcast (
    .clk         (clk),
    .rst_n       (port_rst_n),
    .act_data    (act_data),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_start   (act_start),
    .act_restart (act_restart),
    .act_token   (act_token),
    .in_valid    (act_in_valid),
    .in_start    (act_in_start),
    .in_restart  (act_in_restart),
    .in_token    (act_in_token),
    .ready_next  (act_ready_next),
    .wr_valid    (act_wr_valid),
    .wr_ctl      (act_wr_ctl),
    .opd_valid   (opd_valid),
    .opd_ctl     (opd_ctl),
    .opd_data    (opd_data)
  );

  // ------------------------------------------------------------------
  // Scheduler, page map and registers
  // ------------------------------------------------------------------

  logic                         lk_a_valid;
  logic [LPAGE_W-1:0]           lk_a_lpage;
  logic [PPAGE_W-1:0]           lk_a_ppage;
  logic                         lk_a_mapped;
  logic                         lk_b_valid;
  logic [LPAGE_W-1:0]           lk_b_lpage;
  logic [PPAGE_W-1:0]           lk_b_ppage;
  logic                         lk_b_mapped;
  logic                         beat_pop;
  logic [STS_BITS-1:0]          sts_set;
  logic                         map_write;
  logic [LPAGE_W-1:0]           map_index;
  logic [PPAGE_W:0]             map_wdata;
  logic [PPAGE_W:0]             map_rdata;
  logic                         cmd_wrd_valid;
  logic [WBUF_ADDR_W-1:0]       cmd_wrd_addr;
  logic                         cmd_tile_valid;
  logic                         cmd_tile_up;
  logic [1:0]                   cmd_tile_slot;
  logic [UP_ROW_W-1:0]          cmd_tile_row;
  logic                         cmd_tile_first;
  logic                         cmd_tile_last;
  logic [DOWN_COL_W-1:0]        cmd_tile_column;
  logic [PSUM_TAG_W-1:0]        cmd_tile_tag;
  logic                         cmd_acc_ren;
  logic                         cmd_acc_drain;
  logic [ACC_SLOT_W-1:0]        cmd_acc_raddr;
  logic [1:0]                   cmd_lat_ce;
  logic                         cmd_lat_we;
  logic [LATENT_ADDR_W-1:0]     cmd_lat_addr;
  logic                         cmd_scl_ce;

  kvp_sched u_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .wt_in_valid     (wt_in_valid),
    .wt_in_last      (wt_in_last),
    .wt_in_user      (wt_in_user),
    .wt_ready        (wt_tready),
    .wt_ready_next   (wt_ready_next),
    .wt_wr_valid     (wt_wr_valid),
    .wt_wr_addr      (wt_wr_addr),
    .act_in_valid    (act_in_valid),
    .act_in_start    (act_in_start),
    .act_in_restart  (act_in_restart),
    .act_in_token    (act_in_token),
    .act_ready       (act_ready),
    .act_ready_next  (act_ready_next),
    .act_wr_valid    (act_wr_valid),
    .act_wr_ctl      (act_wr_ctl),
    .req_valid       (req_valid),
    .req_token       (req_token),
    .req_head        (req_head),
    .req_restart     (req_restart),
    .req_ready       (req_ready),
    .lk_a_valid      (lk_a_valid),
    .lk_a_lpage      (lk_a_lpage),
    .lk_a_ppage      (lk_a_ppage),
    .lk_a_mapped     (lk_a_mapped),
    .lk_b_valid      (lk_b_valid),
    .lk_b_lpage      (lk_b_lpage),
    .lk_b_ppage      (lk_b_ppage),
    .lk_b_mapped     (lk_b_mapped),
    .beat_pop        (beat_pop),
    .sts_set         (sts_set),
    .cmd_wrd_valid   (cmd_wrd_valid),
    .cmd_wrd_addr    (cmd_wrd_addr),
    .cmd_tile_valid  (cmd_tile_valid),
    .cmd_tile_up     (cmd_tile_up),
    .cmd_tile_slot   (cmd_tile_slot),
    .cmd_tile_row    (cmd_tile_row),
    .cmd_tile_first  (cmd_tile_first),
    .cmd_tile_last   (cmd_tile_last),
    .cmd_tile_column (cmd_tile_column),
    .cmd_tile_tag    (cmd_tile_tag),
    .cmd_acc_ren     (cmd_acc_ren),
    .cmd_acc_drain   (cmd_acc_drain),
    .cmd_acc_raddr   (cmd_acc_raddr),
    .cmd_lat_ce      (cmd_lat_ce),
    .cmd_lat_we      (cmd_lat_we),
    .cmd_lat_addr    (cmd_lat_addr),
    .cmd_scl_ce      (cmd_scl_ce)
  );

  kvp_page_map u_page_map (
    .clk         (clk),
    .rst_n       (port_rst_n),
    .lk_a_valid  (lk_a_valid),
    .lk_a_lpage  (lk_a_lpage),
    .lk_a_ppage  (lk_a_ppage),
    .lk_a_mapped (lk_a_mapped),
    .lk_b_valid  (lk_b_valid),
    .lk_b_lpage  (lk_b_lpage),
    .lk_b_ppage  (lk_b_ppage),
    .lk_b_mapped (lk_b_mapped),
    .map_write   (map_write),
    .map_index   (map_index),
    .map_wdata   (map_wdata),
    .map_rdata   (map_rdata)
  );

  kvp_csr u_csr (
    .clk            (clk),
    .rst_n          (port_rst_n),
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_port_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .sts_set        (sts_set),
    .map_write      (map_write),
    .map_index      (map_index),
    .map_wdata      (map_wdata),
    .map_rdata      (map_rdata)
  );

  // ------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------

  logic [SLICES-1:0]                          psum_valid;
  logic [SLICES-1:0][PSUM_TAG_W-1:0]          psum_tag;
  logic [SLICES-1:0][TILE_COLUMNS*PSUM_W-1:0] psum_data;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0]   slice_scan_in;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0]   slice_scan_out;

  // Slice scan segments in series behind the clk scan inputs, each
  // chain starting at a west-column slice beside the scan ports. The
  // stitching keeps these links and appends the spine's own flops of
  // each chain after its last segment, up to scan_out.
  assign slice_scan_in[0][0] = scan_in[0];
  assign slice_scan_in[0][1] = slice_scan_out[0][0];
  assign slice_scan_in[1][0] = slice_scan_out[0][1];
  assign slice_scan_in[1][1] = slice_scan_out[1][0];
  assign slice_scan_in[2][0] = slice_scan_out[1][1];
  assign slice_scan_in[2][1] = slice_scan_out[2][0];

  assign slice_scan_in[4][0] = scan_in[1];
  assign slice_scan_in[5][0] = slice_scan_out[4][0];
  assign slice_scan_in[5][1] = slice_scan_out[5][0];
  assign slice_scan_in[7][0] = slice_scan_out[5][1];
  assign slice_scan_in[7][1] = slice_scan_out[7][0];

  assign slice_scan_in[4][1] = scan_in[2];
  assign slice_scan_in[6][0] = slice_scan_out[4][1];
  assign slice_scan_in[6][1] = slice_scan_out[6][0];
  assign slice_scan_in[3][0] = slice_scan_out[6][1];
  assign slice_scan_in[3][1] = slice_scan_out[3][0];

  kvp_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[0]),
    .scan_out        (slice_scan_out[0]),
    .wgt_valid       (wgt_valid),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data[0*64 +: 64]),
    .opd_valid       (opd_valid),
    .opd_ctl         (opd_ctl),
    .opd_data        (opd_data),
    .cmd_wrd_valid   (cmd_wrd_valid),
    .cmd_wrd_addr    (cmd_wrd_addr),
    .cmd_tile_valid  (cmd_tile_valid),
    .cmd_tile_up     (cmd_tile_up),
    .cmd_tile_slot   (cmd_tile_slot),
    .cmd_tile_row    (cmd_tile_row),
    .cmd_tile_first  (cmd_tile_first),
    .cmd_tile_last   (cmd_tile_last),
    .cmd_tile_column (cmd_tile_column),
    .cmd_tile_tag    (cmd_tile_tag),
    .cmd_acc_ren     (cmd_acc_ren),
    .cmd_acc_drain   (cmd_acc_drain),
    .cmd_acc_raddr   (cmd_acc_raddr),
    .cmd_lat_ce      (cmd_lat_ce),
    .cmd_lat_we      (cmd_lat_we),
    .cmd_lat_addr    (cmd_lat_addr),
    .cmd_scl_ce      (cmd_scl_ce),
    .psum_valid      (psum_valid[0]),
    .psum_tag        (psum_tag[0]),
    .psum_data       (psum_data[0])
  );

  kvp_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[1]),
    .scan_out        (slice_scan_out[1]),
    .wgt_valid       (wgt_valid),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data[1*64 +: 64]),
    .opd_valid       (opd_valid),
    .opd_ctl         (opd_ctl),
    .opd_data        (opd_data),
    .cmd_wrd_valid   (cmd_wrd_valid),
    .cmd_wrd_addr    (cmd_wrd_addr),
    .cmd_tile_valid  (cmd_tile_valid),
    .cmd_tile_up     (cmd_tile_up),
    .cmd_tile_slot   (cmd_tile_slot),
    .cmd_tile_row    (cmd_tile_row),
    .cmd_tile_first  (cmd_tile_first),
    .cmd_tile_last   (cmd_tile_last),
    .cmd_tile_column (cmd_tile_column),
    .cmd_tile_tag    (cmd_tile_tag),
    .cmd_acc_ren     (cmd_acc_ren),
    .cmd_acc_drain   (cmd_acc_drain),
    .cmd_acc_raddr   (cmd_acc_raddr),
    .cmd_lat_ce      (cmd_lat_ce),
    .cmd_lat_we      (cmd_lat_we),
    .cmd_lat_addr    (cmd_lat_addr),
    .cmd_scl_ce      (cmd_scl_ce),
    .psum_valid      (psum_valid[1]),
    .psum_tag        (psum_tag[1]),
    .psum_data       (psum_data[1])
  );

  kvp_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[2]),
    .scan_out        (slice_scan_out[2]),
    .wgt_valid       (wgt_valid),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data[2*64 +: 64]),
    .opd_valid       (opd_valid),
    .opd_ctl         (opd_ctl),
    .opd_data        (opd_data),
    .cmd_wrd_valid   (cmd_wrd_valid),
    .cmd_wrd_addr    (cmd_wrd_addr),
    .cmd_tile_valid  (cmd_tile_valid),
    .cmd_tile_up     (cmd_tile_up),
    .cmd_tile_slot   (cmd_tile_slot),
    .cmd_tile_row    (cmd_tile_row),
    .cmd_tile_first  (cmd_tile_first),
    .cmd_tile_last   (cmd_tile_last),
    .cmd_tile_column (cmd_tile_column),
    .cmd_tile_tag    (cmd_tile_tag),
    .cmd_acc_ren     (cmd_acc_ren),
    .cmd_acc_drain   (cmd_acc_drain),
    .cmd_acc_raddr   (cmd_acc_raddr),
    .cmd_lat_ce      (cmd_lat_ce),
    .cmd_lat_we      (cmd_lat_we),
    .cmd_lat_addr    (cmd_lat_addr),
    .cmd_scl_ce      (cmd_scl_ce),
    .psum_valid      (psum_valid[2]),
    .psum_tag        (psum_tag[2]),
    .psum_data       (psum_data[2])
  );

  kvp_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[3]),
    .scan_out        (slice_scan_out[3]),
    .wgt_valid       (wgt_valid),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data[3*64 +: 64]),
    .opd_valid       (opd_valid),
    .opd_ctl         (opd_ctl),
    .opd_data        (opd_data),
    .cmd_wrd_valid   (cmd_wrd_valid),
    .cmd_wrd_addr    (cmd_wrd_addr),
    .cmd_tile_valid  (cmd_tile_valid),
    .cmd_tile_up     (cmd_tile_up),
    .cmd_tile_slot   (cmd_tile_slot),
    .cmd_tile_row    (cmd_tile_row),
    .cmd_tile_first  (cmd_tile_first),
    .cmd_tile_last   (cmd_tile_last),
    .cmd_tile_column (cmd_tile_column),
    .cmd_tile_tag    (cmd_tile_tag),
    .cmd_acc_ren     (cmd_acc_ren),
    .cmd_acc_drain   (cmd_acc_drain),
    .cmd_acc_raddr   (cmd_acc_raddr),
    .cmd_lat_ce      (cmd_lat_ce),
    .cmd_lat_we      (cmd_lat_we),
    .cmd_lat_addr    (cmd_lat_addr),
    .cmd_scl_ce      (cmd_scl_ce),
    .psum_valid      (psum_valid[3]),
    .psum_tag        (psum_tag[3]),
    .psum_data       (psum_data[3])
  );

  kvp_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[4]),
    .scan_out        (slice_scan_out[4]),
    .wgt_valid       (wgt_valid),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data[4*64 +: 64]),
    .opd_valid       (opd_valid),
    .opd_ctl         (opd_ctl),
    .opd_data        (opd_data),
    .cmd_wrd_valid   (cmd_wrd_valid),
    .cmd_wrd_addr    (cmd_wrd_addr),
    .cmd_tile_valid  (cmd_tile_valid),
    .cmd_tile_up     (cmd_tile_up),
    .cmd_tile_slot   (cmd_tile_slot),
    .cmd_tile_row    (cmd_tile_row),
    .cmd_tile_first  (cmd_tile_first),
    .cmd_tile_last   (cmd_tile_last),
    .cmd_tile_column (cmd_tile_column),
    .cmd_tile_tag    (cmd_tile_tag),
    .cmd_acc_ren     (cmd_acc_ren),
    .cmd_acc_drain   (cmd_acc_drain),
    .cmd_acc_raddr   (cmd_acc_raddr),
    .cmd_lat_ce      (cmd_lat_ce),
    .cmd_lat_we      (cmd_lat_we),
    .cmd_lat_addr    (cmd_lat_addr),
    .cmd_scl_ce      (cmd_scl_ce),
    .psum_valid      (psum_valid[4]),
    .psum_tag        (psum_tag[4]),
    .psum_data       (psum_data[4])
  );

  kvp_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[5]),
    .scan_out        (slice_scan_out[5]),
    .wgt_valid       (wgt_valid),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data[5*64 +: 64]),
    .opd_valid       (opd_valid),
    .opd_ctl         (opd_ctl),
    .opd_data        (opd_data),
    .cmd_wrd_valid   (cmd_wrd_valid),
    .cmd_wrd_addr    (cmd_wrd_addr),
    .cmd_tile_valid  (cmd_tile_valid),
    .cmd_tile_up     (cmd_tile_up),
    .cmd_tile_slot   (cmd_tile_slot),
    .cmd_tile_row    (cmd_tile_row),
    .cmd_tile_first  (cmd_tile_first),
    .cmd_tile_last   (cmd_tile_last),
    .cmd_tile_column (cmd_tile_column),
    .cmd_tile_tag    (cmd_tile_tag),
    .cmd_acc_ren     (cmd_acc_ren),
    .cmd_acc_drain   (cmd_acc_drain),
    .cmd_acc_raddr   (cmd_acc_raddr),
    .cmd_lat_ce      (cmd_lat_ce),
    .cmd_lat_we      (cmd_lat_we),
    .cmd_lat_addr    (cmd_lat_addr),
    .cmd_scl_ce      (cmd_scl_ce),
    .psum_valid      (psum_valid[5]),
    .psum_tag        (psum_tag[5]),
    .psum_data       (psum_data[5])
  );

  kvp_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[6]),
    .scan_out        (slice_scan_out[6]),
    .wgt_valid       (wgt_valid),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data[6*64 +: 64]),
    .opd_valid       (opd_valid),
    .opd_ctl         (opd_ctl),
    .opd_data        (opd_data),
    .cmd_wrd_valid   (cmd_wrd_valid),
    .cmd_wrd_addr    (cmd_wrd_addr),
    .cmd_tile_valid  (cmd_tile_valid),
    .cmd_tile_up     (cmd_tile_up),
    .cmd_tile_slot   (cmd_tile_slot),
    .cmd_tile_row    (cmd_tile_row),
    .cmd_tile_first  (cmd_tile_first),
    .cmd_tile_last   (cmd_tile_last),
    .cmd_tile_column (cmd_tile_column),
    .cmd_tile_tag    (cmd_tile_tag),
    .cmd_acc_ren     (cmd_acc_ren),
    .cmd_acc_drain   (cmd_acc_drain),
    .cmd_acc_raddr   (cmd_acc_raddr),
    .cmd_lat_ce      (cmd_lat_ce),
    .cmd_lat_we      (cmd_lat_we),
    .cmd_lat_addr    (cmd_lat_addr),
    .cmd_scl_ce      (cmd_scl_ce),
    .psum_valid      (psum_valid[6]),
    .psum_tag        (psum_tag[6]),
    .psum_data       (psum_data[6])
  );

  kvp_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[7]),
    .scan_out        (slice_scan_out[7]),
    .wgt_valid       (wgt_valid),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data[7*64 +: 64]),
    .opd_valid       (opd_valid),
    .opd_ctl         (opd_ctl),
    .opd_data        (opd_data),
    .cmd_wrd_valid   (cmd_wrd_valid),
    .cmd_wrd_addr    (cmd_wrd_addr),
    .cmd_tile_valid  (cmd_tile_valid),
    .cmd_tile_up     (cmd_tile_up),
    .cmd_tile_slot   (cmd_tile_slot),
    .cmd_tile_row    (cmd_tile_row),
    .cmd_tile_first  (cmd_tile_first),
    .cmd_tile_last   (cmd_tile_last),
    .cmd_tile_column (cmd_tile_column),
    .cmd_tile_tag    (cmd_tile_tag),
    .cmd_acc_ren     (cmd_acc_ren),
    .cmd_acc_drain   (cmd_acc_drain),
    .cmd_acc_raddr   (cmd_acc_raddr),
    .cmd_lat_ce      (cmd_lat_ce),
    .cmd_lat_we      (cmd_lat_we),
    .cmd_lat_addr    (cmd_lat_addr),
    .cmd_scl_ce      (cmd_scl_ce),
    .psum_valid      (psum_valid[7]),
    .psum_tag        (psum_tag[7]),
    .psum_data       (psum_data[7])
  );

  // ------------------------------------------------------------------
  // Reduction and results
  // ------------------------------------------------------------------

  // The slices run in lock step, so slice 0's valid and tag stand for all.
  kvp_reduce u_reduce (
    .clk        (clk),
    .rst_n      (port_rst_n),
    .scan_en    (scan_en),
    .psum_valid (psum_valid[0]),
    .psum_tag   (psum_tag[0]),
    .psum_data  (psum_data),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .beat_pop   (beat_pop)
  );

endmodule
