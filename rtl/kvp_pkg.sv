// ==================================================================
// kvp_pkg.sv    Projector widths, encodings and sizes
// ==================================================================

package kvp_pkg;

  // Sizing
  localparam int TILE_COLUMNS      = 4;
  localparam int TILE_ROWS         = 8;
  localparam int SLICES            = 8;
  localparam int SLICE_COLUMNS     = 64;
  localparam int HIDDEN            = 4096;
  localparam int LATENT            = 512;
  localparam int HEAD_WIDTH        = 128;
  localparam int GROUP_TOKENS      = 4;

  // Down-projection schedule
  localparam int DOWN_ROW_GROUPS   = HIDDEN / TILE_ROWS;              // 512
  localparam int DOWN_COL_GROUPS   = SLICE_COLUMNS / TILE_COLUMNS;    // 16
  localparam int DOWN_BLOCK_WORDS  = DOWN_ROW_GROUPS * DOWN_COL_GROUPS * TILE_COLUMNS;        // 32768
  localparam int ACT_GROUP_BEATS   = DOWN_ROW_GROUPS * GROUP_TOKENS;  // 2048

  // Up-projection schedule
  localparam int UP_ROW_GROUPS     = SLICE_COLUMNS / TILE_ROWS;       // 8
  localparam int UP_COL_GROUPS     = HEAD_WIDTH / TILE_COLUMNS;       // 32
  localparam int UP_BLOCK_WORDS    = UP_ROW_GROUPS * UP_COL_GROUPS * TILE_COLUMNS;  // 1024
  localparam int MAX_SHARED        = 4;

  // Weight buffer
  localparam int WBUF_HALF_WORDS   = 256;
  localparam int WBUF_ADDR_W       = 9;

  // Tokens, pages and heads
  localparam int LPAGE_W           = 6;
  localparam int LPAGES            = 1 << LPAGE_W;
  localparam int PPAGE_W           = 3;
  localparam int PAGE_TOKENS       = 16;
  localparam int SLOT_W            = 4;
  localparam int LTOKEN_W          = LPAGE_W + SLOT_W;                // 10
  localparam int PTOKEN_W          = PPAGE_W + SLOT_W;                // 7
  localparam int HEAD_W            = 6;

  // Numeric widths
  localparam int ACC_W             = 32;
  localparam int SCALE_W           = 8;
  localparam int PSUM_W            = 42;
  localparam int REDUCED_W         = 45;

  // Weight stream TUSER
  localparam int WT_USER_W         = 16;
  localparam int WT_USER_START     = 0;
  localparam int WT_USER_RESTART   = 1;
  localparam int WT_USER_KIND      = 2;
  localparam int WT_USER_COUNT_LSB = 3;
  localparam int WT_USER_HEAD_LSB  = 5;

  localparam logic KIND_DOWN       = 1'b0;
  localparam logic KIND_UP         = 1'b1;

  // Scan
  localparam int SCAN_CHAINS       = 4;
  localparam int SLICE_SCAN_CHAINS = 2;

  // Status bits
  localparam int STS_HEAD_MISMATCH = 0;
  localparam int STS_REQ_UNMAPPED  = 1;
  localparam int STS_DRAIN_UNMAPPED = 2;
  localparam int STS_WT_FRAMING    = 3;
  localparam int STS_ACT_FRAMING   = 4;
  localparam int STS_BITS          = 5;

  // Top periphery
  localparam int WT_DIST_STAGES    = 2;
  localparam int ACT_BCAST_STAGES  = 2;
  localparam int RES_FIFO_BEATS    = 16;
  localparam int PSUM_TAG_W        = 2;
  localparam int PSUM_TAG_LAST     = 0;
  localparam int PSUM_TAG_NAN      = 1;

  // Slice operands, control word {bank, token}
  localparam int OPD_CTL_W         = 3;

  // Slice command interface
  localparam int CMD_STAGES        = 0;
  localparam int ACC_SLOT_W        = 6;
  localparam int LATENT_ADDR_W     = 8;
  localparam int UP_ROW_W          = 3;
  localparam int DOWN_COL_W        = 4;
  localparam int SET_W             = 13;

  // Slice datapath widths
  localparam int COLSUM_W          = 19;
  localparam int MAGNITUDE_W       = 27;
  localparam int SHIFT_W           = 5;

endpackage
