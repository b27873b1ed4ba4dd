// ==================================================================
// kvp_reset_xcheck.sv    Four-state check of control outputs after reset
// ==================================================================

module kvp_reset_xcheck;

  timeunit 1ps;
  timeprecision 1ps;

  import kvp_pkg::*;

  localparam int CLK_HIGH_PS     = 444;
  localparam int CLK_LOW_PS      = 445;
  localparam int RST_CYCLES      = 8;
  localparam int CTRL_RST_CYCLES = 4;
  localparam int IDLE_CYCLES     = 300;
  localparam int TAIL_CYCLES     = 200;
  localparam int ACCESS_TIMEOUT  = 64;
  localparam int OUTPUTS         = 13;
  localparam int CLK_OUTPUTS     = 6;

  // ==================================================================
  // Clocks
  // ==================================================================

  // Both clocks are driven from one process with blocking assignments, so
  // every second rising edge of clk and each rising edge of ctrl_clk fall
  // in the same time step, ahead of any nonblocking update.
  logic clk      = 1'b0;
  logic ctrl_clk = 1'b0;

  initial begin
    #(CLK_LOW_PS);
    forever begin
      clk      = 1'b1;
      ctrl_clk = 1'b1;
      #(CLK_HIGH_PS);
      clk      = 1'b0;
      #(CLK_LOW_PS);
      clk      = 1'b1;
      ctrl_clk = 1'b0;
      #(CLK_HIGH_PS);
      clk      = 1'b0;
      #(CLK_LOW_PS);
    end
  end

  // ==================================================================
  // Ports at idle
  // ==================================================================

  logic                         rst_n          = 1'b0;
  logic                         ctrl_rst_n     = 1'b0;

  logic [SLICES*64-1:0]         wt_tdata       = '0;
  logic                         wt_tvalid      = 1'b0;
  logic                         wt_tready;
  logic                         wt_tlast       = 1'b0;
  logic [WT_USER_W-1:0]         wt_tuser       = '0;

  logic [63:0]                  act_data       = '0;
  logic                         act_valid      = 1'b0;
  logic                         act_ready;
  logic                         act_start      = 1'b0;
  logic                         act_restart    = 1'b0;
  logic [LTOKEN_W-1:0]          act_token      = '0;

  logic [LTOKEN_W-1:0]          req_token      = '0;
  logic [HEAD_W-1:0]            req_head       = '0;
  logic                         req_restart    = 1'b0;
  logic                         req_valid      = 1'b0;
  logic                         req_ready;

  logic [TILE_COLUMNS*32-1:0]   res_data;
  logic                         res_last;
  logic                         res_valid;
  logic                         res_ready      = 1'b1;

  logic [11:0]                  s_axil_awaddr  = '0;
  logic                         s_axil_awvalid = 1'b0;
  logic                         s_axil_awready;
  logic [31:0]                  s_axil_wdata   = '0;
  logic [3:0]                   s_axil_wstrb   = '0;
  logic                         s_axil_wvalid  = 1'b0;
  logic                         s_axil_wready;
  logic [1:0]                   s_axil_bresp;
  logic                         s_axil_bvalid;
  logic                         s_axil_bready  = 1'b1;
  logic [11:0]                  s_axil_araddr  = '0;
  logic                         s_axil_arvalid = 1'b0;
  logic                         s_axil_arready;
  logic [31:0]                  s_axil_rdata;
  logic [1:0]                   s_axil_rresp;
  logic                         s_axil_rvalid;
  logic                         s_axil_rready  = 1'b1;

  logic                         scan_en        = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in        = '0;
  logic [SCAN_CHAINS-1:0]       scan_out;

  kvp_top u_top (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .wt_tdata       (wt_tdata),
    .wt_tvalid      (wt_tvalid),
    .wt_tready      (wt_tready),
    .wt_tlast       (wt_tlast),
    .wt_tuser       (wt_tuser),
    .act_data       (act_data),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_start      (act_start),
    .act_restart    (act_restart),
    .act_token      (act_token),
    .req_token      (req_token),
    .req_head       (req_head),
    .req_restart    (req_restart),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==================================================================
  // Unknown-value monitor
  // ==================================================================

  string  output_name   [OUTPUTS];
  string  output_clock  [OUTPUTS];
  int     first_edge    [OUTPUTS];
  int     samples       [OUTPUTS];
  int     unknowns      [OUTPUTS];
  int     first_unknown [OUTPUTS];
  bit     unknown_early [OUTPUTS];
  logic   [OUTPUTS-1:0] unknown_now;

  int     clk_edge;
  int     ctrl_edge;
  int     core_reset_edge;
  int     ctrl_reset_edge;
  int     core_release_edge;
  int     ctrl_release_edge;

  initial begin
    output_name[0]  = "wt_tready";       output_clock[0]  = "clk";
    output_name[1]  = "act_ready";       output_clock[1]  = "clk";
    output_name[2]  = "req_ready";       output_clock[2]  = "clk";
    output_name[3]  = "res_valid";       output_clock[3]  = "clk";
    output_name[4]  = "res_last";        output_clock[4]  = "clk";
    output_name[5]  = "scan_out";        output_clock[5]  = "clk";
    output_name[6]  = "s_axil_awready";  output_clock[6]  = "ctrl_clk";
    output_name[7]  = "s_axil_wready";   output_clock[7]  = "ctrl_clk";
    output_name[8]  = "s_axil_bvalid";   output_clock[8]  = "ctrl_clk";
    output_name[9]  = "s_axil_bresp";    output_clock[9]  = "ctrl_clk";
    output_name[10] = "s_axil_arready";  output_clock[10] = "ctrl_clk";
    output_name[11] = "s_axil_rvalid";   output_clock[11] = "ctrl_clk";
    output_name[12] = "s_axil_rresp";    output_clock[12] = "ctrl_clk";
  end

  always_comb begin
    unknown_now[0]  = $isunknown(wt_tready);
    unknown_now[1]  = $isunknown(act_ready);
    unknown_now[2]  = $isunknown(req_ready);
    unknown_now[3]  = $isunknown(res_valid);
    unknown_now[4]  = $isunknown(res_last);
    unknown_now[5]  = $isunknown(scan_out);
    unknown_now[6]  = $isunknown(s_axil_awready);
    unknown_now[7]  = $isunknown(s_axil_wready);
    unknown_now[8]  = $isunknown(s_axil_bvalid);
    unknown_now[9]  = $isunknown(s_axil_bresp);
    unknown_now[10] = $isunknown(s_axil_arready);
    unknown_now[11] = $isunknown(s_axil_rvalid);
    unknown_now[12] = $isunknown(s_axil_rresp);
  end

  task automatic sample(input int index, input int edge_number, input int reset_edge);
    if (reset_edge == 0 || edge_number < reset_edge + 2) begin
      unknown_early[index] |= unknown_now[index];
    end else begin
      if (samples[index] == 0) begin
        first_edge[index] = edge_number;
      end
      samples[index]++;
      if (unknown_now[index]) begin
        if (unknowns[index] == 0) begin
          first_unknown[index] = edge_number;
        end
        unknowns[index]++;
      end
    end
  endtask

  // Outputs are read in the active region of each edge, before that
  // edge's nonblocking updates, which is the value the edge samples. The
  // window opens at the second edge after the one that first samples its
  // reset low (edges a + 2 and c + 2 of the Interface, section 7.5).
  always @(posedge clk) begin
    clk_edge++;
    if (core_reset_edge == 0 && rst_n === 1'b0) begin
      core_reset_edge = clk_edge;
    end
    if (core_reset_edge != 0 && core_release_edge == 0 && rst_n === 1'b1) begin
      core_release_edge = clk_edge;
    end
    for (int index = 0; index < CLK_OUTPUTS; index++) begin
      sample(index, clk_edge, core_reset_edge);
    end
  end

  always @(posedge ctrl_clk) begin
    ctrl_edge++;
    if (ctrl_reset_edge == 0 && ctrl_rst_n === 1'b0) begin
      ctrl_reset_edge = ctrl_edge;
    end
    if (ctrl_reset_edge != 0 && ctrl_release_edge == 0 && ctrl_rst_n === 1'b1) begin
      ctrl_release_edge = ctrl_edge;
    end
    for (int index = CLK_OUTPUTS; index < OUTPUTS; index++) begin
      sample(index, ctrl_edge, ctrl_reset_edge);
    end
  end

  // ==================================================================
  // Register access
  // ==================================================================

  int access_errors;

  typedef enum int {
    WRITE_READY,
    WRITE_RESPONSE,
    READ_READY,
    READ_RESPONSE
  } handshake_t;

  function automatic logic handshake_high(input handshake_t handshake);
    case (handshake)
      WRITE_READY:    return s_axil_awready & s_axil_wready;
      WRITE_RESPONSE: return s_axil_bvalid;
      READ_READY:     return s_axil_arready;
      default:        return s_axil_rvalid;
    endcase
  endfunction

  task automatic wait_ctrl(input handshake_t handshake, output bit seen);
    int cycles;

    seen   = 1'b0;
    cycles = 0;
    while (!seen && cycles < ACCESS_TIMEOUT) begin
      @(posedge ctrl_clk);
      seen = handshake_high(handshake) === 1'b1;
      cycles++;
    end
    if (!seen) begin
      $display("access    %s not seen within %0d ctrl_clk cycles", handshake.name(), ACCESS_TIMEOUT);
      access_errors++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit accepted;
    bit answered;

    @(negedge ctrl_clk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    wait_ctrl(WRITE_READY, accepted);
    @(negedge ctrl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_wstrb   = '0;

    answered = 1'b0;
    if (accepted) begin
      wait_ctrl(WRITE_RESPONSE, answered);
    end
    if (answered) begin
      $display("access    write 0x%03h = 0x%08h  bresp %b", address, data, s_axil_bresp);
      if (s_axil_bresp !== 2'b00) begin
        access_errors++;
      end
    end
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
    bit accepted;
    bit answered;

    @(negedge ctrl_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    wait_ctrl(READ_READY, accepted);
    @(negedge ctrl_clk);
    s_axil_arvalid = 1'b0;

    answered = 1'b0;
    if (accepted) begin
      wait_ctrl(READ_RESPONSE, answered);
    end
    if (answered) begin
      $display("access    read  0x%03h = 0x%08h  rresp %b", address, s_axil_rdata, s_axil_rresp);
      if (s_axil_rresp !== 2'b00 || s_axil_rdata !== expected) begin
        access_errors++;
      end
    end
  endtask

  // ==================================================================
  // Sequence
  // ==================================================================

  int failures;

  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (CTRL_RST_CYCLES) @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1 && ctrl_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);

    write_register(12'h100, 32'h8000_0005);
    read_register(12'h100, 32'h8000_0005);

    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("reset     rst_n low at clk edges %0d to %0d, ctrl_rst_n low at ctrl_clk edges %0d to %0d",
             core_reset_edge, core_release_edge - 1, ctrl_reset_edge, ctrl_release_edge - 1);

    $display("%-16s %-9s %13s %10s %8s %8s %14s  %s", "output", "clock", "before reset", "from edge", "samples",
             "unknown", "first unknown", "result");
    for (int index = 0; index < OUTPUTS; index++) begin
      string first_text;
      bit    passed;

      passed     = samples[index] != 0 && unknowns[index] == 0;
      first_text = "-";
      if (unknowns[index] != 0) begin
        first_text = $sformatf("%0d", first_unknown[index]);
      end
      if (!passed) begin
        failures++;
      end
      $display("%-16s %-9s %13s %10d %8d %8d %14s  %s", output_name[index], output_clock[index],
               unknown_early[index] ? "unknown" : "known", first_edge[index], samples[index], unknowns[index],
               first_text, passed ? "PASS" : "FAIL");
    end

    if (failures == 0 && access_errors == 0) begin
      $display("four_state_reset: PASS (%0d clk edges, %0d ctrl_clk edges)", clk_edge, ctrl_edge);
      $finish;
    end
    $fatal(1, "%0d control outputs unknown or unchecked, %0d access errors", failures, access_errors);
  end

endmodule
