// ==================================================================
// kvp_latent.sv    Latent and scale banks, drain packing, reads
// ==================================================================

module kvp_latent
  import kvp_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,

  // Bank controls
  input  logic [1:0]                                    latent_ce,
  input  logic                                          latent_we,
  input  logic [LATENT_ADDR_W-1:0]                      latent_addr,
  input  logic                                          scale_ce,

  // Drain read stage
  input  logic                                          drain_valid,
  input  logic [ACC_SLOT_W-1:0]                         drain_slot,
  input  logic [TILE_COLUMNS-1:0][ACC_W-1:0]            read_sums,
  input  logic [2*GROUP_TOKENS-1:0][SHIFT_W-1:0]        scale,

  // Rounding
  output logic                                          round_valid,
  output logic [TILE_COLUMNS-1:0][MAGNITUDE_W-1:0]      round_magnitude,
  output logic [TILE_COLUMNS-1:0]                       round_negative,
  output logic [SHIFT_W-1:0]                            round_shift,
  input  logic [TILE_COLUMNS-1:0][7:0]                  rounded,

  // Packing stage
  input  logic                                          pack_valid,
  input  logic [ACC_SLOT_W-1:0]                         pack_slot,

  // Up-projection reads
  input  logic [UP_ROW_W-1:0]                           issue_row,
  output logic [63:0]                                   latent_operand,
  output logic [1:0][SHIFT_W-1:0]                       read_scale
);

  localparam int PIECE_W = TILE_COLUMNS * 8;
  localparam int PIECES  = 128 / PIECE_W;

  // ------------------------------------------------------------------
  // Drain, sign and magnitude of the final sums
  // ------------------------------------------------------------------

  assign round_valid = drain_valid;
  assign round_shift = scale[{drain_slot[1:0], drain_slot[ACC_SLOT_W-1]}];

  always_comb begin
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      logic [ACC_W-1:0] sum;
      logic [ACC_W-1:0] magnitude;
      sum = read_sums[column];
      if (sum[ACC_W-1]) begin
        magnitude = -sum;
      end else begin
        magnitude = sum;
      end
      round_negative[column]  = sum[ACC_W-1];
      round_magnitude[column] = magnitude[MAGNITUDE_W-1:0];
    end
  end

  // ------------------------------------------------------------------
  // Drain, packing into bank words
  // ------------------------------------------------------------------

  // A bank word holds 16 latents of one token, four column groups. The
  // drain visits them four slots apart, so each token keeps its first
  // three pieces until the fourth arrives with the write command.
  logic [1:0]                                       pack_token;
  logic [1:0]                                       pack_position;
  logic [PIECE_W-1:0]                               pieces [GROUP_TOKENS][PIECES-1];
  logic [127:0]                                     write_word;
  logic [1:0][SHIFT_W-1:0]                          write_scale;

  assign pack_token    = pack_slot[1:0];
  assign pack_position = pack_slot[3:2];

  always_ff @(posedge clk) begin
    if (pack_valid) begin
      if (pack_position == 2'd3) begin
        write_word  <= {rounded, pieces[pack_token][2], pieces[pack_token][1], pieces[pack_token][0]};
        write_scale <= {scale[{pack_token, 1'b1}], scale[{pack_token, 1'b0}]};
      end else begin
        pieces[pack_token][pack_position] <= rounded;
      end
    end
  end

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  logic [1:0][127:0]  bank_data;
  logic [63:0]        scale_data;

  kvp_sram_256x128 u_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (latent_ce[0]),
    .we      (latent_we),
    .addr    (latent_addr),
    .wdata   (write_word),
    .rdata   (bank_data[0])
  );

  kvp_sram_256x128 u_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (latent_ce[1]),
    .we      (latent_we),
    .addr    (latent_addr),
    .wdata   (write_word),
    .rdata   (bank_data[1])
  );

  // Scale word: byte 0 holds the block 0 scale, byte 1 the block 1 scale
  kvp_sram_128x64 u_scale (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (scale_ce),
    .we      (latent_we),
    .addr    (latent_addr[LATENT_ADDR_W-1:1]),
    .wdata   (64'({SCALE_W'(write_scale[1]), SCALE_W'(write_scale[0])})),
    .rdata   (scale_data)
  );

  // ------------------------------------------------------------------
  // Up-projection reads
  // ------------------------------------------------------------------

  logic [127:0] read_word;

  assign read_word      = issue_row[2] ? bank_data[1] : bank_data[0];
  assign latent_operand = read_word[64*issue_row[0] +: 64];
  assign read_scale     = {scale_data[SCALE_W +: SHIFT_W], scale_data[0 +: SHIFT_W]};

endmodule
