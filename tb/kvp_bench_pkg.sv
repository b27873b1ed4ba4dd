// ==================================================================
// kvp_bench_pkg.sv    Testbench reference model and stimulus data
// ==================================================================

package kvp_bench_pkg;

  // ----------------------------------------------------------------
  // Sizes and encodings
  // ----------------------------------------------------------------

  localparam int HIDDEN          = 4096;
  localparam int LATENT          = 512;
  localparam int HEAD_WIDTH      = 128;
  localparam int SLICES          = 8;
  localparam int GROUP_TOKENS    = 4;
  localparam int SCALE_BLOCKS    = LATENT / 32;
  localparam int PAGES           = 64;
  localparam int PAGE_TOKENS     = 16;
  localparam int PHYSICAL_TOKENS = 128;

  localparam int DOWN_BEATS      = 32768;
  localparam int UP_BEATS        = 1024;
  localparam int ACT_BEATS       = 2048;
  localparam int COLUMN_GROUPS   = HEAD_WIDTH / 4;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] ID_VALUE  = 32'h4B56_5001;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_PAGE_MAP = 12'h100;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int STATUS_HEAD_MISMATCH  = 0;
  localparam int STATUS_REQ_UNMAPPED   = 1;
  localparam int STATUS_DRAIN_UNMAPPED = 2;
  localparam int STATUS_WT_FRAMING     = 3;
  localparam int STATUS_ACT_FRAMING    = 4;

  localparam int KIND_DOWN = 0;
  localparam int KIND_UP   = 1;

  // ----------------------------------------------------------------
  // Reset timing
  // ----------------------------------------------------------------

  // Transfers at the first two edges that sample a reset low still take
  // place, and what they carry into the block is lost.
  localparam int RESET_LOST_EDGES = 2;

  // STATUS and the page map are in reset from clk edge a + 4 to b + 3,
  // with a and b the first edges that sample rst_n low and high again.
  // The register port's readies are raised again at b + 4 at the
  // earliest, so no access is accepted before b + 6.
  localparam int REGISTER_RESET_FIRST = 4;
  localparam int REGISTER_RESET_LAST  = 3;
  localparam int REGISTER_REOPEN      = 6;

  // ----------------------------------------------------------------
  // Run state and reporting
  // ----------------------------------------------------------------

  longint cycle       = 0;
  int     error_count = 0;
  int     error_limit = 40;

  function automatic void error(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("%0d ERROR %s", cycle, message);
    if (error_count == error_limit)
      $display("%0d further errors are counted but not printed", cycle);
  endfunction

  function automatic void note(string message);
    $display("%0d %s", cycle, message);
  endfunction

  // ----------------------------------------------------------------
  // Pseudo-random numbers
  // ----------------------------------------------------------------

  // The bench keeps its own generator so that a run repeats exactly,
  // whatever seed the simulator gives $urandom.
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      logic [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % $unsigned(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Test data generator
  // ----------------------------------------------------------------

  function automatic byte gen_value(int unsigned stream, int unsigned index);
    logic [31:0] h;
    h = stream * 32'h9E37_79B1 + index * 32'h85EB_CA77 + 32'h1656_67B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return byte'(h[7:0]);
  endfunction

  // ----------------------------------------------------------------
  // Reference arithmetic
  // ----------------------------------------------------------------

  function automatic int bit_length(longint unsigned value);
    int length;
    length = 0;
    while (value != 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic int block_scale(int unsigned maximum);
    int length;
    length = bit_length(64'(maximum));
    return (length > 7) ? length - 7 : 0;
  endfunction

  function automatic byte quantize_element(int value, int scale, bit round_even);
    longint unsigned magnitude;
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned half;

    magnitude = (value < 0) ? longint'(-longint'(value)) : longint'(value);
    if (scale == 0) begin
      quotient = magnitude;
    end else if (!round_even) begin
      quotient = (magnitude + (64'd1 << (scale - 1))) >> scale;
    end else begin
      quotient  = magnitude >> scale;
      remainder = magnitude & ((64'd1 << scale) - 1);
      half      = 64'd1 << (scale - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient++;
    end
    if (quotient > 127)
      quotient = 127;
    return (value < 0) ? byte'(-int'(quotient)) : byte'(quotient);
  endfunction

  // binary32 of an exact integer, round to nearest even
  function automatic logic [31:0] to_binary32(longint value);
    logic             sign;
    longint unsigned  magnitude;
    longint unsigned  kept;
    longint unsigned  remainder;
    longint unsigned  half;
    int               top;
    int               shift;
    logic [7:0]       exponent;

    if (value == 0)
      return 32'h0;
    sign      = value < 0;
    magnitude = sign ? longint'(-value) : longint'(value);
    top       = bit_length(magnitude) - 1;
    if (top <= 23) begin
      kept = magnitude << (23 - top);
    end else begin
      shift     = top - 23;
      kept      = magnitude >> shift;
      remainder = magnitude & ((64'd1 << shift) - 1);
      half      = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && kept[0]))
        kept++;
      if (kept == (64'd1 << 24)) begin
        kept = kept >> 1;
        top++;
      end
    end
    exponent = 8'(top + 127);
    return {sign, exponent, kept[22:0]};
  endfunction

  // True for +0 and for a binary32 that holds an integer below 2^45.
  function automatic bit is_integer_binary32(logic [31:0] value);
    int unsigned exponent;
    int          fraction_bits;
    exponent = 32'(value[30:23]);
    if (value == 32'h0)
      return 1;
    if (exponent < 127 || exponent > 127 + 44)
      return 0;
    fraction_bits = 23 - int'(exponent - 127);
    if (fraction_bits <= 0)
      return 1;
    return (value[22:0] & ((23'd1 << fraction_bits) - 1)) == 0;
  endfunction

  // ----------------------------------------------------------------
  // Stimulus beats
  // ----------------------------------------------------------------

  class weight_table;
    logic [511:0] beat [];

    function new(int beats);
      beat = new[beats];
    endfunction
  endclass

  class act_table;
    logic [63:0] beat [];

    function new();
      beat = new[ACT_BEATS];
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Stream contents seen by the model
  // ----------------------------------------------------------------

  class weight_block;
    int     kind;
    int     head;
    int     count;
    int     beats;
    bit     complete;
    bit     started;
    byte    weight[];

    function new(int kind_value, int head_value, int count_value);
      kind  = kind_value;
      head  = head_value;
      count = count_value;
      if (kind == KIND_DOWN)
        weight = new[HIDDEN * LATENT];
      else
        weight = new[LATENT * HEAD_WIDTH];
    endfunction

    function int length();
      return (kind == KIND_DOWN) ? DOWN_BEATS : UP_BEATS;
    endfunction

    // Lane k of beat b holds weights for slice k, byte i for row i of the set
    function void store(logic [511:0] data);
      int row_group;
      int column_group;
      int column;
      if (kind == KIND_DOWN) begin
        row_group    = beats / 64;
        column_group = (beats / 4) % 16;
        column       = beats % 4;
        for (int slice = 0; slice < SLICES; slice++)
          for (int i = 0; i < 8; i++)
            weight[(8 * row_group + i) * LATENT + 64 * slice + 4 * column_group + column] =
              byte'(data[64 * slice + 8 * i +: 8]);
      end else begin
        column_group = beats / 32;
        row_group    = (beats / 4) % 8;
        column       = beats % 4;
        for (int slice = 0; slice < SLICES; slice++)
          for (int i = 0; i < 8; i++)
            weight[(64 * slice + 8 * row_group + i) * HEAD_WIDTH + 4 * column_group + column] =
              byte'(data[64 * slice + 8 * i +: 8]);
      end
      beats++;
      complete = beats == length();
    endfunction
  endclass

  class activation_group;
    int  base;
    int  beats;
    bit  complete;
    byte x[];

    function new(int base_value);
      base = base_value;
      x    = new[GROUP_TOKENS * HIDDEN];
    endfunction

    function void store(logic [63:0] data);
      int row_group;
      int token;
      row_group = beats / 4;
      token     = beats % 4;
      for (int i = 0; i < 8; i++)
        x[token * HIDDEN + 8 * row_group + i] = byte'(data[8 * i +: 8]);
      beats++;
      complete = beats == ACT_BEATS;
    endfunction
  endclass

  typedef struct {
    int serial;
    int token;
    int head;
  } request_t;

  // Results are checked exactly, as one of a few exact vectors where a
  // page-map write may or may not have been seen, or as integers or NaN
  // where the latent is undefined
  localparam int CHECK_EXACT   = 0;
  localparam int CHECK_ANY     = 1;
  localparam int CHECK_EITHER  = 2;

  localparam int MAX_OPTIONS   = 4;

  typedef struct {
    logic                          last;
    logic [127:0]                  data;
    logic [MAX_OPTIONS-1:0][127:0] options;
    int                            option_count;
    int                            mode;
    int                            serial;
    int                            token;
    int                            head;
    int                            column_group;
  } expected_beat_t;

  typedef struct {
    logic         last;
    logic [127:0] data;
    longint       accept_cycle;
  } observed_beat_t;

  // ----------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------

  localparam int FRAME_DISCARD = 0;
  localparam int FRAME_HEAD    = 1;
  localparam int FRAME_BODY    = 2;

  class kvp_model;
    bit round_even;

    // Latent store by physical token, with the earlier latent kept as an
    // alternative where a drain may or may not have written the token
    byte latent_q [PHYSICAL_TOKENS][LATENT];
    byte latent_e [PHYSICAL_TOKENS][SCALE_BLOCKS];
    bit  latent_known [PHYSICAL_TOKENS];
    byte latent_alt_q [PHYSICAL_TOKENS][LATENT];
    byte latent_alt_e [PHYSICAL_TOKENS][SCALE_BLOCKS];
    bit  latent_alt [PHYSICAL_TOKENS];

    // Page map, with every value that an entry may still hold
    logic [3:0] map_values [PAGES][$];

    // Sticky status bits that must be set and that may be set
    logic [4:0] status_required;
    logic [4:0] status_possible;

    // Framing
    int              weight_state;
    int              act_state;
    bit              request_discard;
    weight_block     weight_current;
    activation_group act_current;

    // Pairing queues, in stream and arrival order
    weight_block     blocks [$];
    activation_group groups [$];
    request_t        requests [$];
    int              request_serial;

    // Scoreboard
    expected_beat_t  expected [$];
    observed_beat_t  observed [$];
    int              beats_checked;
    longint          first_result_cycle [int];
    longint          last_result_cycle [int];
    int              option_mask [int];
    int              requests_done;
    int              groups_done;

    // Per-request results of the up block being received. An option is
    // -1 for NaN, else 2 x physical token, plus 1 for the alternative.
    int              taken_mode [4];
    int              taken_token [4];
    int              taken_option [4][MAX_OPTIONS];
    int              taken_option_count [4];
    int              taken_serial [4];
    int              taken_head [4];

    function new(bit round_even_value);
      round_even = round_even_value;
      for (int token = 0; token < PHYSICAL_TOKENS; token++) begin
        latent_known[token] = 0;
        latent_alt[token]   = 0;
      end
      for (int page = 0; page < PAGES; page++)
        map_values[page].push_back(4'h0);
      status_required = '0;
      status_possible = '0;
      weight_state    = FRAME_DISCARD;
      act_state       = FRAME_DISCARD;
      request_discard = 1;
      request_serial  = 0;
      beats_checked   = 0;
      requests_done   = 0;
      groups_done     = 0;
    endfunction

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------

    // Latents written before rst_n are undefined after it
    function void core_reset();
      for (int token = 0; token < PHYSICAL_TOKENS; token++) begin
        latent_known[token] = 0;
        latent_alt[token]   = 0;
      end
      for (int page = 0; page < PAGES; page++) begin
        map_values[page].delete();
        map_values[page].push_back(4'h0);
      end
      status_required = '0;
      status_possible = '0;
      weight_state    = FRAME_DISCARD;
      act_state       = FRAME_DISCARD;
      request_discard = 1;
      blocks.delete();
      groups.delete();
      requests.delete();
      expected.delete();
      observed.delete();
      weight_current  = null;
      act_current     = null;
    endfunction

    // ---------------------------------------------------------------
    // Page map
    // ---------------------------------------------------------------

    function bit map_known(int page);
      return map_values[page].size() == 1;
    endfunction

    function void map_set(int page, logic [3:0] value);
      map_values[page].delete();
      map_values[page].push_back(value);
    endfunction

    function void map_add_candidate(int page, logic [3:0] value);
      foreach (map_values[page][i])
        if (map_values[page][i] == value)
          return;
      map_values[page].push_back(value);
    endfunction

    // Reads resolve an entry that a reset left open
    function void map_observe(int page, logic [31:0] word);
      logic [3:0] value;
      value = {word[31], word[2:0]};
      if (word[30:3] != 0)
        error($sformatf("PAGE_MAP[%0d] reads 0x%08h: bits 30:3 must read 0", page, word));
      foreach (map_values[page][i])
        if (map_values[page][i] == value) begin
          map_set(page, value);
          return;
        end
      error($sformatf("PAGE_MAP[%0d] reads 0x%08h, expected %s", page, word, map_text(page)));
      map_set(page, value);
    endfunction

    function string map_text(int page);
      string text;
      text = "";
      foreach (map_values[page][i])
        text = {text, (i > 0) ? " or " : "",
                $sformatf("0x%08h", {map_values[page][i][3], 28'h0, map_values[page][i][2:0]})};
      return text;
    endfunction

    // Physical page for a lookup, -1 when unmapped, -2 when undecided
    function int lookup(int page);
      if (!map_known(page))
        return -2;
      return map_values[page][0][3] ? int'(map_values[page][0][2:0]) : -1;
    endfunction

    // ---------------------------------------------------------------
    // Status
    // ---------------------------------------------------------------

    function void status_set(int bit_index);
      status_required[bit_index] = 1;
      status_possible[bit_index] = 1;
    endfunction

    function void status_maybe(int bit_index);
      status_possible[bit_index] = 1;
    endfunction

    function void status_observe(logic [31:0] word);
      if (word[31:5] != 0 || (word[4:0] & ~status_possible) != 0 ||
          (word[4:0] & status_required) != status_required)
        error($sformatf("STATUS reads 0x%08h, expected bits 0x%02h set and none outside 0x%02h",
                        word, status_required, status_possible));
      status_required = word[4:0];
      status_possible = word[4:0];
    endfunction

    function void status_clear(logic [4:0] mask, bit certain);
      status_required = status_required & ~mask;
      if (certain)
        status_possible = status_possible & ~mask;
    endfunction

    // ---------------------------------------------------------------
    // Weight stream
    // ---------------------------------------------------------------

    function void weight_beat(logic [511:0] data, logic last, logic [15:0] user);
      bit start;
      bit restart;
      start   = user[0];
      restart = user[1];

      if (weight_state == FRAME_BODY) begin
        weight_current.store(data);
        if (last != weight_current.complete)
          status_set(STATUS_WT_FRAMING);
        if (weight_current.complete) begin
          weight_state = FRAME_HEAD;
          process();
        end
        return;
      end

      if (weight_state == FRAME_DISCARD && !(start && restart))
        return;
      if (!start) begin
        status_set(STATUS_WT_FRAMING);
        return;
      end

      weight_current = new(user[2] ? KIND_UP : KIND_DOWN, int'(user[10:5]), int'(user[4:3]) + 1);
      weight_current.store(data);
      if (last)
        status_set(STATUS_WT_FRAMING);
      weight_state = FRAME_BODY;
      blocks.push_back(weight_current);
      process();
    endfunction

    // ---------------------------------------------------------------
    // Activation stream
    // ---------------------------------------------------------------

    function void act_beat(logic [63:0] data, logic start, logic restart, logic [9:0] token);
      if (act_state == FRAME_BODY) begin
        act_current.store(data);
        if (act_current.complete) begin
          act_state = FRAME_HEAD;
          process();
        end
        return;
      end

      if (act_state == FRAME_DISCARD && !(start && restart))
        return;
      if (!start) begin
        status_set(STATUS_ACT_FRAMING);
        return;
      end

      act_current = new(int'(token));
      act_current.store(data);
      act_state = FRAME_BODY;
      groups.push_back(act_current);
    endfunction

    // ---------------------------------------------------------------
    // Requests
    // ---------------------------------------------------------------

    function int request(logic [9:0] token, logic [5:0] head, logic restart);
      request_t entry;
      if (request_discard && !restart)
        return -1;
      request_discard    = 0;
      entry.serial = request_serial++;
      entry.token  = int'(token);
      entry.head   = int'(head);
      requests.push_back(entry);
      process();
      return entry.serial;
    endfunction

    // ---------------------------------------------------------------
    // Pairing, in stream order
    // ---------------------------------------------------------------

    function void process();
      weight_block block;
      while (blocks.size() > 0) begin
        block = blocks[0];
        if (block.kind == KIND_DOWN) begin
          if (!block.complete || groups.size() == 0 || !groups[0].complete)
            return;
          drain(block, groups[0]);
          void'(groups.pop_front());
          void'(blocks.pop_front());
        end else begin
          if (!block.started) begin
            if (requests.size() < block.count)
              return;
            start_up(block);
          end
          if (!block.complete)
            return;
          finish_up(block);
          void'(blocks.pop_front());
        end
      end
    endfunction

    // ---------------------------------------------------------------
    // Down-projection, quantization and latent write
    // ---------------------------------------------------------------

    function void drain(weight_block block, activation_group group);
      int     sums [GROUP_TOKENS][LATENT];
      byte    new_q [GROUP_TOKENS][LATENT];
      byte    new_e [GROUP_TOKENS][SCALE_BLOCKS];
      int     x;
      int     maximum;
      int     magnitude;
      int     scale;
      int     page;
      int     physical;
      int     token;

      for (int t = 0; t < GROUP_TOKENS; t++)
        for (int l = 0; l < LATENT; l++)
          sums[t][l] = 0;
      for (int h = 0; h < HIDDEN; h++)
        for (int t = 0; t < GROUP_TOKENS; t++) begin
          x = int'(group.x[t * HIDDEN + h]);
          if (x != 0)
            for (int l = 0; l < LATENT; l++)
              sums[t][l] += x * int'(block.weight[h * LATENT + l]);
        end

      for (int t = 0; t < GROUP_TOKENS; t++)
        for (int b = 0; b < SCALE_BLOCKS; b++) begin
          maximum = 0;
          for (int i = 0; i < 32; i++) begin
            magnitude = (sums[t][32 * b + i] < 0) ? -sums[t][32 * b + i] : sums[t][32 * b + i];
            if (magnitude > maximum)
              maximum = magnitude;
          end
          scale = block_scale(maximum);
          new_e[t][b] = byte'(scale);
          for (int i = 0; i < 32; i++)
            new_q[t][32 * b + i] = quantize_element(sums[t][32 * b + i], scale, round_even);
        end

      groups_done++;
      page     = (group.base >> 4) & 63;
      physical = lookup(page);
      if (physical == -1) begin
        status_set(STATUS_DRAIN_UNMAPPED);
        return;
      end

      // An undecided lookup leaves each valid candidate page holding
      // either the group's latents or its own
      if (physical == -2) begin
        foreach (map_values[page][i]) begin
          if (!map_values[page][i][3]) begin
            status_maybe(STATUS_DRAIN_UNMAPPED);
            continue;
          end
          for (int t = 0; t < GROUP_TOKENS; t++) begin
            token = int'(map_values[page][i][2:0]) * PAGE_TOKENS + ((group.base + t) & 15);
            if (latent_known[token] && !latent_alt[token]) begin
              latent_alt_q[token] = latent_q[token];
              latent_alt_e[token] = latent_e[token];
              latent_q[token]     = new_q[t];
              latent_e[token]     = new_e[t];
              latent_alt[token]   = 1;
            end else begin
              latent_known[token] = 0;
              latent_alt[token]   = 0;
            end
          end
        end
        return;
      end

      for (int t = 0; t < GROUP_TOKENS; t++) begin
        token = physical * PAGE_TOKENS + ((group.base + t) & 15);
        latent_q[token]     = new_q[t];
        latent_e[token]     = new_e[t];
        latent_known[token] = 1;
        latent_alt[token]   = 0;
      end
    endfunction

    // ---------------------------------------------------------------
    // Up-projection
    // ---------------------------------------------------------------

    // Heads are compared and pages looked up when the block starts, once
    // its n-th request has been accepted.
    function void start_up(weight_block block);
      request_t entry;
      int       page;
      int       count;
      int       token;
      bit       unknown;
      bit       decided;
      block.started = 1;
      for (int r = 0; r < block.count; r++) begin
        entry = requests.pop_front();
        taken_serial[r] = entry.serial;
        taken_token[r]  = entry.token;
        taken_head[r]   = entry.head;
        page            = (entry.token >> 4) & 63;
        decided         = map_known(page);
        count           = 0;
        unknown         = 0;

        foreach (map_values[page][i]) begin
          if (!map_values[page][i][3]) begin
            if (decided)
              status_set(STATUS_REQ_UNMAPPED);
            else
              status_maybe(STATUS_REQ_UNMAPPED);
            if (count < MAX_OPTIONS)
              taken_option[r][count] = -1;
            count++;
          end else if (entry.head == block.head) begin
            token = int'(map_values[page][i][2:0]) * PAGE_TOKENS + (entry.token & 15);
            if (!latent_known[token]) begin
              unknown = 1;
            end else begin
              if (count < MAX_OPTIONS)
                taken_option[r][count] = 2 * token;
              count++;
              if (latent_alt[token]) begin
                if (count < MAX_OPTIONS)
                  taken_option[r][count] = 2 * token + 1;
                count++;
              end
            end
          end
        end

        if (entry.head != block.head) begin
          status_set(STATUS_HEAD_MISMATCH);
          taken_option[r][0]    = -1;
          taken_option_count[r] = 1;
          taken_mode[r]         = CHECK_EXACT;
        end else begin
          taken_option_count[r] = (count > MAX_OPTIONS) ? MAX_OPTIONS : count;
          if (unknown || count > MAX_OPTIONS)
            taken_mode[r] = CHECK_ANY;
          else if (count > 1)
            taken_mode[r] = CHECK_EITHER;
          else
            taken_mode[r] = CHECK_EXACT;
        end
      end
    endfunction

    function void up_vector(weight_block block, int option, output logic [31:0] elements [HEAD_WIDTH]);
      longint sum;
      int     token;
      bit     alternative;
      token       = option >>> 1;
      alternative = option[0];
      for (int o = 0; o < HEAD_WIDTH; o++) begin
        if (option < 0) begin
          elements[o] = QUIET_NAN;
        end else begin
          sum = 0;
          for (int l = 0; l < LATENT; l++)
            if (alternative)
              sum += longint'(int'(latent_alt_q[token][l]) * int'(block.weight[l * HEAD_WIDTH + o]))
                     << latent_alt_e[token][l / 32];
            else
              sum += longint'(int'(latent_q[token][l]) * int'(block.weight[l * HEAD_WIDTH + o]))
                     << latent_e[token][l / 32];
          elements[o] = to_binary32(sum);
        end
      end
    endfunction

    function void finish_up(weight_block block);
      logic [31:0]    elements [4][MAX_OPTIONS][HEAD_WIDTH];
      expected_beat_t beat;

      for (int r = 0; r < block.count; r++)
        for (int k = 0; k < taken_option_count[r]; k++)
          up_vector(block, taken_option[r][k], elements[r][k]);

      for (int j = 0; j < COLUMN_GROUPS; j++)
        for (int r = 0; r < block.count; r++) begin
          beat.last         = j == COLUMN_GROUPS - 1;
          beat.options      = '0;
          for (int k = 0; k < taken_option_count[r]; k++)
            beat.options[k] = {elements[r][k][4 * j + 3], elements[r][k][4 * j + 2],
                               elements[r][k][4 * j + 1], elements[r][k][4 * j]};
          beat.data         = beat.options[0];
          beat.option_count = taken_option_count[r];
          beat.mode         = taken_mode[r];
          beat.serial       = taken_serial[r];
          beat.token        = taken_token[r];
          beat.head         = taken_head[r];
          beat.column_group = j;
          expected.push_back(beat);
        end
      requests_done += block.count;
      compare();
    endfunction

    // ---------------------------------------------------------------
    // Scoreboard
    // ---------------------------------------------------------------

    function void result_beat(logic last, logic [127:0] data);
      observed_beat_t beat;
      beat.last         = last;
      beat.data         = data;
      beat.accept_cycle = cycle;
      observed.push_back(beat);
      compare();
    endfunction

    function void compare();
      expected_beat_t want;
      observed_beat_t got;
      bit             good;
      int             matched;
      while (expected.size() > 0 && observed.size() > 0) begin
        want = expected.pop_front();
        got  = observed.pop_front();
        beats_checked++;
        if (!first_result_cycle.exists(want.serial))
          first_result_cycle[want.serial] = got.accept_cycle;
        last_result_cycle[want.serial] = got.accept_cycle;
        good = got.last === want.last;
        case (want.mode)
          CHECK_EXACT:
            good = good && got.data === want.data;
          CHECK_EITHER: begin
            // Every beat of one request must come from the same option
            if (!option_mask.exists(want.serial))
              option_mask[want.serial] = (1 << want.option_count) - 1;
            matched = 0;
            for (int k = 0; k < want.option_count; k++)
              if (got.data === want.options[k])
                matched |= 1 << k;
            option_mask[want.serial] &= matched;
            good = good && option_mask[want.serial] != 0;
          end
          default:
            for (int i = 0; i < 4; i++)
              good = good && (is_integer_binary32(got.data[32 * i +: 32]) ||
                              got.data[32 * i +: 32] === QUIET_NAN);
        endcase
        if (!good)
          error($sformatf("result of request %0d (token %0d, head %0d), column group %0d, accepted at %0d: %s %h last %b, got %h last %b",
                          want.serial, want.token, want.head, want.column_group, got.accept_cycle,
                          (want.mode == CHECK_EXACT) ? "expected" :
                          (want.mode == CHECK_EITHER) ? "expected one option, the first" : "expected integers like",
                          want.data, want.last, got.data, got.last));
      end
    endfunction

    function bit idle();
      return expected.size() == 0 && observed.size() == 0 && requests.size() == 0 &&
             blocks.size() == 0 && groups.size() == 0;
    endfunction

    function string pending_text();
      return $sformatf("%0d blocks, %0d activation groups, %0d requests, %0d expected and %0d unmatched result beats",
                       blocks.size(), groups.size(), requests.size(), expected.size(), observed.size());
    endfunction
  endclass

endpackage
