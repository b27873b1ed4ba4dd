// ==================================================================
// kvp_quant_round_flip.sv    ECO cone: value bits flipped at an even tie
// ==================================================================

// A tie above an even level has its round bit set, no sticky bit and an
// even kept level. A positive value then drops from kept + 1 to kept. A
// negative one is -(kept + 1), the complement of kept, and rises to
// -kept: its bits flip up to the lowest set bit of kept. The base's value
// passes through one exclusive-or.
module kvp_quant_round_flip
  import kvp_pkg::*;
(
  input  logic [TILE_COLUMNS-1:0]                   no_sticky,
  input  logic [TILE_COLUMNS-1:0]                   round,
  input  logic [TILE_COLUMNS-1:0][6:0]              kept,
  input  logic [TILE_COLUMNS-1:0]                   negative,
  input  logic [TILE_COLUMNS-1:0][7:0]              base_value,
  output logic [TILE_COLUMNS-1:0][7:0]              value
);

  always_comb begin
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      logic       even_tie;
      logic [7:0] flip;
      even_tie = round[column] & ~kept[column][0] & no_sticky[column];
      flip[0]  = even_tie;
      for (int bit_index = 1; bit_index < 8; bit_index++) begin
        flip[bit_index] = even_tie & negative[column] & ~|(kept[column] & 7'((1 << bit_index) - 2));
      end
      value[column] = base_value[column] ^ flip;
    end
  end

endmodule
