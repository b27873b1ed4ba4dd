// ==================================================================
// kvp_quant_max.sv    Block maximum and MXINT8 scale selection
// ==================================================================

module kvp_quant_max
  import kvp_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,

  // Column sum stage
  input  logic                                              sum_valid,
  input  logic                                              sum_up,
  input  logic                                              sum_last,
  input  logic [1:0]                                        sum_slot,
  input  logic [DOWN_COL_W-1:0]                             sum_column,

  // Final sums as written
  input  logic [TILE_COLUMNS-1:0][ACC_W-1:0]                write_sums,

  // Scales, indexed by {token, local block}
  output logic [2*GROUP_TOKENS-1:0][SHIFT_W-1:0]            scale
);

  // The scale depends only on the bit length of the block maximum, which
  // equals the bit length of the OR of all magnitudes, so an OR replaces
  // the comparators.
  function automatic logic [SHIFT_W-1:0] scale_of(input logic [MAGNITUDE_W-1:0] bits);
    logic [SHIFT_W-1:0] length;
    length = '0;
    for (int position = 0; position < MAGNITUDE_W; position++) begin
      if (bits[position]) begin
        length = SHIFT_W'(position + 1);
      end
    end
    if (length > SHIFT_W'(7)) begin
      return length - SHIFT_W'(7);
    end
    return '0;
  endfunction

  // ------------------------------------------------------------------
  // Watch the last row group's writes
  // ------------------------------------------------------------------

  logic                           watch_valid;
  logic [1:0]                     watch_token;
  logic                           watch_block;
  logic                           watch_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_valid <= 1'b0;
    end else begin
      watch_valid <= sum_valid & ~sum_up & sum_last;
    end
  end

  always_ff @(posedge clk) begin
    watch_token <= sum_slot;
    watch_block <= sum_column[DOWN_COL_W-1];
    watch_first <= sum_column[DOWN_COL_W-2:0] == '0;
  end

  // ------------------------------------------------------------------
  // Magnitudes
  // ------------------------------------------------------------------

  logic [MAGNITUDE_W-1:0]         merged;
  logic                           merge_valid;
  logic [1:0]                     merge_token;
  logic                           merge_block;
  logic                           merge_first;
  logic [MAGNITUDE_W-1:0]         merge_bits;

  always_comb begin
    merged = '0;
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      logic [ACC_W-1:0] sum;
      logic [ACC_W-1:0] magnitude;
      sum = write_sums[column];
      if (sum[ACC_W-1]) begin
        magnitude = -sum;
      end else begin
        magnitude = sum;
      end
      merged = merged | magnitude[MAGNITUDE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= watch_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_token <= watch_token;
    merge_block <= watch_block;
    merge_first <= watch_first;
    merge_bits  <= merged;
  end

  // ------------------------------------------------------------------
  // Block maxima and scales
  // ------------------------------------------------------------------

  logic [MAGNITUDE_W-1:0]   seen [2*GROUP_TOKENS];
  logic [MAGNITUDE_W-1:0]   block_bits;

  assign block_bits = merge_first ? merge_bits : seen[{merge_token, merge_block}] | merge_bits;

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      seen[{merge_token, merge_block}]  <= block_bits;
      scale[{merge_token, merge_block}] <= scale_of(block_bits);
    end
  end

endmodule
