// ==================================================================
// kvp_quant_round.sv    MXINT8 element rounding and clamping
// ==================================================================

module kvp_quant_round
  import kvp_pkg::*;
(
  input  logic                                      clk,

  // Magnitudes and their block scale
  input  logic                                      in_valid,
  input  logic [TILE_COLUMNS-1:0][MAGNITUDE_W-1:0]  in_magnitude,
  input  logic [TILE_COLUMNS-1:0]                   in_negative,
  input  logic [SHIFT_W-1:0]                        in_shift,

  // INT8 elements
  output logic [TILE_COLUMNS-1:0][7:0]              out_value
);

  logic [TILE_COLUMNS-1:0][MAGNITUDE_W-1:0]   magnitude;
  logic [TILE_COLUMNS-1:0]                    negative;
  logic [SHIFT_W-1:0]                         shift;
  logic [TILE_COLUMNS-1:0][7:0]               value;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      magnitude <= in_magnitude;
      negative  <= in_negative;
      shift     <= in_shift;
    end
  end

  // ------------------------------------------------------------------
  // Round half away from zero
  // ------------------------------------------------------------------

  // The scale keeps every magnitude below 2^(shift+7), so the kept bits
  // fit seven bits and only a round-up to 128 needs the clamp.
  always_comb begin
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      logic [MAGNITUDE_W:0] aligned;
      logic [7:0]           rounded;
      logic [7:0]           level;
      aligned = {magnitude[column], 1'b0} >> shift;
      rounded = {1'b0, aligned[7:1]} + 8'(aligned[0]);
      if (rounded[7]) begin
        level = 8'd127;
      end else begin
        level = rounded;
      end
      if (negative[column]) begin
        value[column] = -level;
      end else begin
        value[column] = level;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_value <= value;
  end

endmodule
