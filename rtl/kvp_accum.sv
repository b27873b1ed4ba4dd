// ==================================================================
// kvp_accum.sv    Accumulator banks and read-modify-write adders
// ==================================================================

module kvp_accum
  import kvp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Read port
  input  logic                                  acc_ren,
  input  logic [ACC_SLOT_W-1:0]                 acc_raddr,
  output logic [TILE_COLUMNS-1:0][ACC_W-1:0]    read_sums,

  // Column sum stage
  input  logic                                  sum_valid,
  input  logic                                  sum_up,
  input  logic [1:0]                            sum_slot,
  input  logic                                  sum_first,
  input  logic [DOWN_COL_W-1:0]                 sum_column,
  input  logic [TILE_COLUMNS-1:0][COLSUM_W-1:0] column_sum,

  // Sums as written
  output logic [TILE_COLUMNS-1:0][ACC_W-1:0]    write_sums
);

  logic                                 write_enable;
  logic [ACC_SLOT_W-1:0]                write_slot;
  logic [TILE_COLUMNS-1:0][ACC_W-1:0]   next_sums;

  // ------------------------------------------------------------------
  // Read-modify-write
  // ------------------------------------------------------------------

  // The first row group of a group writes its sums without reading, so
  // the banks need no clearing between groups.
  always_comb begin
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      if (sum_first) begin
        next_sums[column] = ACC_W'(signed'(column_sum[column]));
      end else begin
        next_sums[column] = read_sums[column] + ACC_W'(signed'(column_sum[column]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= sum_valid & ~sum_up;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= {sum_column, sum_slot};
    write_sums <= next_sums;
  end

  // ------------------------------------------------------------------
  // Banks, columns 0 and 1 in bank 0
  // ------------------------------------------------------------------

  kvp_rf_64x64 u_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (acc_ren),
    .raddr   (acc_raddr),
    .rdata   (read_sums[1:0]),
    .wen     (write_enable),
    .waddr   (write_slot),
    .wdata   (write_sums[1:0])
  );

  kvp_rf_64x64 u_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (acc_ren),
    .raddr   (acc_raddr),
    .rdata   (read_sums[3:2]),
    .wen     (write_enable),
    .waddr   (write_slot),
    .wdata   (write_sums[3:2])
  );

endmodule
