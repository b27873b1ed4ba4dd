// ==================================================================
// kvp_tb_checker.sv    Handshake, reset and four-state checks
// ==================================================================

module kvp_tb_checker
  import kvp_bench_pkg::*;
(
  input logic         clk,
  input logic         ctrl_clk,
  input logic         rst_n,
  input logic         ctrl_rst_n,

  input logic [511:0] wt_tdata,
  input logic         wt_tvalid,
  input logic         wt_tready,
  input logic         wt_tlast,
  input logic [15:0]  wt_tuser,

  input logic [63:0]  act_data,
  input logic         act_valid,
  input logic         act_ready,
  input logic         act_start,
  input logic         act_restart,
  input logic [9:0]   act_token,

  input logic [9:0]   req_token,
  input logic [5:0]   req_head,
  input logic         req_restart,
  input logic         req_valid,
  input logic         req_ready,

  input logic [127:0] res_data,
  input logic         res_last,
  input logic         res_valid,
  input logic         res_ready,

  input logic [11:0]  s_axil_awaddr,
  input logic         s_axil_awvalid,
  input logic         s_axil_awready,
  input logic [31:0]  s_axil_wdata,
  input logic [3:0]   s_axil_wstrb,
  input logic         s_axil_wvalid,
  input logic         s_axil_wready,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_bvalid,
  input logic         s_axil_bready,
  input logic [11:0]  s_axil_araddr,
  input logic         s_axil_arvalid,
  input logic         s_axil_arready,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp,
  input logic         s_axil_rvalid,
  input logic         s_axil_rready
);

  // Every sample is taken at the falling edge of clk.  Inputs then still
  // hold the values of the last rising edge and outputs the values for
  // the next one.

  // ------------------------------------------------------------------
  // Reset ages
  // ------------------------------------------------------------------

  int     core_age      = 0;
  int     ctrl_age      = 0;
  int     core_age_last = 0;
  int     ctrl_age_last = 0;
  bit     core_known    = 1'b0;
  bit     ctrl_known    = 1'b0;
  longint core_fall     = -1;
  longint core_rise     = -1;

  // ------------------------------------------------------------------
  // Previous samples
  // ------------------------------------------------------------------

  logic         wt_valid_last    = 1'b0;
  logic         wt_ready_last    = 1'b0;
  logic         wt_ready_before  = 1'b0;
  logic [528:0] wt_payload_last  = '0;
  logic         act_valid_last   = 1'b0;
  logic         act_ready_last   = 1'b0;
  logic         act_ready_before = 1'b0;
  logic [75:0]  act_payload_last = '0;
  logic         req_valid_last   = 1'b0;
  logic         req_ready_last   = 1'b0;
  logic         req_ready_before = 1'b0;
  logic [16:0]  req_payload_last = '0;
  logic         res_valid_last   = 1'b0;
  logic [128:0] res_payload_last = '0;

  logic         aw_valid_last    = 1'b0;
  logic         aw_ready_last    = 1'b0;
  logic         aw_ready_before  = 1'b0;
  logic [11:0]  aw_payload_last  = '0;
  logic         w_valid_last     = 1'b0;
  logic         w_ready_last     = 1'b0;
  logic         w_ready_before   = 1'b0;
  logic [35:0]  w_payload_last   = '0;
  logic         b_valid_last     = 1'b0;
  logic [1:0]   b_payload_last   = '0;
  logic         ar_valid_last    = 1'b0;
  logic         ar_ready_last    = 1'b0;
  logic         ar_ready_before  = 1'b0;
  logic [11:0]  ar_payload_last  = '0;
  logic         r_valid_last     = 1'b0;
  logic [33:0]  r_payload_last   = '0;

  int writes_addressed = 0;
  int writes_with_data = 0;
  int reads_addressed  = 0;

  // ------------------------------------------------------------------
  // Core clock channels
  // ------------------------------------------------------------------

  // With a the first edge that samples a reset low and b the first that
  // samples it high again, the readies must be low at edges a+2 to b+1.
  // The value sampled here is the one for the next edge.
  always @(negedge clk) begin
    bit core_exempt;
    bit core_closed;

    core_age_last = core_age;
    core_age      = rst_n ? 0 : core_age + 1;
    if (core_age == 1) begin
      core_fall = cycle;
      core_rise = -1;
    end
    if (core_age == 0 && core_age_last > 0)
      core_rise = cycle;
    core_closed = core_age >= RESET_LOST_EDGES || (core_age == 0 && core_age_last > 0);
    if (core_age >= RESET_LOST_EDGES)
      core_known = 1'b1;
    core_exempt = core_age > 0 || core_age_last > 0;

    // Held transfers
    if (!core_exempt) begin
      if (wt_valid_last && !wt_ready_before &&
          (!wt_tvalid || {wt_tdata, wt_tlast, wt_tuser} != wt_payload_last))
        error("wt_ changed a beat that was not accepted");
      if (act_valid_last && !act_ready_before &&
          (!act_valid || {act_data, act_start, act_restart, act_token} != act_payload_last))
        error("act_ changed a beat that was not accepted");
      if (req_valid_last && !req_ready_before &&
          (!req_valid || {req_token, req_head, req_restart} != req_payload_last))
        error("req_ changed a request that was not accepted");
      if (res_valid_last && !res_ready &&
          (!res_valid || {res_last, res_data} != res_payload_last))
        error($sformatf("res_ dropped or changed a beat under back-pressure: %h last %b became valid %b %h last %b",
                        res_payload_last[127:0], res_payload_last[128], res_valid, res_data, res_last));
    end

    // Nothing accepted in reset
    if (core_closed) begin
      if (wt_tready !== 1'b0)
        error($sformatf("wt_tready is %b at the edge after %0d cycles of rst_n low", wt_tready, core_age));
      if (act_ready !== 1'b0)
        error($sformatf("act_ready is %b at the edge after %0d cycles of rst_n low", act_ready, core_age));
      if (req_ready !== 1'b0)
        error($sformatf("req_ready is %b at the edge after %0d cycles of rst_n low", req_ready, core_age));
      if (res_valid !== 1'b0)
        error($sformatf("res_valid is %b at the edge after %0d cycles of rst_n low", res_valid, core_age));
    end

    // Known outputs once the reset has acted
    if (core_known) begin
      if ($isunknown({wt_tready, act_ready, req_ready, res_valid}))
        error($sformatf("unknown handshake output: wt_tready %b act_ready %b req_ready %b res_valid %b",
                        wt_tready, act_ready, req_ready, res_valid));
      if (res_valid === 1'b1 && $isunknown({res_last, res_data}))
        error($sformatf("unknown result beat: %h last %b", res_data, res_last));
    end

    wt_valid_last    = wt_tvalid;
    wt_ready_before  = wt_ready_last;
    wt_ready_last    = wt_tready;
    wt_payload_last  = {wt_tdata, wt_tlast, wt_tuser};
    act_valid_last   = act_valid;
    act_ready_before = act_ready_last;
    act_ready_last   = act_ready;
    act_payload_last = {act_data, act_start, act_restart, act_token};
    req_valid_last   = req_valid;
    req_ready_before = req_ready_last;
    req_ready_last   = req_ready;
    req_payload_last = {req_token, req_head, req_restart};
    res_valid_last   = res_valid;
    res_payload_last = {res_last, res_data};

    if (ctrl_clk)
      check_control();
  end

  // ------------------------------------------------------------------
  // Control clock channels, sampled after each ctrl_clk rising edge
  // ------------------------------------------------------------------

  function automatic void check_control();
    bit     ctrl_exempt;
    bit     ctrl_closed;
    bit     csr_closed;
    bit     aw_fire;
    bit     w_fire;
    bit     b_fire;
    bit     ar_fire;
    bit     r_fire;

    ctrl_age_last = ctrl_age;
    ctrl_age      = ctrl_rst_n ? 0 : ctrl_age + 1;
    ctrl_closed   = ctrl_age >= RESET_LOST_EDGES || (ctrl_age == 0 && ctrl_age_last > 0);
    if (ctrl_age >= RESET_LOST_EDGES)
      ctrl_known = 1'b1;
    ctrl_exempt = ctrl_age > 0 || ctrl_age_last > 0;

    // No access is accepted from a + 4 to b + 3, and the readies are
    // raised at b + 4 at the earliest, so they are sampled low up to
    // b + 5. This sample holds for edge cycle + 2.
    csr_closed = 1'b0;
    if (core_fall >= 0)
      csr_closed = cycle + 2 >= core_fall + REGISTER_RESET_FIRST &&
                   (core_rise < 0 || cycle + 2 < core_rise + REGISTER_REOPEN);

    aw_fire = s_axil_awvalid && aw_ready_last;
    w_fire  = s_axil_wvalid && w_ready_last;
    b_fire  = b_valid_last && s_axil_bready;
    ar_fire = s_axil_arvalid && ar_ready_last;
    r_fire  = r_valid_last && s_axil_rready;

    if (ctrl_exempt) begin
      writes_addressed = 0;
      writes_with_data = 0;
      reads_addressed  = 0;
    end else begin
      if (aw_valid_last && !aw_ready_before && (!s_axil_awvalid || s_axil_awaddr != aw_payload_last))
        error("AWVALID or AWADDR changed before AWREADY");
      if (w_valid_last && !w_ready_before && (!s_axil_wvalid || {s_axil_wdata, s_axil_wstrb} != w_payload_last))
        error("WVALID, WDATA or WSTRB changed before WREADY");
      if (ar_valid_last && !ar_ready_before && (!s_axil_arvalid || s_axil_araddr != ar_payload_last))
        error("ARVALID or ARADDR changed before ARREADY");
      if (b_valid_last && !s_axil_bready && (!s_axil_bvalid || s_axil_bresp != b_payload_last))
        error($sformatf("BVALID or BRESP changed before BREADY: %b became valid %b %b",
                        b_payload_last, s_axil_bvalid, s_axil_bresp));
      if (r_valid_last && !s_axil_rready && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_payload_last))
        error($sformatf("RVALID, RRESP or RDATA changed before RREADY: %h became valid %b %h",
                        r_payload_last, s_axil_rvalid, {s_axil_rresp, s_axil_rdata}));

      // One access at a time, each answered once
      writes_addressed += int'(aw_fire);
      writes_with_data += int'(w_fire);
      reads_addressed  += int'(ar_fire);
      if (b_fire) begin
        writes_addressed--;
        writes_with_data--;
      end
      if (r_fire)
        reads_addressed--;
      if (writes_addressed + reads_addressed > 1 || writes_with_data > 1)
        error("AXI4-Lite slave accepted a second access before answering the first");
      if (s_axil_bvalid === 1'b1 && !b_valid_last && (writes_addressed < 1 || writes_with_data < 1))
        error("BVALID without an accepted write address and data");
      if (s_axil_rvalid === 1'b1 && !r_valid_last && reads_addressed < 1)
        error("RVALID without an accepted read address");
    end

    if (ctrl_closed &&
        {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
      error($sformatf("AXI4-Lite ready or valid high at the edge after %0d control cycles of ctrl_rst_n low",
                      ctrl_age));
    if (csr_closed && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b0)
      error($sformatf("AWREADY, WREADY or ARREADY high at edge %0d, rst_n sampled low from edge %0d: the port is closed from a + %0d to b + %0d",
                      cycle + 2, core_fall, REGISTER_RESET_FIRST, REGISTER_REOPEN - 1));

    if (ctrl_known) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        error($sformatf("unknown AXI4-Lite output: awready %b wready %b bvalid %b arready %b rvalid %b",
                        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        error("unknown BRESP");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
        error($sformatf("unknown read response: rresp %b rdata %h", s_axil_rresp, s_axil_rdata));
    end

    aw_valid_last   = s_axil_awvalid;
    aw_ready_before = aw_ready_last;
    aw_ready_last   = s_axil_awready;
    aw_payload_last = s_axil_awaddr;
    w_valid_last    = s_axil_wvalid;
    w_ready_before  = w_ready_last;
    w_ready_last    = s_axil_wready;
    w_payload_last  = {s_axil_wdata, s_axil_wstrb};
    b_valid_last    = s_axil_bvalid;
    b_payload_last  = s_axil_bresp;
    ar_valid_last   = s_axil_arvalid;
    ar_ready_before = ar_ready_last;
    ar_ready_last   = s_axil_arready;
    ar_payload_last = s_axil_araddr;
    r_valid_last    = s_axil_rvalid;
    r_payload_last  = {s_axil_rresp, s_axil_rdata};
  endfunction

endmodule
