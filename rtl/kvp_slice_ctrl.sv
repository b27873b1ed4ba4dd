// ==================================================================
// kvp_slice_ctrl.sv    Slice command registers and stage controls
// ==================================================================

module kvp_slice_ctrl
  import kvp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Weight lane writes
  input  logic                        wgt_valid,
  input  logic [WBUF_ADDR_W-1:0]      wgt_addr,

  // Commands
  input  logic                        cmd_wrd_valid,
  input  logic [WBUF_ADDR_W-1:0]      cmd_wrd_addr,
  input  logic                        cmd_tile_valid,
  input  logic                        cmd_tile_up,
  input  logic [1:0]                  cmd_tile_slot,
  input  logic [UP_ROW_W-1:0]         cmd_tile_row,
  input  logic                        cmd_tile_first,
  input  logic                        cmd_tile_last,
  input  logic [DOWN_COL_W-1:0]       cmd_tile_column,
  input  logic [PSUM_TAG_W-1:0]       cmd_tile_tag,
  input  logic                        cmd_acc_ren,
  input  logic                        cmd_acc_drain,
  input  logic [ACC_SLOT_W-1:0]       cmd_acc_raddr,
  input  logic [1:0]                  cmd_lat_ce,
  input  logic                        cmd_lat_we,
  input  logic [LATENT_ADDR_W-1:0]    cmd_lat_addr,
  input  logic                        cmd_scl_ce,

  // Weight buffer halves
  output logic [1:0]                  buffer_ce,
  output logic [1:0]                  buffer_we,
  output logic [1:0][7:0]             buffer_addr,
  output logic                        load_valid,
  output logic                        load_half,
  output logic [1:0]                  load_column,

  // Accumulator read port
  output logic                        acc_ren,
  output logic [ACC_SLOT_W-1:0]       acc_raddr,

  // Latent and scale banks
  output logic [1:0]                  latent_ce,
  output logic                        latent_we,
  output logic [LATENT_ADDR_W-1:0]    latent_addr,
  output logic                        scale_ce,
  output logic                        scale_valid,

  // Issue stage
  output logic                        issue_valid,
  output logic                        issue_up,
  output logic [1:0]                  issue_slot,
  output logic [UP_ROW_W-1:0]         issue_row,

  // Product stage
  output logic [1:0]                  product_slot,
  output logic                        product_block,

  // Column sum stage
  output logic                        sum_valid,
  output logic                        sum_up,
  output logic [1:0]                  sum_slot,
  output logic                        sum_first,
  output logic                        sum_last,
  output logic [DOWN_COL_W-1:0]       sum_column,
  output logic [PSUM_TAG_W-1:0]       sum_tag,

  // Drain stages
  output logic                        drain_valid,
  output logic [ACC_SLOT_W-1:0]       drain_slot,
  output logic                        pack_valid,
  output logic [ACC_SLOT_W-1:0]       pack_slot
);

  localparam int STAGE_W = 1 + 2 + 1 + 1 + 1 + DOWN_COL_W + PSUM_TAG_W;

  // ------------------------------------------------------------------
  // Weight buffer halves
  // ------------------------------------------------------------------

  // The scheduler never reads and writes one half in the same cycle, so
  // a half's controls come from whichever side names it.
  logic [1:0] write_half;
  logic [1:0] read_half;

  assign write_half = {wgt_valid & wgt_addr[8], wgt_valid & ~wgt_addr[8]};
  assign read_half  = {cmd_wrd_valid & cmd_wrd_addr[8], cmd_wrd_valid & ~cmd_wrd_addr[8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_ce <= '0;
      buffer_we <= '0;
    end else begin
      buffer_ce <= write_half | read_half;
      buffer_we <= write_half;
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (write_half[half]) begin
        buffer_addr[half] <= wgt_addr[7:0];
      end else begin
        buffer_addr[half] <= cmd_wrd_addr[7:0];
      end
    end
  end

  // Shadow loads, three cycles behind the read command
  logic [2:0]        read_valid;
  logic [2:0]        read_upper;
  logic [2:0][1:0]   read_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], cmd_wrd_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_upper  <= {read_upper[1:0], cmd_wrd_addr[8]};
    read_column <= {read_column[1:0], cmd_wrd_addr[1:0]};
  end

  assign load_valid  = read_valid[2];
  assign load_half   = read_upper[2];
  assign load_column = read_column[2];

  // ------------------------------------------------------------------
  // Accumulator reads and drain stages
  // ------------------------------------------------------------------

  logic [4:0]                     drain_stage;
  logic [4:1][ACC_SLOT_W-1:0]     drain_stage_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_ren     <= 1'b0;
      drain_stage <= '0;
    end else begin
      acc_ren     <= cmd_acc_ren;
      drain_stage <= {drain_stage[3:0], cmd_acc_ren & cmd_acc_drain};
    end
  end

  always_ff @(posedge clk) begin
    acc_raddr           <= cmd_acc_raddr;
    drain_stage_slot[1] <= acc_raddr;
    for (int stage = 2; stage <= 4; stage++) begin
      drain_stage_slot[stage] <= drain_stage_slot[stage-1];
    end
  end

  assign drain_valid = drain_stage[2];
  assign drain_slot  = drain_stage_slot[2];
  assign pack_valid  = drain_stage[4];
  assign pack_slot   = drain_stage_slot[4];

  // ------------------------------------------------------------------
  // Latent and scale banks
  // ------------------------------------------------------------------

  logic scale_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latent_ce   <= '0;
      latent_we   <= 1'b0;
      scale_ce    <= 1'b0;
      scale_read  <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      latent_ce   <= cmd_lat_ce;
      latent_we   <= cmd_lat_we;
      scale_ce    <= cmd_scl_ce;
      scale_read  <= scale_ce & ~latent_we;
      scale_valid <= scale_read;
    end
  end

  always_ff @(posedge clk) begin
    latent_addr <= cmd_lat_addr;
  end

  // ------------------------------------------------------------------
  // Tile stages
  // ------------------------------------------------------------------

  logic                        issue_block;
  logic                        issue_first;
  logic                        issue_last;
  logic [DOWN_COL_W-1:0]       issue_column;
  logic [PSUM_TAG_W-1:0]       issue_tag;
  logic [3:1]                  stage_valid;
  logic [3:1][STAGE_W-1:0]     stage_control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      issue_valid <= cmd_tile_valid;
      stage_valid <= {stage_valid[2:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    issue_up         <= cmd_tile_up;
    issue_slot       <= cmd_tile_slot;
    issue_row        <= cmd_tile_row;
    issue_first      <= cmd_tile_first;
    issue_last       <= cmd_tile_last;
    issue_column     <= cmd_tile_column;
    issue_tag        <= cmd_tile_tag;
    stage_control[1] <= {issue_up, issue_slot, issue_block, issue_first, issue_last, issue_column, issue_tag};
    stage_control[2] <= stage_control[1];
    stage_control[3] <= stage_control[2];
  end

  assign issue_block   = issue_row[2];
  assign product_slot  = stage_control[2][STAGE_W-2 -: 2];
  assign product_block = stage_control[2][STAGE_W-4];
  assign sum_valid     = stage_valid[3];
  assign {sum_up, sum_slot} = stage_control[3][STAGE_W-1 -: 3];
  assign {sum_first, sum_last, sum_column, sum_tag} = stage_control[3][STAGE_W-5:0];

endmodule
