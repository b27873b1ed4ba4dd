// ==================================================================
// kvp_tile.sv    Weight-stationary 8 x 4 INT8 multiplier tile
// ==================================================================

module kvp_tile
  import kvp_pkg::*;
(
  input  logic                                  clk,

  // Activation operands
  input  logic                                  opd_valid,
  input  logic [OPD_CTL_W-1:0]                  opd_ctl,
  input  logic [63:0]                           opd_data,

  // Shadow weight loads
  input  logic                                  load_valid,
  input  logic [1:0]                            load_column,
  input  logic [63:0]                           load_word,

  // Issue
  input  logic                                  issue_valid,
  input  logic                                  issue_up,
  input  logic [1:0]                            issue_slot,
  input  logic [UP_ROW_W-1:0]                   issue_row,
  input  logic [63:0]                           latent_operand,

  // Column sums
  output logic [TILE_COLUMNS-1:0][COLSUM_W-1:0] column_sum
);

  localparam int PRODUCT_W = 16;

  logic [63:0]                            operand_buffer [2*GROUP_TOKENS];
  logic [TILE_COLUMNS-1:0][63:0]          shadow;
  logic [TILE_COLUMNS-1:0][63:0]          weights;
  logic [63:0]                            operand;
  logic [PRODUCT_W-1:0]                   product [TILE_ROWS][TILE_COLUMNS];
  logic [PRODUCT_W-1:0]                   next_product [TILE_ROWS][TILE_COLUMNS];
  logic [TILE_COLUMNS-1:0][COLSUM_W-1:0]  column_total;

  // ------------------------------------------------------------------
  // Operand double buffer, indexed by row group parity and token
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (opd_valid) begin
      operand_buffer[opd_ctl] <= opd_data;
    end
  end

  // ------------------------------------------------------------------
  // Shadow and active weights
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (load_valid) begin
      shadow[load_column] <= load_word;
    end
  end

  // Slot 0 of a set swaps the shadow in, while the next set's first word
  // may land in the shadow on the same edge.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      if (issue_slot == 2'd0) begin
        weights <= shadow;
      end
      if (issue_up) begin
        operand <= latent_operand;
      end else begin
        operand <= operand_buffer[{issue_row[0], issue_slot}];
      end
    end
  end

  // ------------------------------------------------------------------
  // Products
  // ------------------------------------------------------------------

  always_comb begin
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      logic [63:0] column_weights;
      column_weights = weights[column];
      for (int row = 0; row < TILE_ROWS; row++) begin
        next_product[row][column] = PRODUCT_W'(signed'(operand[8*row +: 8])) * PRODUCT_W'(signed'(column_weights[8*row +: 8]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        product[row][column] <= next_product[row][column];
      end
    end
  end

  // ------------------------------------------------------------------
  // Column sums
  // ------------------------------------------------------------------

  always_comb begin
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      column_total[column] = '0;
      for (int row = 0; row < TILE_ROWS; row++) begin
        column_total[column] = column_total[column] + COLSUM_W'(signed'(product[row][column]));
      end
    end
  end

  always_ff @(posedge clk) begin
    column_sum <= column_total;
  end

endmodule
