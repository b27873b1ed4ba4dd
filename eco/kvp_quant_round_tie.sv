// ==================================================================
// kvp_quant_round_tie.sv    ECO cone on the routed base's rounding
// ==================================================================

// The ECO stage synthesizes this cone alone and splices it in front of
// the out_value registers of the routed base. Both revisions round up
// every magnitude that lies above a tie, and the base also rounds up
// every tie. Only a tie above an even level differs: there the ECO's
// level is the kept level itself. The base's aligned bits (round bit and
// kept level), found in its layout in the polarity found there, give
// that value, and the base's own value passes through one multiplexer.
// Only the sticky bit is new logic.
module kvp_quant_round_tie
  import kvp_pkg::*;
#(
  parameter logic [TILE_COLUMNS-1:0]      ROUND_INVERTED = '0,
  parameter logic [TILE_COLUMNS*7-1:0]    KEPT_INVERTED  = '0
)(
  // Register outputs of the base (QN)
  input  logic [TILE_COLUMNS-1:0][MAGNITUDE_W-1:0]  magnitude_n,
  input  logic [TILE_COLUMNS-1:0]                   negative_n,
  input  logic [SHIFT_W-1:0]                        shift_n,

  // Nets of the base's rounding
  input  logic [TILE_COLUMNS-1:0]                   round_bit,
  input  logic [TILE_COLUMNS-1:0][6:0]              kept_bits,
  input  logic [TILE_COLUMNS-1:0][7:0]              base_value,

  // Next out_value of the ECO revision
  output logic [TILE_COLUMNS-1:0][7:0]              value
);

  logic [SHIFT_W-1:0]     shift;
  logic [MAGNITUDE_W-1:0] below;

  // Bits below the round bit, by shift. Written out as a table, since
  // Yosys maps the comparisons through adders.
  assign shift = ~shift_n;
  always_comb begin
    case (shift)
      5'd0 :   below = 27'h0000000;
      5'd1 :   below = 27'h0000000;
      5'd2 :   below = 27'h0000001;
      5'd3 :   below = 27'h0000003;
      5'd4 :   below = 27'h0000007;
      5'd5 :   below = 27'h000000f;
      5'd6 :   below = 27'h000001f;
      5'd7 :   below = 27'h000003f;
      5'd8 :   below = 27'h000007f;
      5'd9 :   below = 27'h00000ff;
      5'd10:   below = 27'h00001ff;
      5'd11:   below = 27'h00003ff;
      5'd12:   below = 27'h00007ff;
      5'd13:   below = 27'h0000fff;
      5'd14:   below = 27'h0001fff;
      5'd15:   below = 27'h0003fff;
      5'd16:   below = 27'h0007fff;
      5'd17:   below = 27'h000ffff;
      5'd18:   below = 27'h001ffff;
      5'd19:   below = 27'h003ffff;
      5'd20:   below = 27'h007ffff;
      5'd21:   below = 27'h00fffff;
      5'd22:   below = 27'h01fffff;
      5'd23:   below = 27'h03fffff;
      5'd24:   below = 27'h07fffff;
      5'd25:   below = 27'h0ffffff;
      5'd26:   below = 27'h1ffffff;
      5'd27:   below = 27'h3ffffff;
      5'd28:   below = 27'h7ffffff;
      5'd29:   below = 27'h7ffffff;
      5'd30:   below = 27'h7ffffff;
      5'd31:   below = 27'h7ffffff;
    endcase
  end

  // Correction at an even tie, in a stage of its own: the aligned bits
  // arrive late, and mapped together with the sticky tree they would sit
  // deep in that tree's logic.
  logic [TILE_COLUMNS-1:0]      no_sticky;
  logic [TILE_COLUMNS-1:0]      round;
  logic [TILE_COLUMNS-1:0][6:0] kept;
  logic [TILE_COLUMNS-1:0]      negative;

  always_comb begin
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      no_sticky[column] = ~|(~magnitude_n[column] & below);
      round[column]     = round_bit[column] ^ ROUND_INVERTED[column];
      kept[column]      = kept_bits[column] ^ KEPT_INVERTED[7 * column +: 7];
      negative[column]  = ~negative_n[column];
    end
  end

  kvp_quant_round_flip u_flip (
    .no_sticky  (no_sticky),
    .round      (round),
    .kept       (kept),
    .negative   (negative),
    .base_value (base_value),
    .value      (value)
  );

endmodule
