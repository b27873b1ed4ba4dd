// ==================================================================
// kvp_upsum.sv    Up-projection column sums and block scaling
// ==================================================================

module kvp_upsum
  import kvp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Request scales, read with the first latent word
  input  logic                                  scale_valid,
  input  logic [1:0]                            issue_slot,
  input  logic [1:0][SHIFT_W-1:0]               read_scale,

  // Product stage
  input  logic [1:0]                            product_slot,
  input  logic                                  product_block,

  // Column sum stage
  input  logic                                  sum_valid,
  input  logic                                  sum_up,
  input  logic [1:0]                            sum_slot,
  input  logic                                  sum_first,
  input  logic                                  sum_last,
  input  logic [PSUM_TAG_W-1:0]                 sum_tag,
  input  logic [TILE_COLUMNS-1:0][COLSUM_W-1:0] column_sum,

  // Partial sums
  output logic                                  psum_valid,
  output logic [PSUM_TAG_W-1:0]                 psum_tag,
  output logic [TILE_COLUMNS*PSUM_W-1:0]        psum_data
);

  logic [SHIFT_W-1:0]                                     request_scale [2*MAX_SHARED];
  logic [TILE_COLUMNS-1:0][PSUM_W-1:0]                    partial [MAX_SHARED];
  logic [TILE_COLUMNS-1:0][PSUM_W-1:0]                    slot_partial;
  logic [TILE_COLUMNS-1:0][PSUM_W-1:0]                    total;
  logic [SHIFT_W-1:0]                                     shift;
  logic                                                   accumulate;
  logic                                                   emit;

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      request_scale[{issue_slot, 1'b0}] <= read_scale[0];
      request_scale[{issue_slot, 1'b1}] <= read_scale[1];
    end
  end

  // The block scale is picked a stage early to keep the shift and the
  // 42-bit add alone in the accumulation stage.
  always_ff @(posedge clk) begin
    shift <= request_scale[{product_slot, product_block}];
  end

  // ------------------------------------------------------------------
  // Scaled accumulation over the eight row groups
  // ------------------------------------------------------------------

  assign slot_partial = partial[sum_slot];
  assign accumulate   = sum_valid & sum_up & ~sum_last;
  assign emit         = sum_valid & sum_up & sum_last;

  always_comb begin
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      logic [PSUM_W-1:0] scaled;
      scaled = PSUM_W'(signed'(column_sum[column])) << shift;
      if (sum_first) begin
        total[column] = scaled;
      end else begin
        total[column] = slot_partial[column] + scaled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      partial[sum_slot] <= total;
    end
  end

  // ------------------------------------------------------------------
  // Partial sum output
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_tag   <= '0;
    end else begin
      psum_valid <= emit;
      if (emit) begin
        psum_tag <= sum_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      psum_data <= total;
    end
  end

endmodule
