// ==================================================================
// kvp_act_bcast.sv    Activation input and slice broadcast
// ==================================================================

module kvp_act_bcast
  import kvp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Activation port
  input  logic [63:0]                 act_data,
  input  logic                        act_valid,
  output logic                        act_ready,
  input  logic                        act_start,
  input  logic                        act_restart,
  input  logic [LTOKEN_W-1:0]         act_token,

  // Scheduler
  output logic                        in_valid,
  output logic                        in_start,
  output logic                        in_restart,
  output logic [LTOKEN_W-1:0]         in_token,
  input  logic                        ready_next,
  input  logic                        wr_valid,
  input  logic [OPD_CTL_W-1:0]        wr_ctl,

  // Slice operands
  output logic                        opd_valid,
  output logic [OPD_CTL_W-1:0]        opd_ctl,
  output logic [63:0]                 opd_data
);

  logic [63:0]                                  in_data;
  logic [ACT_BCAST_STAGES-1:0]                  pipe_valid;
  logic [ACT_BCAST_STAGES-1:0][OPD_CTL_W-1:0]   pipe_ctl;
  logic [ACT_BCAST_STAGES-1:0][63:0]            pipe_data;

  // ------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_ready <= 1'b0;
      in_valid  <= 1'b0;
    end else begin
      act_ready <= ready_next;
      in_valid  <= act_valid & act_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_start   <= act_start;
    in_restart <= act_restart;
    in_token   <= act_token;
    in_data    <= act_data;
  end

  // ------------------------------------------------------------------
  // Broadcast pipeline
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid[0] <= wr_valid;
      for (int stage = 1; stage < ACT_BCAST_STAGES; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_ctl[0]  <= wr_ctl;
    pipe_data[0] <= in_data;
    for (int stage = 1; stage < ACT_BCAST_STAGES; stage++) begin
      pipe_ctl[stage]  <= pipe_ctl[stage-1];
      pipe_data[stage] <= pipe_data[stage-1];
    end
  end

  assign opd_valid = pipe_valid[ACT_BCAST_STAGES-1];
  assign opd_ctl   = pipe_ctl[ACT_BCAST_STAGES-1];
  assign opd_data  = pipe_data[ACT_BCAST_STAGES-1];

endmodule
