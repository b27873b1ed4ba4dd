// ==================================================================
// kvp_wt_dist_no_ready_reset.sv    kvp_wt_dist without the wt_tready reset
// ==================================================================

module kvp_wt_dist
  import kvp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Weight stream
  input  logic [SLICES*64-1:0]        wt_tdata,
  input  logic                        wt_tvalid,
  output logic                        wt_tready,
  input  logic                        wt_tlast,
  input  logic [WT_USER_W-1:0]        wt_tuser,

  // Scheduler
  output logic                        in_valid,
  output logic                        in_last,
  output logic [WT_USER_W-1:0]        in_user,
  input  logic                        ready_next,
  input  logic                        wr_valid,
  input  logic [WBUF_ADDR_W-1:0]      wr_addr,

  // Slice lanes
  output logic                        wgt_valid,
  output logic [WBUF_ADDR_W-1:0]      wgt_addr,
  output logic [SLICES*64-1:0]        wgt_data
);

  localparam int LANES_W = SLICES * 64;

  logic [LANES_W-1:0]                           in_data;
  logic [WT_DIST_STAGES-1:0]                    pipe_valid;
  logic [WT_DIST_STAGES-1:0][WBUF_ADDR_W-1:0]   pipe_addr;
  logic [WT_DIST_STAGES-1:0][LANES_W-1:0]       pipe_data;

  // ------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
    end else begin
      wt_tready <= ready_next;
      in_valid  <= wt_tvalid & wt_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= wt_tlast;
    in_user <= wt_tuser;
    in_data <= wt_tdata;
  end

  // ------------------------------------------------------------------
  // Fan-out pipeline
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid[0] <= wr_valid;
      for (int stage = 1; stage < WT_DIST_STAGES; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_addr[0] <= wr_addr;
    pipe_data[0] <= in_data;
    for (int stage = 1; stage < WT_DIST_STAGES; stage++) begin
      pipe_addr[stage] <= pipe_addr[stage-1];
      pipe_data[stage] <= pipe_data[stage-1];
    end
  end

  assign wgt_valid = pipe_valid[WT_DIST_STAGES-1];
  assign wgt_addr  = pipe_addr[WT_DIST_STAGES-1];
  assign wgt_data  = pipe_data[WT_DIST_STAGES-1];

endmodule
