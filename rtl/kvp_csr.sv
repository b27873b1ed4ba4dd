// ==================================================================
// kvp_csr.sv    AXI4-Lite registers and clock crossing
// ==================================================================

module kvp_csr
  import kvp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ctrl_clk,
  input  logic                        ctrl_rst_n,

  // AXI4-Lite write
  input  logic [11:0]                 s_axil_awaddr,
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,

  // AXI4-Lite read
  input  logic [11:0]                 s_axil_araddr,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,

  // Status events from the scheduler
  input  logic [STS_BITS-1:0]         sts_set,

  // Page map access, entry format {valid, ppage}
  output logic                        map_write,
  output logic [LPAGE_W-1:0]          map_index,
  output logic [PPAGE_W:0]            map_wdata,
  input  logic [PPAGE_W:0]            map_rdata
);

  localparam logic [31:0] ID_VALUE      = 32'h4B56_5001;
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [3:0]  MAP_PAGE      = 4'h1;
  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_SLVERR   = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    ACCESS,
    RESPOND
  } state_t;

  state_t                state;
  logic                  is_write;
  logic                  prefer_read;
  logic                  awvalid_q;
  logic                  wvalid_q;
  logic                  arvalid_q;
  logic [11:0]           addr_q;
  logic [3:0]            wstrb_q;
  logic                  entry_valid_q;
  logic [STS_BITS-1:0]   wdata_low_q;

  logic                  grant_write;
  logic                  grant_read;
  logic                  hit_id;
  logic                  hit_status;
  logic                  hit_map;
  logic                  bad_access;
  logic                  core_access;
  logic                  refused;
  logic                  access_seen;
  logic                  commit;
  logic [STS_BITS-1:0]   status;
  logic [31:0]           read_value;

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------

  // rst_n is the top's first stage. The second stage is kept here, in
  // step with the scheduler's, so the core reset reaches the port logic
  // from a register beside it rather than across the spine. STATUS takes
  // a fourth stage, two edges behind the second, so that a grant made
  // before the second stage fell is accepted before STATUS and the page
  // map enter reset.
  logic core_rst_n;
  logic register_rst_hold;
  logic register_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n        <= rst_n;
    register_rst_hold <= core_rst_n;
    register_rst_n    <= register_rst_hold;
  end

  // ------------------------------------------------------------------
  // Request capture (ctrl_clk)
  // ------------------------------------------------------------------

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q  <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  // Readies close as the second stage falls and open only after the
  // fourth has risen, so no access is accepted while STATUS or the page
  // map is in reset. Both stages are read here as one-cycle clk paths.
  // An access accepted just before that reset is answered in it, with
  // SLVERR.
  assign grant_write = awvalid_q & wvalid_q & core_rst_n & register_rst_n & (~arvalid_q | ~prefer_read);
  assign grant_read  = arvalid_q & core_rst_n & register_rst_n & (~(awvalid_q & wvalid_q) | prefer_read);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      state          <= IDLE;
      is_write       <= 1'b0;
      prefer_read    <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (grant_write | grant_read) begin
            state          <= ACCEPT;
            is_write       <= grant_write;
            prefer_read    <= grant_write;
            s_axil_awready <= grant_write;
            s_axil_wready  <= grant_write;
            s_axil_arready <= grant_read;
          end
        end
        ACCEPT: begin
          state          <= ACCESS;
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          s_axil_arready <= 1'b0;
        end
        ACCESS: begin
          state <= RESPOND;
        end
        RESPOND: begin
          if (is_write ? s_axil_bready : s_axil_rready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Valids are held until ready, so the handshake completes at the end of
  // ACCEPT and the capture needs no valid term.
  always_ff @(posedge ctrl_clk) begin
    if (state == ACCEPT) begin
      addr_q        <= is_write ? s_axil_awaddr : s_axil_araddr;
      wstrb_q       <= s_axil_wstrb;
      entry_valid_q <= s_axil_wdata[31];
      wdata_low_q   <= s_axil_wdata[STS_BITS-1:0];
    end
  end

  // ------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------

  assign hit_id      = addr_q == ADDR_ID;
  assign hit_status  = addr_q == ADDR_STATUS;
  assign hit_map     = addr_q[11:8] == MAP_PAGE && addr_q[1:0] == 2'b00;
  assign bad_access  = ~(hit_id | hit_status | hit_map) | (is_write & wstrb_q != 4'hF);
  assign core_access = state == ACCESS & ~bad_access & (hit_status | hit_map);
  assign refused     = bad_access | (hit_status | hit_map) & ~register_rst_n;

  // ------------------------------------------------------------------
  // Crossing to the core domain (clk)
  // ------------------------------------------------------------------

  // ACCESS lasts one ctrl_clk cycle, which is two clk cycles. access_seen
  // marks the second, so the clk side acts on the clk edge that ends
  // ACCESS, the same edge that raises BVALID or RVALID. The response and
  // the register contents therefore change in the same cycle. Both paths
  // are one clk cycle long between synchronous clocks.
  always_ff @(posedge clk) begin
    access_seen <= core_access;
  end

  // The core reset is left out of commit, to keep it off the page map's
  // write enables. STATUS and the page map are reset by copies in step
  // with register_rst_n, and their reset wins over a write in the same
  // cycle.
  assign commit    = core_access & access_seen & ctrl_rst_n;
  assign map_write = commit & is_write & hit_map;
  assign map_index = addr_q[7:2];
  assign map_wdata = {entry_valid_q, wdata_low_q[PPAGE_W-1:0]};

  // Status bits, write one to clear. A set in the same cycle wins.
  always_ff @(posedge clk) begin
    if (!register_rst_n) begin
      status <= '0;
    end else if (commit & is_write & hit_status) begin
      status <= (status & ~wdata_low_q) | sts_set;
    end else begin
      status <= status | sts_set;
    end
  end

  // ------------------------------------------------------------------
  // Responses (ctrl_clk)
  // ------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end else if (hit_status) begin
      read_value[STS_BITS-1:0] = status;
    end else begin
      read_value[31]          = map_rdata[PPAGE_W];
      read_value[PPAGE_W-1:0] = map_rdata[PPAGE_W-1:0];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESP_OKAY;
      s_axil_rdata  <= '0;
    end else if (state == ACCESS) begin
      if (is_write) begin
        s_axil_bvalid <= 1'b1;
        if (refused) begin
          s_axil_bresp <= RESP_SLVERR;
        end else begin
          s_axil_bresp <= RESP_OKAY;
        end
      end else begin
        s_axil_rvalid <= 1'b1;
        if (refused) begin
          s_axil_rresp <= RESP_SLVERR;
          s_axil_rdata <= '0;
        end else begin
          s_axil_rresp <= RESP_OKAY;
          s_axil_rdata <= read_value;
        end
      end
    end else begin
      if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
