// ==================================================================
// kvp_reduce.sv    Partial-sum reduction and binary32 results
// ==================================================================

module kvp_reduce
  import kvp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Slice partial sums, element i of slice k at bits (4k+i)*PSUM_W
  input  logic                                psum_valid,
  input  logic [PSUM_TAG_W-1:0]               psum_tag,
  input  logic [SLICES*TILE_COLUMNS*PSUM_W-1:0] psum_data,

  // Result port
  output logic [TILE_COLUMNS*32-1:0]          res_data,
  output logic                                res_last,
  output logic                                res_valid,
  input  logic                                res_ready,

  // Credit return to the scheduler
  output logic                                beat_pop
);

  localparam int ELEMS      = TILE_COLUMNS;
  localparam int HALF       = SLICES / 2;
  localparam int BEAT_W     = ELEMS * 32 + 1;
  localparam int FIFO_DEPTH = RES_FIFO_BEATS - 1;

  // Exponent of a magnitude whose top set bit is bit REDUCED_W-1
  localparam logic [7:0]  EXP_TOP   = 8'(127 + REDUCED_W - 1);
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Bit REDUCED_W-1 of the normalized magnitude is the hidden bit, the 23
  // below it the fraction, then the guard bit and the sticky bits.
  localparam int GUARD = REDUCED_W - 25;

  // The total and its negation are added in two parts across stages 2
  // and 3.
  localparam int LOW_W  = 22;
  localparam int HIGH_W = REDUCED_W - LOW_W;

  logic                                     valid_1;
  logic                                     valid_2;
  logic                                     valid_3;
  logic                                     valid_4;
  logic [PSUM_TAG_W-1:0]                    tag_1;
  logic [PSUM_TAG_W-1:0]                    tag_2;
  logic [PSUM_TAG_W-1:0]                    tag_3;
  logic [PSUM_TAG_W-1:0]                    tag_4;
  logic [BEAT_W-1:0]                        converted;

  // Full adders over whole words, two's complement modulo 2^REDUCED_W,
  // which holds every total exactly.
  function automatic logic [1:0][REDUCED_W-1:0] compress(input logic [REDUCED_W-1:0] first,
                                                         input logic [REDUCED_W-1:0] second,
                                                         input logic [REDUCED_W-1:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // ------------------------------------------------------------------
  // Valid and tag pipeline
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= psum_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= psum_tag;
    tag_2 <= tag_1;
    tag_3 <= tag_2;
    tag_4 <= tag_3;
  end

  assign converted[BEAT_W-1] = tag_4[PSUM_TAG_LAST];

  // ------------------------------------------------------------------
  // Element datapath
  // ------------------------------------------------------------------

  for (genvar elem = 0; elem < ELEMS; elem++) begin : g_elem

    logic [SLICES-1:0][REDUCED_W-1:0]   operand;
    logic [1:0][1:0][REDUCED_W-1:0]     half_1;
    logic [1:0][REDUCED_W-1:0]          first_row;
    logic [1:0][REDUCED_W-1:0]          total_row;
    logic [1:0][REDUCED_W-1:0]          negated_row;
    logic [LOW_W:0]                     total_low;
    logic [LOW_W:0]                     negated_low;
    logic [LOW_W:0]                     total_low_2;
    logic [LOW_W:0]                     negated_low_2;
    logic [1:0][HIGH_W-1:0]             total_high_2;
    logic [1:0][HIGH_W-1:0]             negated_high_2;
    logic [HIGH_W-1:0]                  total_high;
    logic [HIGH_W-1:0]                  negated_high;
    logic                               sign_3;
    logic [REDUCED_W-1:0]               magnitude_3;
    logic [127:1]                       nonzero;
    logic [127:1][5:0]                  zeros;
    logic [5:0]                         shift;
    logic [6:0][REDUCED_W-1:0]          shifted;
    logic                               sign_4;
    logic                               zero_4;
    logic [7:0]                         exponent_4;
    logic [REDUCED_W-1:0]               normal_4;
    logic [22:0]                        fraction;
    logic                               round_up;
    logic [22:0]                        rounded;
    logic [7:0]                         exponent;
    logic [31:0]                        word;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic signed [PSUM_W-1:0] partial;

      assign partial        = psum_data[(slice*ELEMS+elem)*PSUM_W +: PSUM_W];
      assign operand[slice] = REDUCED_W'(partial);
    end

    // Stage 1: four slices to a carry-save pair, per half (half 0 holds
    // slices 0, 1, 4 and 5, half 1 the others)
    for (genvar side = 0; side < 2; side++) begin : g_half
      logic [1:0][REDUCED_W-1:0] row_a;
      logic [1:0][REDUCED_W-1:0] row_b;

      assign row_a = compress(operand[2*side], operand[2*side+1], operand[2*side+HALF]);
      assign row_b = compress(row_a[0], row_a[1], operand[2*side+1+HALF]);

      always_ff @(posedge clk) begin
        half_1[side] <= row_b;
      end
    end

    // Stage 2: both halves to one carry-save pair, its negation and the
    // low part of both sums. The negation is formed beside the total, not
    // after it, because the sign is known only at the end of the carry
    // chain: -(s+c) = ~s + ~c + 2.
    assign first_row   = compress(half_1[0][0], half_1[0][1], half_1[1][0]);
    assign total_row   = compress(first_row[0], first_row[1], half_1[1][1]);
    assign negated_row = compress(~total_row[0], ~total_row[1], REDUCED_W'(2));
    assign total_low   = (LOW_W+1)'(total_row[0][LOW_W-1:0]) + (LOW_W+1)'(total_row[1][LOW_W-1:0]);
    assign negated_low = (LOW_W+1)'(negated_row[0][LOW_W-1:0]) + (LOW_W+1)'(negated_row[1][LOW_W-1:0]);

    always_ff @(posedge clk) begin
      total_low_2       <= total_low;
      negated_low_2     <= negated_low;
      total_high_2[0]   <= total_row[0][REDUCED_W-1:LOW_W];
      total_high_2[1]   <= total_row[1][REDUCED_W-1:LOW_W];
      negated_high_2[0] <= negated_row[0][REDUCED_W-1:LOW_W];
      negated_high_2[1] <= negated_row[1][REDUCED_W-1:LOW_W];
    end

    // Stage 3: high part of both sums, sign and magnitude
    assign total_high   = total_high_2[0] + total_high_2[1] + HIGH_W'(total_low_2[LOW_W]);
    assign negated_high = negated_high_2[0] + negated_high_2[1] + HIGH_W'(negated_low_2[LOW_W]);

    always_ff @(posedge clk) begin
      sign_3 <= total_high[HIGH_W-1];
      if (total_high[HIGH_W-1]) begin
        magnitude_3 <= {negated_high, negated_low_2[LOW_W-1:0]};
      end else begin
        magnitude_3 <= {total_high, total_low_2[LOW_W-1:0]};
      end
    end

    // Stage 4: leading zeros, by a tree over the magnitude padded to 64
    // bits. Node n has children 2n and 2n+1, and leaves 64 to 127 hold the
    // bits from the most significant down. The shifter takes the count
    // from its top bit down, the order in which the tree settles.
    for (genvar leaf = 0; leaf < 64; leaf++) begin : g_leaf
      if (leaf < REDUCED_W) begin : g_bit
        assign nonzero[64+leaf] = magnitude_3[REDUCED_W-1-leaf];
      end else begin : g_pad
        assign nonzero[64+leaf] = 1'b0;
      end
      assign zeros[64+leaf] = '0;
    end

    for (genvar depth = 0; depth < 6; depth++) begin : g_depth
      for (genvar group = 0; group < (1 << depth); group++) begin : g_group
        localparam int NODE = (1 << depth) + group;
        assign nonzero[NODE] = nonzero[2*NODE] | nonzero[2*NODE+1];
        assign zeros[NODE]   = nonzero[2*NODE] ? zeros[2*NODE] : zeros[2*NODE+1] | 6'(32 >> depth);
      end
    end

    assign shift      = zeros[1];
    assign shifted[6] = magnitude_3;

    for (genvar step = 0; step < 6; step++) begin : g_shift
      assign shifted[step] = shift[step] ? shifted[step+1] << (1 << step) : shifted[step+1];
    end

    always_ff @(posedge clk) begin
      sign_4     <= sign_3;
      zero_4     <= ~nonzero[1];
      exponent_4 <= EXP_TOP - 8'(shift);
      normal_4   <= shifted[0];
    end

    // Stage 5: round to nearest even and pack. A fraction of all ones that
    // rounds up wraps to zero and carries into the exponent.
    assign fraction = normal_4[REDUCED_W-2 -: 23];
    assign round_up = normal_4[GUARD] & ((|normal_4[GUARD-1:0]) | normal_4[GUARD+1]);
    assign rounded  = round_up ? fraction + 23'd1 : fraction;
    assign exponent = round_up & (&fraction) ? exponent_4 + 8'd1 : exponent_4;

    always_comb begin
      if (tag_4[PSUM_TAG_NAN]) begin
        word = QUIET_NAN;
      end else if (zero_4) begin
        word = '0;
      end else begin
        word = {sign_4, exponent, rounded};
      end
    end

    assign converted[elem*32 +: 32] = word;

  end

  // ------------------------------------------------------------------
  // Result FIFO and output register
  // ------------------------------------------------------------------

  // Every converted beat enters entry 0 and pushes the held beats up by
  // one, so the converter drives a single entry. The oldest beat is the
  // highest one held. The output register takes a beat straight from the
  // converter when the FIFO is empty. The scheduler's credits bound the
  // beats held here to RES_FIFO_BEATS, output register included, so the
  // FIFO never overflows.
  logic [FIFO_DEPTH-1:0]              held;
  logic [FIFO_DEPTH-1:0]              held_above;
  logic [FIFO_DEPTH-1:0]              held_below;
  logic [FIFO_DEPTH-1:0]              oldest;
  logic [FIFO_DEPTH-1:0][BEAT_W-1:0]  stored;
  logic [FIFO_DEPTH-1:0][BEAT_W-1:0]  selected;
  logic                               fifo_empty;
  logic                               res_load;
  logic                               pop;
  logic [BEAT_W-1:0]                  head;
  logic [BEAT_W-1:0]                  next_beat;

  assign held_above = {1'b0, held[FIFO_DEPTH-1:1]};
  assign held_below = {held[FIFO_DEPTH-2:0], 1'b1};
  assign oldest     = held & ~held_above;

  // Each entry has its own clock gate, so it needs no load multiplexer.
  // An entry is clocked only when the one below it holds a beat.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    kvp_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_4 & held_below[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (entry == 0) begin : g_first
      always_ff @(posedge entry_clk) begin
        stored[entry] <= converted;
      end
    end else begin : g_next
      always_ff @(posedge entry_clk) begin
        stored[entry] <= stored[entry-1];
      end
    end

    assign selected[entry] = stored[entry] & {BEAT_W{oldest[entry]}};
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      head = head | selected[entry];
    end
  end

  assign fifo_empty = ~held[0];
  assign res_load   = ~res_valid | res_ready;
  assign pop        = res_load & (~fifo_empty | valid_4);
  assign next_beat  = fifo_empty ? converted : head;

  // Occupancy, a thermometer code from entry 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (valid_4 & ~pop) begin
      held <= held_below;
    end else if (pop & ~valid_4) begin
      held <= held_above;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      beat_pop  <= 1'b0;
    end else begin
      if (res_load) begin
        res_valid <= ~fifo_empty | valid_4;
        res_last  <= next_beat[BEAT_W-1];
      end
      beat_pop <= res_valid & res_ready;
    end
  end

  // The data register takes res_ready through its clock gate alone, to
  // keep the input off a 128-way load multiplexer.
  logic result_clk;

  kvp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (res_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= next_beat[BEAT_W-2:0];
  end

endmodule
