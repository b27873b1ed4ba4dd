// ==================================================================
// kvp_tb.sv    Self-checking top-level testbench of kvp_top
// ==================================================================

module kvp_tb;

  import kvp_bench_pkg::*;

  // ==================================================================
  // Clocks
  // ==================================================================

  logic clk      = 1'b0;
  logic ctrl_clk = 1'b0;
  real  period_ns;
  int   period_ps;
  int   high_ps;
  int   low_ps;

  // ctrl_clk comes from the same process as clk, so that every second
  // rising edge of clk coincides exactly with one of ctrl_clk.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    #(low_ps * 1ps);
    forever begin
      cycle++;
      clk      = 1'b1;
      ctrl_clk = 1'b1;
      #(high_ps * 1ps);
      clk      = 1'b0;
      #(low_ps * 1ps);
      cycle++;
      clk      = 1'b1;
      ctrl_clk = 1'b0;
      #(high_ps * 1ps);
      clk      = 1'b0;
      #(low_ps * 1ps);
    end
  end

  // ==================================================================
  // Ports
  // ==================================================================

  logic         rst_n          = 1'b0;
  logic         ctrl_rst_n     = 1'b0;

  logic [511:0] wt_tdata       = '0;
  logic         wt_tvalid      = 1'b0;
  logic         wt_tready;
  logic         wt_tlast       = 1'b0;
  logic [15:0]  wt_tuser       = '0;

  logic [63:0]  act_data       = '0;
  logic         act_valid      = 1'b0;
  logic         act_ready;
  logic         act_start      = 1'b0;
  logic         act_restart    = 1'b0;
  logic [9:0]   act_token      = '0;

  logic [9:0]   req_token      = '0;
  logic [5:0]   req_head       = '0;
  logic         req_restart    = 1'b0;
  logic         req_valid      = 1'b0;
  logic         req_ready;

  logic [127:0] res_data;
  logic         res_last;
  logic         res_valid;
  logic         res_ready      = 1'b0;

  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;

  logic         scan_en        = 1'b0;
  logic [3:0]   scan_in        = '0;
  logic [3:0]   scan_out;

  kvp_top dut (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .wt_tdata       (wt_tdata),
    .wt_tvalid      (wt_tvalid),
    .wt_tready      (wt_tready),
    .wt_tlast       (wt_tlast),
    .wt_tuser       (wt_tuser),
    .act_data       (act_data),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_start      (act_start),
    .act_restart    (act_restart),
    .act_token      (act_token),
    .req_token      (req_token),
    .req_head       (req_head),
    .req_restart    (req_restart),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  kvp_tb_checker protocol (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .wt_tdata       (wt_tdata),
    .wt_tvalid      (wt_tvalid),
    .wt_tready      (wt_tready),
    .wt_tlast       (wt_tlast),
    .wt_tuser       (wt_tuser),
    .act_data       (act_data),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_start      (act_start),
    .act_restart    (act_restart),
    .act_token      (act_token),
    .req_token      (req_token),
    .req_head       (req_head),
    .req_restart    (req_restart),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // ==================================================================
  // Run state
  // ==================================================================

  kvp_model     model;
  random_source random;
  string        test_name;
  int           seed;
  longint       cycle_limit;
  string        figures [$];
  bit           finished = 1'b0;

  localparam int WATCHDOG_CYCLES     = 6000;
  localparam int WEIGHT_STALL_CYCLES = 3000;

  // ==================================================================
  // Stimulus tables
  // ==================================================================

  weight_table weight_tables [$];
  int          weight_table_ids [string];
  act_table    act_tables [$];
  int          act_table_ids [string];

  // ==================================================================
  // Sources and sinks
  // ==================================================================

  typedef struct {
    int     kind;
    int     head;
    int     count;
    bit     start;
    bit     restart;
    int     table_id;
    int     length;
    int     extra_last;
    int     serial;
  } weight_item_t;

  typedef struct {
    bit     start;
    bit     restart;
    int     token;
    int     table_id;
    int     length;
    int     serial;
  } act_item_t;

  typedef struct {
    int     token;
    int     head;
    bit     restart;
    longint not_before;
    int     anchor;
    int     offset;
    int     serial;
  } request_item_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    longint      not_before;
    int          id;
  } axi_op_t;

  typedef struct {
    longint cycle;
    bit     core;
    bit     level;
  } reset_event_t;

  // Weight stream.  extra_last puts a TLAST on another beat, and NO_LAST
  // takes it off the last one.
  localparam int NO_LAST = -2;

  weight_item_t  weight_items [$];
  int            weight_beat          = 0;
  int            weight_serial        = 0;
  int            weight_valid_percent = 100;
  bit            weight_ready_seen    = 1'b0;
  bit            weight_restart_due   = 1'b1;
  int            weight_stall         = 0;
  longint        weight_first_cycle [int];
  longint        weight_last_cycle [int];
  longint        weight_head_cycle [int];

  // Activation stream
  act_item_t     act_items [$];
  int            act_beat             = 0;
  int            act_serial           = 0;
  int            act_valid_percent    = 100;
  bit            act_ready_seen       = 1'b0;
  bit            act_restart_due      = 1'b1;
  longint        act_last_cycle [int];
  longint        act_done_cycle [int];
  int            act_hold_serial      = -1;
  int            act_hold_beat        = 0;

  // Requests
  request_item_t request_items [$];
  int            request_serial       = 0;
  int            request_valid_percent = 100;
  bit            request_ready_seen   = 1'b0;
  bit            request_restart_due  = 1'b1;
  int            request_model_serial [int];
  longint        request_cycle [int];

  // Results
  int            result_ready_percent = 100;
  bit            result_valid_seen    = 1'b0;
  logic          result_last_seen     = 1'b0;
  logic [127:0]  result_data_seen     = '0;
  int            result_beats         = 0;
  longint        result_beat_cycle [$];

  // Expected results from the reference model, chosen by rounding
  string         cases_suffix         = "";
  string         expected_file        = "";
  bit            expected_compare     = 1'b0;
  logic [128:0]  expected_lines [0:1023];
  int            expected_count       = 0;
  int            expected_index       = 0;
  int            expected_misses      = 0;

  // Resets
  reset_event_t  reset_events [$];
  int            core_age             = 0;
  int            ctrl_age             = 0;
  longint        core_falls [$];
  longint        core_rises [$];
  longint        ctrl_falls [$];
  bit            offer_during_reset   = 1'b0;
  bit            auto_restart         = 1'b1;
  bit            flush_on_reset       = 1'b1;
  int            trigger_stream       = 0;
  int            trigger_serial       = -1;
  int            trigger_beat         = -1;
  int            trigger_length       = 10;

  // AXI4-Lite master
  localparam int AXI_IDLE   = 0;
  localparam int AXI_WRITE  = 1;
  localparam int AXI_WAIT_B = 2;
  localparam int AXI_READ   = 3;
  localparam int AXI_WAIT_R = 4;

  axi_op_t       axi_ops [$];
  axi_op_t       axi_current;
  int            axi_state            = AXI_IDLE;
  int            axi_next_id          = 0;
  bit            axi_address_done     = 1'b0;
  bit            axi_data_done        = 1'b0;
  longint        axi_accept_cycle     = 0;
  longint        axi_start_cycle      = 0;
  int            axi_address_delay    = 0;
  int            axi_data_delay       = 0;
  int            axi_delay_max        = 0;
  int            axi_ready_percent    = 100;
  bit            axi_answered         = 1'b0;
  longint        axi_answer_cycle     = 0;
  bit            awready_seen         = 1'b0;
  bit            wready_seen          = 1'b0;
  bit            arready_seen         = 1'b0;
  bit            bvalid_seen          = 1'b0;
  bit            rvalid_seen          = 1'b0;
  int            axi_resp [int];
  logic [31:0]   axi_rdata [int];
  int            axi_reset_okay       = 0;
  int            axi_reset_error      = 0;

  // Registers as the last rst_n found them, for reads answered before
  // its reset reached STATUS and the page map
  logic [4:0]    reset_status_required = '0;
  logic [4:0]    reset_status_possible = '0;
  logic [3:0]    reset_map [PAGES][$];

  localparam int RESP_ABANDONED = -1;

  // How an access met a core reset
  localparam int RESET_APART       = 0;
  localparam int RESET_BEFORE      = 1;
  localparam int RESET_ANSWERED_IN = 2;
  localparam int RESET_ACCEPTED_IN = 3;

  // Next values of the inputs, applied together at the end of each step
  logic          next_rst_n;
  logic          next_ctrl_rst_n;
  logic [511:0]  next_wt_tdata;
  logic          next_wt_tvalid;
  logic          next_wt_tlast;
  logic [15:0]   next_wt_tuser;
  logic [63:0]   next_act_data;
  logic          next_act_valid;
  logic          next_act_start;
  logic          next_act_restart;
  logic [9:0]    next_act_token;
  logic [9:0]    next_req_token;
  logic [5:0]    next_req_head;
  logic          next_req_restart;
  logic          next_req_valid;
  logic          next_res_ready;
  logic [11:0]   next_awaddr;
  logic          next_awvalid;
  logic [31:0]   next_wdata;
  logic [3:0]    next_wstrb;
  logic          next_wvalid;
  logic          next_bready;
  logic [11:0]   next_araddr;
  logic          next_arvalid;
  logic          next_rready;

  longint        progress_cycle       = 0;
  bit            weight_fired         = 1'b0;
  bit            act_fired            = 1'b0;
  bit            request_fired        = 1'b0;

  // ==================================================================
  // Cycle step
  // ==================================================================

  // Inputs change only at the falling edge of clk, outputs are sampled
  // there too, so the bench never races the design, RTL or netlist.
  always @(negedge clk) begin
    if (!finished) begin
      next_rst_n       = rst_n;
      next_ctrl_rst_n  = ctrl_rst_n;
      next_wt_tdata    = wt_tdata;
      next_wt_tvalid   = wt_tvalid;
      next_wt_tlast    = wt_tlast;
      next_wt_tuser    = wt_tuser;
      next_act_data    = act_data;
      next_act_valid   = act_valid;
      next_act_start   = act_start;
      next_act_restart = act_restart;
      next_act_token   = act_token;
      next_req_token   = req_token;
      next_req_head    = req_head;
      next_req_restart = req_restart;
      next_req_valid   = req_valid;
      next_res_ready   = res_ready;
      next_awaddr      = s_axil_awaddr;
      next_awvalid     = s_axil_awvalid;
      next_wdata       = s_axil_wdata;
      next_wstrb       = s_axil_wstrb;
      next_wvalid      = s_axil_wvalid;
      next_bready      = s_axil_bready;
      next_araddr      = s_axil_araddr;
      next_arvalid     = s_axil_arvalid;
      next_rready      = s_axil_rready;

      step();

      rst_n          <= next_rst_n;
      ctrl_rst_n     <= next_ctrl_rst_n;
      wt_tdata       <= next_wt_tdata;
      wt_tvalid      <= next_wt_tvalid;
      wt_tlast       <= next_wt_tlast;
      wt_tuser       <= next_wt_tuser;
      act_data       <= next_act_data;
      act_valid      <= next_act_valid;
      act_start      <= next_act_start;
      act_restart    <= next_act_restart;
      act_token      <= next_act_token;
      req_token      <= next_req_token;
      req_head       <= next_req_head;
      req_restart    <= next_req_restart;
      req_valid      <= next_req_valid;
      res_ready      <= next_res_ready;
      s_axil_awaddr  <= next_awaddr;
      s_axil_awvalid <= next_awvalid;
      s_axil_wdata   <= next_wdata;
      s_axil_wstrb   <= next_wstrb;
      s_axil_wvalid  <= next_wvalid;
      s_axil_bready  <= next_bready;
      s_axil_araddr  <= next_araddr;
      s_axil_arvalid <= next_arvalid;
      s_axil_rready  <= next_rready;
    end
  end

  function automatic void step();
    bit ctrl_edge;
    ctrl_edge = ctrl_clk;

    track_resets(ctrl_edge);
    resolve_core();
    if (ctrl_edge)
      axi_resolve();

    weight_ready_seen  = wt_tready === 1'b1;
    act_ready_seen     = act_ready === 1'b1;
    request_ready_seen = req_ready === 1'b1;
    result_valid_seen  = res_valid === 1'b1;
    result_last_seen   = res_last;
    result_data_seen   = res_data;
    if (ctrl_edge)
      axi_sample();

    apply_resets();
    drive_weight();
    drive_act();
    drive_request();
    next_res_ready = random.chance(result_ready_percent);
    if (ctrl_edge)
      axi_drive();

    watch();
  endfunction

  // ==================================================================
  // Resets
  // ==================================================================

  function automatic void track_resets(bit ctrl_edge);
    if (rst_n && core_age > 0)
      core_rises.push_back(cycle);
    core_age = rst_n ? 0 : core_age + 1;
    if (core_age == 1) begin
      core_falls.push_back(cycle);
      reset_status_required = model.status_required;
      reset_status_possible = model.status_possible;
      // Copied entry by entry, because Verilator 5.046 shares the queue
      // on a whole assignment and the model's reset below empties both.
      for (int page = 0; page < PAGES; page++) begin
        reset_map[page].delete();
        foreach (model.map_values[page][i])
          reset_map[page].push_back(model.map_values[page][i]);
      end
      model.core_reset();
    end

    if (ctrl_edge) begin
      ctrl_age = ctrl_rst_n ? 0 : ctrl_age + 1;
      if (ctrl_age == 1) begin
        ctrl_falls.push_back(cycle);
        axi_abandon();
      end
    end
  endfunction

  function automatic void apply_resets();
    reset_event_t entry;
    while (reset_events.size() > 0 && reset_events[0].cycle <= cycle) begin
      entry = reset_events.pop_front();
      if (entry.core) begin
        if (!entry.level && next_rst_n && flush_on_reset)
          source_reset();
        next_rst_n = entry.level;
      end else begin
        next_ctrl_rst_n = entry.level;
      end
    end
  endfunction

  // The sources belong to the core domain's upstream side, which
  // restarts with it.
  function automatic void source_reset();
    weight_items.delete();
    act_items.delete();
    request_items.delete();
    weight_beat     = 0;
    act_beat        = 0;
    act_hold_serial = -1;
    if (auto_restart) begin
      weight_restart_due  = 1'b1;
      act_restart_due     = 1'b1;
      request_restart_due = 1'b1;
    end
  endfunction

  function automatic void schedule_reset(longint at, bit core, bit level);
    reset_event_t entry;
    int           position;
    entry.cycle = at;
    entry.core  = core;
    entry.level = level;
    position    = reset_events.size();
    while (position > 0 && reset_events[position - 1].cycle > at)
      position--;
    reset_events.insert(position, entry);
  endfunction

  // rst_n low for exactly `length` rising edges of clk, from the edge
  // after cycle `at`
  function automatic void core_reset_at(longint at, int length);
    schedule_reset(at, 1'b1, 1'b0);
    schedule_reset(at + longint'(length), 1'b1, 1'b1);
  endfunction

  // ctrl_rst_n low for `length` rising edges of ctrl_clk
  function automatic void ctrl_reset_at(longint at, int length);
    schedule_reset(at, 1'b0, 1'b0);
    schedule_reset(at + 2 * length, 1'b0, 1'b1);
  endfunction

  // First step at or after `at` that follows a ctrl_clk rising edge
  function automatic longint ctrl_step(longint at);
    return (at % 2 == 1) ? at : at + 1;
  endfunction

  // ==================================================================
  // Core handshakes
  // ==================================================================

  function automatic void resolve_core();
    weight_item_t  weight;
    act_item_t     act;
    request_item_t request;
    int            serial;

    // A beat presented and refused stays on the port
    weight_fired  = wt_tvalid && weight_ready_seen;
    act_fired     = act_valid && act_ready_seen;
    request_fired = req_valid && request_ready_seen;

    // Weight beat
    if (weight_fired) begin
      progress_cycle = cycle;
      if (weight_items.size() > 0) begin
        weight = weight_items[0];
        if (weight_beat == 0)
          weight_head_cycle[weight.serial] = cycle;
        if (core_age == 0) begin
          model.weight_beat(wt_tdata, wt_tlast, wt_tuser);
          if (weight_beat == 0)
            weight_first_cycle[weight.serial] = cycle;
          if (weight_beat == weight.length - 1)
            weight_last_cycle[weight.serial] = cycle;
          if (trigger_stream == 1 && weight.serial == trigger_serial && weight_beat == trigger_beat) begin
            core_reset_at(cycle, trigger_length);
            trigger_stream = 0;
          end
        end
        weight_beat++;
        if (weight_beat == weight.length) begin
          void'(weight_items.pop_front());
          weight_beat = 0;
        end
      end
    end

    // Activation beat
    if (act_fired) begin
      progress_cycle = cycle;
      if (act_items.size() > 0) begin
        act = act_items[0];
        if (core_age == 0) begin
          model.act_beat(act_data, act_start, act_restart, act_token);
          if (act_beat == act.length - 1)
            act_done_cycle[act.serial] = cycle;
          if (trigger_stream == 2 && act.serial == trigger_serial && act_beat == trigger_beat) begin
            core_reset_at(cycle, trigger_length);
            trigger_stream = 0;
          end
        end
        act_beat++;
        if (act_beat == act.length) begin
          void'(act_items.pop_front());
          act_beat = 0;
        end
      end
    end

    // Request
    if (request_fired) begin
      progress_cycle = cycle;
      if (request_items.size() > 0) begin
        request = request_items.pop_front();
        if (core_age == 0) begin
          serial = model.request(req_token, req_head, req_restart);
          request_model_serial[request.serial] = serial;
          request_cycle[request.serial]        = cycle;
        end
      end
    end

    // Result beat
    if (result_valid_seen && res_ready) begin
      progress_cycle = cycle;
      if (core_age == 0) begin
        result_beats++;
        result_beat_cycle.push_back(cycle);
        if (expected_compare) begin
          if (expected_index >= expected_count) begin
            error($sformatf("result beat %0d is beyond the %0d lines of %s",
                            expected_index, expected_count, expected_file));
          end else if ({result_last_seen, result_data_seen} !== expected_lines[expected_index]) begin
            for (int lane = 0; lane < 4; lane++)
              if (result_data_seen[32 * lane +: 32] !== expected_lines[expected_index][32 * lane +: 32])
                expected_misses++;
            error($sformatf("result beat %0d: %s has %h, got %h", expected_index, expected_file,
                            expected_lines[expected_index], {result_last_seen, result_data_seen}));
          end
          expected_index++;
        end
        model.result_beat(result_last_seen, result_data_seen);
      end
    end
  endfunction

  // ==================================================================
  // Weight source
  // ==================================================================

  function automatic logic [15:0] head_user(weight_item_t item);
    logic [15:0] user;
    user       = '0;
    user[0]    = item.start;
    user[1]    = item.restart;
    user[2]    = item.kind == KIND_UP;
    user[4:3]  = 2'(item.count - 1);
    user[10:5] = 6'(item.head);
    return user;
  endfunction

  function automatic void drive_weight();
    weight_item_t item;
    bit           holding;
    int           natural_length;

    holding = wt_tvalid && !weight_fired;
    if (weight_items.size() == 0 || weight_items[0].length == 0 ||
        (!offer_during_reset && !next_rst_n)) begin
      next_wt_tvalid = 1'b0;
      return;
    end

    if (weight_beat == 0 && weight_items[0].start && weight_restart_due) begin
      weight_items[0].restart = 1'b1;
      weight_restart_due      = 1'b0;
    end
    item = weight_items[0];

    if (holding)
      next_wt_tvalid = 1'b1;
    else
      next_wt_tvalid = random.chance(weight_valid_percent);

    natural_length = (item.kind == KIND_UP) ? UP_BEATS : DOWN_BEATS;
    next_wt_tdata  = weight_tables[item.table_id].beat[weight_beat % weight_tables[item.table_id].beat.size()];
    next_wt_tlast  = (item.kind >= 0 && weight_beat == natural_length - 1 && item.extra_last != NO_LAST) ||
                     weight_beat == item.extra_last;
    next_wt_tuser  = (weight_beat == 0) ? head_user(item) : 16'h0;
  endfunction

  // ==================================================================
  // Activation source
  // ==================================================================

  function automatic void drive_act();
    act_item_t item;
    bit        holding;

    holding = act_valid && !act_fired;
    if (act_items.size() == 0 || (!offer_during_reset && !next_rst_n)) begin
      next_act_valid = 1'b0;
      return;
    end

    if (act_beat == 0 && act_items[0].start && act_restart_due) begin
      act_items[0].restart = 1'b1;
      act_restart_due      = 1'b0;
    end
    item = act_items[0];

    if (holding)
      next_act_valid = 1'b1;
    else if (item.serial == act_hold_serial && act_beat >= act_hold_beat)
      next_act_valid = 1'b0;
    else
      next_act_valid = random.chance(act_valid_percent);

    next_act_data    = act_tables[item.table_id].beat[act_beat % ACT_BEATS];
    next_act_start   = act_beat == 0 && item.start;
    next_act_restart = act_beat == 0 && item.restart;
    next_act_token   = (act_beat == 0) ? 10'(item.token) : 10'h0;

    // The last beat is taken at the next edge when act_ready is already high
    if (next_act_valid && item.start && item.length == ACT_BEATS && act_beat == ACT_BEATS - 1 &&
        act_ready === 1'b1 && next_rst_n)
      act_last_cycle[item.serial] = cycle + 1;
  endfunction

  // ==================================================================
  // Request source
  // ==================================================================

  function automatic void drive_request();
    request_item_t item;
    bit            holding;
    bit            due;

    holding = req_valid && !request_fired;
    if (request_items.size() == 0 || (!offer_during_reset && !next_rst_n)) begin
      next_req_valid = 1'b0;
      return;
    end

    if (request_restart_due) begin
      request_items[0].restart = 1'b1;
      request_restart_due      = 1'b0;
    end
    item = request_items[0];

    due = cycle >= item.not_before;
    if (item.anchor >= 0)
      due = act_last_cycle.exists(item.anchor) && cycle + 1 >= act_last_cycle[item.anchor] + longint'(item.offset);

    if (holding)
      next_req_valid = 1'b1;
    else
      next_req_valid = due && random.chance(request_valid_percent);

    next_req_token   = 10'(item.token);
    next_req_head    = 6'(item.head);
    next_req_restart = item.restart;
  endfunction

  // ==================================================================
  // AXI4-Lite master
  // ==================================================================

  function automatic void axi_resolve();
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;

    aw_fire = s_axil_awvalid && awready_seen;
    w_fire  = s_axil_wvalid && wready_seen;
    b_fire  = bvalid_seen && s_axil_bready;
    ar_fire = s_axil_arvalid && arready_seen;
    r_fire  = rvalid_seen && s_axil_rready;
    if (aw_fire || w_fire || b_fire || ar_fire || r_fire)
      progress_cycle = cycle;
    if (ctrl_age > 0)
      return;

    case (axi_state)
      AXI_WRITE: begin
        if (aw_fire)
          axi_address_done = 1'b1;
        if (w_fire)
          axi_data_done = 1'b1;
        if (axi_address_done && axi_data_done) begin
          axi_accept_cycle = cycle;
          axi_answered     = 1'b0;
          axi_state        = AXI_WAIT_B;
        end
      end
      AXI_WAIT_B: begin
        if (b_fire)
          axi_complete();
      end
      AXI_READ: begin
        if (ar_fire) begin
          axi_accept_cycle = cycle;
          axi_answered     = 1'b0;
          axi_state        = AXI_WAIT_R;
        end
      end
      AXI_WAIT_R: begin
        if (r_fire)
          axi_complete();
      end
      default: ;
    endcase
  endfunction

  function automatic void axi_sample();
    awready_seen = s_axil_awready === 1'b1;
    wready_seen  = s_axil_wready === 1'b1;
    arready_seen = s_axil_arready === 1'b1;
    bvalid_seen  = s_axil_bvalid === 1'b1;
    rvalid_seen  = s_axil_rvalid === 1'b1;
    if (ctrl_age > 0)
      return;
    if (axi_state == AXI_WAIT_B && bvalid_seen && !axi_answered) begin
      axi_answered = 1'b1;
      axi_check(int'(s_axil_bresp), 32'h0);
    end
    if (axi_state == AXI_WAIT_R && rvalid_seen && !axi_answered) begin
      axi_answered = 1'b1;
      axi_check(int'(s_axil_rresp), s_axil_rdata);
    end
  endfunction

  function automatic void axi_complete();
    axi_state      = AXI_IDLE;
    next_bready    = 1'b0;
    next_rready    = 1'b0;
  endfunction

  function automatic void axi_drive();
    if (ctrl_age > 0 || !next_ctrl_rst_n) begin
      next_awvalid = 1'b0;
      next_wvalid  = 1'b0;
      next_arvalid = 1'b0;
      next_bready  = 1'b0;
      next_rready  = 1'b0;
      return;
    end

    if (axi_state == AXI_IDLE && axi_ops.size() > 0 && cycle >= axi_ops[0].not_before) begin
      axi_current       = axi_ops.pop_front();
      axi_start_cycle   = cycle;
      axi_address_done  = 1'b0;
      axi_data_done     = 1'b0;
      axi_answered      = 1'b0;
      axi_address_delay = random.range(0, axi_delay_max);
      axi_data_delay    = random.range(0, axi_delay_max);
      axi_state         = axi_current.write ? AXI_WRITE : AXI_READ;
      next_awaddr       = axi_current.address;
      next_araddr       = axi_current.address;
      next_wdata        = axi_current.data;
      next_wstrb        = axi_current.strobe;
    end

    next_awvalid = axi_state == AXI_WRITE && !axi_address_done &&
                   cycle >= axi_start_cycle + 2 * axi_address_delay;
    next_wvalid  = axi_state == AXI_WRITE && !axi_data_done &&
                   cycle >= axi_start_cycle + 2 * axi_data_delay;
    next_arvalid = axi_state == AXI_READ &&
                   cycle >= axi_start_cycle + 2 * axi_address_delay;
    next_bready  = axi_state == AXI_WAIT_B && random.chance(axi_ready_percent);
    next_rready  = axi_state == AXI_WAIT_R && random.chance(axi_ready_percent);
  endfunction

  // ctrl_rst_n resets the master too: the access in flight is dropped
  // and the core side may or may not have carried it out.
  function automatic void axi_abandon();
    if (axi_state == AXI_IDLE)
      return;
    if (axi_current.write && !axi_answered)
      axi_effect_uncertain();
    if (!axi_answered)
      axi_resp[axi_current.id] = RESP_ABANDONED;
    axi_state    = AXI_IDLE;
  endfunction

  // With a the first edge that samples rst_n low and b the first that
  // samples it high again, STATUS and the page map are in reset from
  // a + 4 to b + 3. An access accepted from b + 4 on is apart from it.
  function automatic int axi_reset_case();
    longint fall;
    longint rise;
    foreach (core_falls[i]) begin
      fall = core_falls[i];
      rise = (i < core_rises.size()) ? core_rises[i] : cycle + 1000000;
      if (cycle < fall || axi_accept_cycle > rise + REGISTER_RESET_LAST)
        continue;
      if (axi_accept_cycle >= fall + REGISTER_RESET_FIRST)
        return RESET_ACCEPTED_IN;
      if (cycle < fall + REGISTER_RESET_FIRST)
        return RESET_BEFORE;
      return RESET_ANSWERED_IN;
    end
    return RESET_APART;
  endfunction

  function automatic void axi_effect_uncertain();
    int page;
    if (axi_current.address[11:8] == 4'h1 && axi_current.address[1:0] == 2'b00 &&
        axi_current.strobe == 4'hF) begin
      page = int'(axi_current.address[7:2]);
      model.map_add_candidate(page, {axi_current.data[31], axi_current.data[2:0]});
    end
    if (axi_current.address == ADDR_STATUS && axi_current.strobe == 4'hF)
      model.status_clear(axi_current.data[4:0], 1'b0);
  endfunction

  // Called at the first edge with BVALID or RVALID high
  function automatic void axi_check(int resp, logic [31:0] rdata);
    logic [11:0] address;
    bit          page_register;
    bit          status_register;
    bit          id_register;
    bit          in_map;
    bit          legal;
    int          reset_case;
    string       access;

    address         = axi_current.address;
    page_register   = address[11:8] == 4'h1 && address[1:0] == 2'b00;
    status_register = address == ADDR_STATUS;
    id_register     = address == ADDR_ID;
    in_map          = page_register || status_register || id_register;
    legal           = in_map && (!axi_current.write || axi_current.strobe == 4'hF);
    reset_case      = axi_reset_case();
    access          = $sformatf("%s 0x%03h accepted at %0d", axi_current.write ? "write to" : "read of",
                                address, axi_accept_cycle);

    axi_resp[axi_current.id]  = resp;
    axi_rdata[axi_current.id] = rdata;
    axi_answer_cycle          = cycle;

    // One ctrl_clk edge from acceptance to answer
    if (cycle != axi_accept_cycle + 2)
      error($sformatf("%s answered at %0d, expected at %0d", access, cycle, axi_accept_cycle + 2));

    // Outside the map, or a partial write
    if (!legal) begin
      if (resp != int'(RESP_SLVERR) || (!axi_current.write && rdata !== 32'h0))
        error($sformatf("%s with WSTRB %b: response %0d data 0x%08h, expected SLVERR and 0",
                        access, axi_current.strobe, resp, rdata));
      return;
    end

    // Met a core reset
    if (reset_case != RESET_APART) begin
      if (resp != int'(RESP_OKAY) && resp != int'(RESP_SLVERR))
        error($sformatf("%s during a core reset: response %0d", access, resp));
      if (reset_case == RESET_ACCEPTED_IN)
        error($sformatf("%s, inside the register reset from %0d to b + %0d: response %0d data 0x%08h",
                        access, core_falls[$] + REGISTER_RESET_FIRST, REGISTER_RESET_LAST, resp, rdata));
      if (reset_case == RESET_BEFORE && resp != int'(RESP_OKAY))
        error($sformatf("%s and answered at %0d, before the register reset from %0d: response %0d, expected OKAY",
                        access, cycle, core_falls[$] + REGISTER_RESET_FIRST, resp));
      if (reset_case == RESET_ANSWERED_IN && !id_register &&
          (resp != int'(RESP_SLVERR) || (!axi_current.write && rdata !== 32'h0)))
        error($sformatf("%s and answered at %0d, inside the register reset from %0d: response %0d data 0x%08h, expected SLVERR and 0",
                        access, cycle, core_falls[$] + REGISTER_RESET_FIRST, resp, rdata));
      if (id_register && resp != int'(RESP_OKAY))
        error($sformatf("%s around a core reset: response %0d data 0x%08h, expected OKAY", access, resp, rdata));
      if (id_register && !axi_current.write && resp == int'(RESP_OKAY) && rdata !== ID_VALUE)
        error($sformatf("%s reads 0x%08h, expected 0x%08h", access, rdata, ID_VALUE));
      if (reset_case == RESET_BEFORE && !axi_current.write && resp == int'(RESP_OKAY))
        reset_read_check(address, rdata, access);
      if (axi_current.write && resp == int'(RESP_OKAY) && reset_case == RESET_ACCEPTED_IN)
        axi_effect_uncertain();
      if (axi_current.write && resp == int'(RESP_OKAY))
        axi_reset_okay++;
      if (axi_current.write && resp == int'(RESP_SLVERR))
        axi_reset_error++;
      return;
    end

    if (resp != int'(RESP_OKAY)) begin
      error($sformatf("%s: response %0d, expected OKAY", access, resp));
      if (axi_current.write)
        axi_effect_uncertain();
      return;
    end
    if (axi_current.write) begin
      if (page_register)
        model.map_set(int'(address[7:2]), {axi_current.data[31], axi_current.data[2:0]});
      if (status_register)
        model.status_clear(axi_current.data[4:0], 1'b1);
      return;
    end
    if (id_register && rdata !== ID_VALUE)
      error($sformatf("ID reads 0x%08h, expected 0x%08h", rdata, ID_VALUE));
    if (status_register)
      model.status_observe(rdata);
    if (page_register)
      model.map_observe(int'(address[7:2]), rdata);
  endfunction

  // A read answered before the reset reached the registers returns them
  // as they stood then
  function automatic void reset_read_check(logic [11:0] address, logic [31:0] rdata, string access);
    int    page;
    bit    found;
    string text;

    if (address == ADDR_STATUS &&
        (rdata[31:5] != 0 || (rdata[4:0] & ~reset_status_possible) != 0 ||
         (rdata[4:0] & reset_status_required) != reset_status_required))
      error($sformatf("%s reads STATUS 0x%08h, expected bits 0x%02h set and none outside 0x%02h as rst_n found it",
                      access, rdata, reset_status_required, reset_status_possible));
    if (address[11:8] != 4'h1 || address[1:0] != 2'b00)
      return;
    page  = int'(address[7:2]);
    found = 1'b0;
    text  = "";
    foreach (reset_map[page][i]) begin
      found = found || reset_map[page][i] == {rdata[31], rdata[2:0]};
      text  = {text, (i > 0) ? " or " : "",
               $sformatf("0x%08h", {reset_map[page][i][3], 28'h0, reset_map[page][i][2:0]})};
    end
    if (rdata[30:3] != 0 || !found)
      error($sformatf("%s reads PAGE_MAP[%0d] 0x%08h, expected %s as rst_n found it", access, page, rdata, text));
  endfunction

  function automatic string axi_state_text();
    case (axi_state)
      AXI_WRITE:  return $sformatf("address %s, data %s", axi_address_done ? "taken" : "waiting",
                                   axi_data_done ? "taken" : "waiting");
      AXI_WAIT_B: return $sformatf("accepted at %0d, no BVALID", axi_accept_cycle);
      AXI_READ:   return "address waiting";
      AXI_WAIT_R: return $sformatf("accepted at %0d, no RVALID", axi_accept_cycle);
      default:    return "idle";
    endcase
  endfunction

  function automatic string reset_text();
    string text;
    text = "rst_n sampled low at edges";
    for (int i = (core_falls.size() > 3) ? core_falls.size() - 3 : 0; i < core_falls.size(); i++)
      text = {text, $sformatf(" %0d to %0s", core_falls[i],
                              (i < core_rises.size()) ? $sformatf("%0d", core_rises[i] - 1) : "now")};
    text = {text, ", ctrl_rst_n at"};
    for (int i = (ctrl_falls.size() > 3) ? ctrl_falls.size() - 3 : 0; i < ctrl_falls.size(); i++)
      text = {text, $sformatf(" %0d", ctrl_falls[i])};
    return text;
  endfunction

  // ==================================================================
  // Watchdogs
  // ==================================================================

  function automatic bit work_pending();
    return weight_items.size() > 0 || act_items.size() > 0 || request_items.size() > 0 ||
           axi_ops.size() > 0 || axi_state != AXI_IDLE || !model.idle();
  endfunction

  function automatic void watch();
    if (wt_tvalid && !weight_ready_seen && rst_n)
      weight_stall++;
    else
      weight_stall = 0;
    if (weight_stall > WEIGHT_STALL_CYCLES) begin
      error($sformatf("wt_tready low for %0d cycles with a beat waiting", weight_stall));
      end_run();
    end
    if (work_pending() && rst_n && ctrl_rst_n && cycle - progress_cycle > longint'(WATCHDOG_CYCLES)) begin
      error($sformatf("no transfer on any port for %0d cycles with work pending: %s",
                      cycle - progress_cycle, model.pending_text()));
      end_run();
    end
    if (!rst_n || !ctrl_rst_n)
      progress_cycle = cycle;
    if (cycle > cycle_limit) begin
      error($sformatf("run exceeded its limit of %0d cycles", cycle_limit));
      end_run();
    end
  endfunction

  // ==================================================================
  // Run end
  // ==================================================================

  function automatic void end_run();
    if (finished)
      return;
    finished = 1'b1;
    if (!model.idle())
      error($sformatf("run ended with %s", model.pending_text()));
    foreach (figures[i])
      $display("%s", figures[i]);
    $display("%0d result beats checked, %0d requests answered, %0d down groups, %0d errors",
             model.beats_checked, model.requests_done, model.groups_done, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void figure(string name, longint value);
    figures.push_back($sformatf("FIGURE %s %0d", name, value));
  endfunction

  // ==================================================================
  // Stimulus tables
  // ==================================================================

  function automatic int add_down_table(string name, byte weights []);
    weight_table table_entry;
    int          row_group;
    int          column_group;
    int          column;
    if (weight_table_ids.exists(name))
      return weight_table_ids[name];
    table_entry = new(DOWN_BEATS);
    for (int b = 0; b < DOWN_BEATS; b++) begin
      row_group    = b / 64;
      column_group = (b / 4) % 16;
      column       = b % 4;
      for (int slice = 0; slice < SLICES; slice++)
        for (int i = 0; i < 8; i++)
          table_entry.beat[b][64 * slice + 8 * i +: 8] =
            weights[(8 * row_group + i) * LATENT + 64 * slice + 4 * column_group + column];
    end
    weight_tables.push_back(table_entry);
    weight_table_ids[name] = weight_tables.size() - 1;
    return weight_tables.size() - 1;
  endfunction

  function automatic int add_up_table(string name, byte weights []);
    weight_table table_entry;
    int          row_group;
    int          column_group;
    int          column;
    if (weight_table_ids.exists(name))
      return weight_table_ids[name];
    table_entry = new(UP_BEATS);
    for (int b = 0; b < UP_BEATS; b++) begin
      column_group = b / 32;
      row_group    = (b / 4) % 8;
      column       = b % 4;
      for (int slice = 0; slice < SLICES; slice++)
        for (int i = 0; i < 8; i++)
          table_entry.beat[b][64 * slice + 8 * i +: 8] =
            weights[(64 * slice + 8 * row_group + i) * HEAD_WIDTH + 4 * column_group + column];
    end
    weight_tables.push_back(table_entry);
    weight_table_ids[name] = weight_tables.size() - 1;
    return weight_tables.size() - 1;
  endfunction

  function automatic int add_act_table(string name, byte x []);
    act_table table_entry;
    if (act_table_ids.exists(name))
      return act_table_ids[name];
    table_entry = new();
    for (int b = 0; b < ACT_BEATS; b++)
      for (int i = 0; i < 8; i++)
        table_entry.beat[b][8 * i +: 8] = x[(b % 4) * HIDDEN + 8 * (b / 4) + i];
    act_tables.push_back(table_entry);
    act_table_ids[name] = act_tables.size() - 1;
    return act_tables.size() - 1;
  endfunction

  // Generated data
  function automatic int down_hash();
    byte weights [];
    if (weight_table_ids.exists("down hash"))
      return weight_table_ids["down hash"];
    weights = new[HIDDEN * LATENT];
    for (int h = 0; h < HIDDEN; h++)
      for (int l = 0; l < LATENT; l++)
        weights[h * LATENT + l] = gen_value(1, h * LATENT + l);
    return add_down_table("down hash", weights);
  endfunction

  function automatic int up_hash(int head);
    byte   weights [];
    string name;
    name = $sformatf("up hash %0d", head);
    if (weight_table_ids.exists(name))
      return weight_table_ids[name];
    weights = new[LATENT * HEAD_WIDTH];
    for (int l = 0; l < LATENT; l++)
      for (int o = 0; o < HEAD_WIDTH; o++)
        weights[l * HEAD_WIDTH + o] = gen_value(16 + head, l * HEAD_WIDTH + o);
    return add_up_table(name, weights);
  endfunction

  function automatic int act_hash(int group);
    byte   x [];
    string name;
    name = $sformatf("act hash %0d", group);
    if (act_table_ids.exists(name))
      return act_table_ids[name];
    x = new[GROUP_TOKENS * HIDDEN];
    for (int t = 0; t < GROUP_TOKENS; t++)
      for (int h = 0; h < HIDDEN; h++)
        x[t * HIDDEN + h] = gen_value(1000 + 4 * group + t, h);
    return add_act_table(name, x);
  endfunction

  // ==================================================================
  // Pushing stimulus
  // ==================================================================

  function automatic int push_weight(int kind, int head, int count, int table_id, int length,
                                     bit start, bit restart, int extra_last);
    weight_item_t item;
    item.kind       = kind;
    item.head       = head;
    item.count      = count;
    item.start      = start;
    item.restart    = restart;
    item.table_id   = table_id;
    item.length     = length;
    item.extra_last = extra_last;
    item.serial     = weight_serial++;
    weight_items.push_back(item);
    return item.serial;
  endfunction

  function automatic int push_down(int table_id, int extra_last = -1, bit restart = 1'b0);
    return push_weight(KIND_DOWN, 0, 1, table_id, DOWN_BEATS, 1'b1, restart, extra_last);
  endfunction

  function automatic int push_up(int head, int count, int table_id, int extra_last = -1, bit restart = 1'b0);
    return push_weight(KIND_UP, head, count, table_id, UP_BEATS, 1'b1, restart, extra_last);
  endfunction

  // Beats without start where a block head is expected
  function automatic void push_weight_loose(int beats);
    void'(push_weight(-1, 0, 1, up_hash(0), beats, 1'b0, 1'b0, -1));
  endfunction

  function automatic int push_act(int table_id, int base, bit restart = 1'b0, int length = ACT_BEATS);
    act_item_t item;
    item.start    = 1'b1;
    item.restart  = restart;
    item.token    = base;
    item.table_id = table_id;
    item.length   = length;
    item.serial   = act_serial++;
    act_items.push_back(item);
    return item.serial;
  endfunction

  function automatic void push_act_loose(int beats);
    act_item_t item;
    item.start    = 1'b0;
    item.restart  = 1'b0;
    item.token    = 0;
    item.table_id = act_hash(99);
    item.length   = beats;
    item.serial   = act_serial++;
    act_items.push_back(item);
  endfunction

  function automatic int push_request(int token, int head, int anchor = -1, int offset = 0,
                                      longint not_before = 0, bit restart = 1'b0);
    request_item_t item;
    item.token      = token;
    item.head       = head;
    item.restart    = restart;
    item.not_before = not_before;
    item.anchor     = anchor;
    item.offset     = offset;
    item.serial     = request_serial++;
    request_items.push_back(item);
    return item.serial;
  endfunction

  function automatic int axi_post(bit write, logic [11:0] address, logic [31:0] data,
                                  logic [3:0] strobe = 4'hF, longint not_before = 0);
    axi_op_t op;
    op.write      = write;
    op.address    = address;
    op.data       = data;
    op.strobe     = strobe;
    op.not_before = not_before;
    op.id         = axi_next_id++;
    axi_ops.push_back(op);
    return op.id;
  endfunction

  // ==================================================================
  // Test thread tasks (rising edge of clk)
  // ==================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_axi(int id, output int resp, output logic [31:0] data);
    longint limit;
    limit = cycle + 2000;
    while (!axi_resp.exists(id)) begin
      @(posedge clk);
      if (cycle > limit) begin
        error($sformatf("AXI4-Lite %s 0x%03h started at %0d not answered in 2000 cycles (%s); %s",
                        axi_current.write ? "write to" : "read of", axi_current.address, axi_start_cycle,
                        axi_state_text(), reset_text()));
        end_run();
      end
    end
    resp = axi_resp[id];
    data = axi_rdata[id];
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output int resp,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    wait_axi(axi_post(1'b1, address, data, strobe), resp, unused);
  endtask

  task automatic axi_read(logic [11:0] address, output int resp, output logic [31:0] data);
    wait_axi(axi_post(1'b0, address, 32'h0), resp, data);
  endtask

  task automatic map_page(int page, int physical);
    int resp;
    axi_write(ADDR_PAGE_MAP + 12'(4 * page), 32'h8000_0000 | 32'(physical), resp);
  endtask

  task automatic unmap_page(int page);
    int resp;
    axi_write(ADDR_PAGE_MAP + 12'(4 * page), 32'h0, resp);
  endtask

  task automatic read_status(output logic [31:0] data);
    int resp;
    axi_read(ADDR_STATUS, resp, data);
  endtask

  task automatic clear_status(logic [4:0] mask);
    int resp;
    axi_write(ADDR_STATUS, 32'(mask), resp);
  endtask

  task automatic read_page(int page);
    int          resp;
    logic [31:0] data;
    axi_read(ADDR_PAGE_MAP + 12'(4 * page), resp, data);
  endtask

  function automatic bit sources_empty();
    return weight_items.size() == 0 && act_items.size() == 0 && request_items.size() == 0;
  endfunction

  task automatic wait_idle(int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (work_pending()) begin
      @(posedge clk);
      if (cycle > deadline) begin
        error($sformatf("work not finished in %0d cycles: %0d weight items, %0d activation items, %0d requests to send, %s",
                        limit, weight_items.size(), act_items.size(), request_items.size(), model.pending_text()));
        end_run();
      end
    end
  endtask

  task automatic wait_weight_beats(int serial, int beats, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (!(weight_items.size() > 0 && weight_items[0].serial == serial && weight_beat >= beats) &&
           !(weight_last_cycle.exists(serial))) begin
      @(posedge clk);
      if (cycle > deadline) begin
        error($sformatf("weight block %0d did not reach beat %0d in %0d cycles", serial, beats, limit));
        end_run();
      end
    end
  endtask

  // Both resets from time zero, then released together
  task automatic start_run();
    core_reset_at(0, 17);
    ctrl_reset_at(1, 8);
    wait_cycles(24);
  endtask

  // Latency of one request, or of a shared block from its last request
  function automatic longint latency(int first_item, int last_item, output longint from_first);
    int     first_serial;
    int     last_serial;
    longint beat_cycle;
    first_serial = request_model_serial[first_item];
    last_serial  = request_model_serial[last_item];
    beat_cycle   = model.first_result_cycle[first_serial];
    from_first   = beat_cycle - request_cycle[first_item];
    return beat_cycle - request_cycle[last_item];
  endfunction

  // ==================================================================
  // Tests
  // ==================================================================

  task automatic run_test();
    case (test_name)
      "workload":         test_workload();
      "latency":          test_latency();
      "r1_pairing":       test_r1_pairing();
      "r2_drain_race":    test_r2_drain_race();
      "r3_quant_corners": test_r3_quant_corners();
      "r5_csr_reset":     test_r5_csr_reset();
      "csr_reset_window": test_csr_reset_window();
      "r6_reframe":       test_r6_reframe();
      "resets":           test_resets();
      "backpressure":     test_backpressure();
      "framing":          test_framing();

      // ECO rounding
      "rounding_ties":    test_rounding_ties();

      default:            error($sformatf("no test named %s", test_name));
    endcase
  endtask

  function automatic void check_bar(string name, longint value, longint bar);
    figure(name, value);
    if (value > bar)
      error($sformatf("%s is %0d, above its bar of %0d", name, value, bar));
  endfunction

  // ------------------------------------------------------------------
  // Workload
  // ------------------------------------------------------------------

  task automatic load_expected_results(string name, int beats);
    int file;
    expected_file = {"tests/cases/", name, cases_suffix, ".hex"};
    for (int i = 0; i < 1024; i++)
      expected_lines[i] = '1;
    file = $fopen(expected_file, "r");
    if (file == 0) begin
      error($sformatf("%s is missing, so the results cannot be checked", expected_file));
      end_run();
      return;
    end
    $fclose(file);
    $readmemh(expected_file, expected_lines);
    expected_count = 0;
    while (expected_count < 1024 && expected_lines[expected_count] !== '1)
      expected_count++;
    if (expected_count != beats)
      error($sformatf("%s holds %0d beats, expected %0d", expected_file, expected_count, beats));
    expected_compare = 1'b1;
  endtask

  // Printed whatever the error count, since the expect-fail runs read it
  function automatic void check_expected_results();
    if (expected_index != expected_count)
      error($sformatf("%0d result beats compared with %s, expected %0d",
                      expected_index, expected_file, expected_count));
    if (expected_misses > 0) begin
      $display("%0d of %0d result elements differ from %s", expected_misses, 4 * expected_count, expected_file);
      error($sformatf("%0d result elements differ from %s", expected_misses, expected_file));
    end
  endfunction

  task automatic test_workload();
    int          bases [4]  = '{0, 4, 8, 16};
    int          tokens [6] = '{1, 5, 0, 6, 11, 17};
    int          heads [6]  = '{3, 7, 2, 2, 2, 2};
    int          down [4];
    int          groups [4];
    int          items [6];
    logic [31:0] status;
    longint      down_cycles;
    longint      single_cycles;
    longint      shared_cycles;

    cycle_limit = 180000;
    load_expected_results("workload_results", 6 * COLUMN_GROUPS);
    start_run();
    map_page(0, 5);
    map_page(1, 2);

    for (int g = 0; g < 4; g++) begin
      down[g]   = push_down(down_hash());
      groups[g] = push_act(act_hash(g), bases[g]);
    end
    void'(push_up(3, 1, up_hash(3)));
    void'(push_up(7, 1, up_hash(7)));
    void'(push_up(2, 4, up_hash(2)));
    for (int r = 0; r < 6; r++)
      items[r] = push_request(tokens[r], heads[r], groups[3], r + 1);

    wait_idle(170000);
    read_status(status);

    check_expected_results();

    down_cycles   = (weight_first_cycle[down[3]] - weight_first_cycle[down[1]] + 7) / 8;
    single_cycles = model.last_result_cycle[request_model_serial[items[1]]] -
                    model.last_result_cycle[request_model_serial[items[0]]];
    // Block to block, each at the column group 31 beat of its first request
    shared_cycles = (model.last_result_cycle[request_model_serial[items[2]]] -
                     model.last_result_cycle[request_model_serial[items[1]]] + 3) / 4;
    note($sformatf("down blocks 1 and 3 started at %0d and %0d; last result beats of the up blocks at %0d, %0d and %0d",
                   weight_first_cycle[down[1]], weight_first_cycle[down[3]],
                   model.last_result_cycle[request_model_serial[items[0]]],
                   model.last_result_cycle[request_model_serial[items[1]]],
                   model.last_result_cycle[request_model_serial[items[2]]]));
    note($sformatf("requests accepted at %0d %0d %0d %0d %0d %0d, first result beats at %0d %0d %0d",
                   request_cycle[items[0]], request_cycle[items[1]], request_cycle[items[2]],
                   request_cycle[items[3]], request_cycle[items[4]], request_cycle[items[5]],
                   model.first_result_cycle[request_model_serial[items[0]]],
                   model.first_result_cycle[request_model_serial[items[1]]],
                   model.first_result_cycle[request_model_serial[items[2]]]));
    check_bar("down_cycles_per_token", down_cycles, 8192);
    check_bar("up_cycles_per_vector", single_cycles, 1024);
    check_bar("up_shared_cycles_per_vector", shared_cycles, 256);
  endtask

  // ------------------------------------------------------------------
  // First-result latency
  // ------------------------------------------------------------------

  task automatic test_latency();
    int     heads [6]  = '{20, 21, 22, 23, 24, 25};
    int     counts [6] = '{1, 1, 2, 3, 4, 1};
    int     tokens [6][4] = '{'{0, 0, 0, 0}, '{3, 0, 0, 0}, '{1, 2, 0, 0}, '{0, 1, 2, 0},
                             '{3, 2, 1, 0}, '{2, 0, 0, 0}};
    int     items [4];
    int     block;
    longint from_last;
    longint from_first;
    longint worst;

    cycle_limit = 80000;
    start_run();
    map_page(0, 1);
    void'(push_down(down_hash()));
    void'(push_act(act_hash(7), 0));
    wait_idle(40000);
    wait_cycles(1100);

    worst = 0;
    for (int c = 0; c < 6; c++) begin
      // The block waits at the front of the weight buffer for its requests
      block = push_up(heads[c], counts[c], up_hash(heads[c]));
      wait_weight_beats(block, 1, 3000);
      wait_cycles(700);
      for (int r = 0; r < counts[c]; r++)
        items[r] = push_request(tokens[c][r], heads[c], -1, 0, cycle);
      wait_idle(4000);

      from_last = latency(items[0], items[counts[c] - 1], from_first);
      note($sformatf("head %0d, %0d requests: first result %0d cycles after the last request, %0d after the first",
                     heads[c], counts[c], from_last, from_first));
      if (from_first > 48)
        error($sformatf("first request of the block for head %0d waited %0d cycles for its first result",
                        heads[c], from_first));
      if (from_last > worst)
        worst = from_last;
      wait_cycles(50);
    end
    check_bar("first_result_cycles", worst, 48);
  endtask

  // ------------------------------------------------------------------
  // R1: pairing of up blocks and requests
  // ------------------------------------------------------------------

  task automatic test_r1_pairing();
    logic [31:0] status;
    int          items [6];
    int          first_wait;

    cycle_limit = 80000;
    start_run();
    map_page(0, 3);
    void'(push_down(down_hash()));
    void'(push_act(act_hash(8), 0));
    wait_idle(40000);

    // Head 5's block arrives ahead of head 3's
    void'(push_request(1, 3));
    void'(push_request(2, 5));
    wait_cycles(20);
    void'(push_up(5, 1, up_hash(5)));
    void'(push_up(3, 1, up_hash(3)));
    wait_idle(5000);
    read_status(status);
    clear_status(5'h01);
    read_status(status);

    // One of four requests names another head
    void'(push_up(9, 4, up_hash(9)));
    void'(push_request(0, 9, -1, 0, cycle));
    void'(push_request(1, 9, -1, 0, cycle));
    void'(push_request(2, 4, -1, 0, cycle));
    void'(push_request(3, 9, -1, 0, cycle));
    wait_idle(5000);
    read_status(status);
    clear_status(5'h01);

    // Four single blocks waiting, then four requests in consecutive cycles
    for (int h = 10; h < 14; h++)
      void'(push_up(h, 1, up_hash(h)));
    wait_cycles(1500);
    for (int r = 0; r < 4; r++)
      items[r] = push_request(r, 10 + r, -1, 0, cycle);
    wait_idle(8000);
    for (int r = 1; r < 4; r++)
      if (request_cycle[items[r]] != request_cycle[items[r - 1]] + 1)
        error($sformatf("request %0d accepted at %0d, not in the cycle after the previous one at %0d",
                        r, request_cycle[items[r]], request_cycle[items[r - 1]]));

    // Six requests ahead of their blocks fill the queue
    for (int r = 0; r < 6; r++)
      items[r] = push_request(r % 4, 30 + r, -1, 0, cycle);
    wait_cycles(200);
    first_wait = request_items.size();
    if (first_wait != 2)
      error($sformatf("%0d of six requests wait with no block to pair, expected 2 beyond the queue of 4",
                      first_wait));
    for (int r = 0; r < 6; r++)
      void'(push_up(30 + r, 1, up_hash(30 + r)));
    wait_idle(10000);
    read_status(status);
  endtask

  // ------------------------------------------------------------------
  // R2: requests racing the drain
  // ------------------------------------------------------------------

  task automatic test_r2_drain_race();
    int offsets [3][4] = '{'{0, 1, 2, 3}, '{15, 35, 55, 75}, '{30, 50, 65, 80}};
    int tokens [3][4]  = '{'{3, 2, 1, 0}, '{3, 0, 1, 2}, '{0, 3, 2, 1}};
    int groups [3];
    int items [3][4];
    int head;
    logic [31:0] status;

    cycle_limit = 250000;
    start_run();
    map_page(0, 0);

    // Every group rewrites tokens 0 to 3, so a stale latent shows
    for (int g = 0; g < 3; g++) begin
      void'(push_down(down_hash()));
      groups[g] = push_act(act_hash(10 + g), 0);
      for (int r = 0; r < 4; r++) begin
        head = 40 + 4 * g + r;
        void'(push_up(head, 1, up_hash(head)));
        items[g][r] = push_request(tokens[g][r], head, groups[g], offsets[g][r]);
      end
    end
    wait_idle(125000);
    read_status(status);

    for (int g = 0; g < 3; g++)
      for (int r = 0; r < 4; r++)
        if (request_cycle[items[g][r]] - act_last_cycle[groups[g]] != longint'(offsets[g][r]))
          note($sformatf("group %0d token %0d: request accepted %0d cycles after the last activation beat, planned %0d",
                         g, tokens[g][r], request_cycle[items[g][r]] - act_last_cycle[groups[g]],
                         offsets[g][r]));

    s3_go = 1'b1;
    wait (s3_done);
  endtask

  // ------------------------------------------------------------------
  // R3: quantizer corners
  // ------------------------------------------------------------------

  localparam int CORNER_ZERO     = 0;
  localparam int CORNER_SMALL    = 1;
  localparam int CORNER_E1       = 2;
  localparam int CORNER_E5       = 3;
  localparam int CORNER_E10      = 4;
  localparam int CORNER_E17      = 5;
  localparam int CORNER_POWER    = 6;
  localparam int CORNER_NEGATIVE = 7;
  localparam int CORNER_RANDOM   = 8;
  localparam int CORNER_LAST_MAX = 9;

  function automatic int mix(int salt, int index);
    return {gen_value(600 + salt, 4 * index), gen_value(600 + salt, 4 * index + 1),
            gen_value(600 + salt, 4 * index + 2), gen_value(600 + salt, 4 * index + 3)};
  endfunction

  // Random value below 2^bits in magnitude
  function automatic int bounded(int salt, int index, int bits);
    int value;
    value = mix(salt, index) & ((1 << bits) - 1);
    return mix(salt, index + 1000)[31] ? -value : value;
  endfunction

  function automatic int corner_target(int kind, int i, int salt);
    int sign;
    int k;
    sign = (i % 2 == 1) ? -1 : 1;
    case (kind)
      CORNER_ZERO:
        return 0;
      CORNER_SMALL: begin
        if (i == 0) return 127;
        if (i == 1) return -127;
        return ((i * 37 + salt) % 255) - 127;
      end
      CORNER_E1: begin
        if (i == 0) return 255;
        if (i == 1) return -255;
        if (i == 2) return 128;
        if (i == 3) return -128;
        if (i == 4) return 254;
        return sign * (2 * ((i * 13 + salt) % 127) + 1);
      end
      CORNER_E5: begin
        if (i == 0) return 4095;
        if (i == 1) return -4080;
        if (i == 2) return 4064;
        if (i == 3) return -4064;
        if (i == 4) return 16;
        if (i == 5) return -16;
        if (i == 6) return 48;
        k = (i * 29 + salt) % 126;
        return sign * (32 * k + 15 + (i % 3));
      end
      CORNER_E10: begin
        if (i == 0) return 131071;
        if (i == 1) return -130560;
        if (i == 2) return 1536;
        if (i == 3) return -2560;
        k = (i * 53 + salt) % 126;
        return sign * (1024 * k + 511 + (i % 3));
      end
      CORNER_E17: begin
        if (i == 0) return 16711680;
        if (i == 1) return -16580608;
        if (i == 2) return 196608;
        if (i == 3) return -327680;
        return bounded(salt, i, 23) + bounded(salt, i + 50, 22);
      end
      CORNER_POWER: begin
        if (i == 0) return 1048576;
        if (i == 1) return -1048576;
        if (i == 2) return 1048575;
        if (i == 3) return 8192;
        if (i == 4) return -8192;
        if (i == 5) return 24576;
        if (i == 6) return 40960;
        if (i == 7) return -40960;
        return bounded(salt, i, 20);
      end
      CORNER_NEGATIVE: begin
        if (i == 5) return -131072;
        if (i == 6) return 131071;
        return bounded(salt, i, 17);
      end
      CORNER_RANDOM:
        return bounded(salt, i, 1 + (salt * 7) % 24);
      default: begin
        if (i == 31) return -(32768 + (salt * 97) % 30000);
        if (i == 30) return 32767;
        return bounded(salt, i, 14);
      end
    endcase
  endfunction

  // Each token owns 1,024 hidden rows, so its sums can be set column by
  // column: 1,023 rows of -128 and one row of 1.
  task automatic build_corner_group(output int down_id, output int act_id);
    int  kinds [9] = '{CORNER_ZERO, CORNER_SMALL, CORNER_E1, CORNER_E5, CORNER_E10, CORNER_E17,
                       CORNER_POWER, CORNER_NEGATIVE, CORNER_RANDOM};
    byte weights [];
    byte x [];
    int  kind;
    int  target;
    int  multiple;
    int  fine;
    int  total;
    int  quotient;
    int  remainder;

    weights = new[HIDDEN * LATENT];
    x       = new[GROUP_TOKENS * HIDDEN];
    for (int i = 0; i < HIDDEN * LATENT; i++)
      weights[i] = 0;
    for (int i = 0; i < GROUP_TOKENS * HIDDEN; i++)
      x[i] = 0;

    for (int t = 0; t < GROUP_TOKENS; t++) begin
      for (int h = 0; h < 1023; h++)
        x[t * HIDDEN + 1024 * t + h] = -128;
      x[t * HIDDEN + 1024 * t + 1023] = 1;
      for (int l = 0; l < LATENT; l++) begin
        kind     = (t == 3 && (l / 32) % 2 == 1) ? CORNER_LAST_MAX : kinds[(16 * t + l / 32) % 9];
        target   = corner_target(kind, l % 32, 16 * t + l / 32);
        multiple = (target + 64) >>> 7;
        fine     = target - 128 * multiple;
        total    = -multiple;
        quotient = total / 1023;
        if (total % 1023 != 0 && total < 0)
          quotient--;
        remainder = total - 1023 * quotient;
        if (quotient < -128 || quotient + (remainder > 0 ? 1 : 0) > 127)
          error($sformatf("corner target %0d of token %0d column %0d cannot be built", target, t, l));
        for (int h = 0; h < 1023; h++)
          weights[(1024 * t + h) * LATENT + l] = byte'(quotient + ((h < remainder) ? 1 : 0));
        weights[(1024 * t + 1023) * LATENT + l] = byte'(fine);
      end
    end
    down_id = add_down_table("down corner", weights);
    act_id  = add_act_table("act corner", x);
  endtask

  // Largest sums, an all-zero token, and the maximum of every odd block
  // of token 3 in its last column
  task automatic build_extreme_group(output int down_id, output int act_id);
    byte weights [];
    byte x [];
    int  column;
    byte value;

    weights = new[HIDDEN * LATENT];
    x       = new[GROUP_TOKENS * HIDDEN];
    for (int h = 0; h < HIDDEN; h++) begin
      x[0 * HIDDEN + h] = -128;
      x[1 * HIDDEN + h] = 0;
      x[2 * HIDDEN + h] = 127;
      x[3 * HIDDEN + h] = (h == HIDDEN - 1) ? 1 : 0;
    end
    for (int h = 0; h < HIDDEN; h++)
      for (int l = 0; l < LATENT; l++) begin
        column = l % 32;
        if ((l / 32) % 2 == 0) begin
          case (column % 4)
            0:       value = -128;
            1:       value = 127;
            2:       value = (h < HIDDEN / 2) ? -128 : 127;
            default: value = gen_value(77, h * LATENT + l);
          endcase
        end else if (h < HIDDEN - 1) begin
          value = gen_value(78, h * LATENT + l);
        end else begin
          value = (column == 31) ? -128 : byte'(int'(gen_value(79, l)) % 101);
        end
        weights[h * LATENT + l] = value;
      end
    down_id = add_down_table("down extreme", weights);
    act_id  = add_act_table("act extreme", x);
  endtask

  // Output o draws only on scale block o/8, so every latent shows in
  // eight outputs without being lost in the binary32 rounding.
  function automatic int up_diagonal(int head);
    byte weights [];
    byte value;
    weights = new[LATENT * HEAD_WIDTH];
    for (int l = 0; l < LATENT; l++)
      for (int o = 0; o < HEAD_WIDTH; o++) begin
        value = gen_value(16 + head, l * HEAD_WIDTH + o);
        if (value == 0)
          value = 1;
        weights[l * HEAD_WIDTH + o] = (l / 32 == o / 8) ? value : 8'sd0;
      end
    return add_up_table($sformatf("up diagonal %0d", head), weights);
  endfunction

  // Token 0 of the corner group holds q = 64 at scale 14 in latent 192,
  // and q = -15 and 22 at scale 0 in latents 35 and 36. Outputs 0, 1 and 3
  // then sum to 24 ones and a half, which rounds up into the exponent, and
  // output 2 to a tie that rounds down to even.
  function automatic int up_carry();
    byte weights [];
    int  columns [4][3] = '{'{32, 3, 2}, '{-32, -3, -2}, '{32, 9, 6}, '{64, 6, 4}};
    weights = new[LATENT * HEAD_WIDTH];
    foreach (weights[i])
      weights[i] = 0;
    for (int o = 0; o < 4; o++) begin
      weights[192 * HEAD_WIDTH + o] = byte'(columns[o][0]);
      weights[35 * HEAD_WIDTH + o]  = byte'(columns[o][1]);
      weights[36 * HEAD_WIDTH + o]  = byte'(columns[o][2]);
    end
    return add_up_table("up carry", weights);
  endfunction

  task automatic test_r3_quant_corners();
    int          corner_down;
    int          corner_act;
    int          extreme_down;
    int          extreme_act;
    logic [31:0] status;

    cycle_limit = 80000;
    build_corner_group(corner_down, corner_act);
    build_extreme_group(extreme_down, extreme_act);
    start_run();

    // Physical pages 6 and 4 differ only in page bit 1, and both groups
    // fill slots 0 to 3. If that address bit sticks in a latent or scale
    // bank, the second drain overwrites the first group's words.
    map_page(0, 6);
    map_page(1, 4);

    void'(push_down(corner_down));
    void'(push_act(corner_act, 0));
    void'(push_down(extreme_down));
    void'(push_act(extreme_act, 16));
    void'(push_up(9, 4, up_diagonal(9)));
    void'(push_up(9, 4, up_diagonal(9)));
    for (int t = 0; t < 4; t++)
      void'(push_request(t, 9));
    for (int t = 16; t < 20; t++)
      void'(push_request(t, 9));

    // Full weights mix block scales from 0 to 17 in one sum, so results
    // carry more than 24 significant bits and binary32 rounds them.
    void'(push_up(10, 4, up_hash(10)));
    for (int t = 0; t < 4; t++)
      void'(push_request(t, 10));

    // Conversion carry into the exponent
    void'(push_up(12, 1, up_carry()));
    void'(push_request(0, 12));
    wait_idle(75000);
    read_status(status);

    if (model.latent_q[96][192] != 64 || model.latent_e[96][6] != 14 || model.latent_q[96][35] != -15 ||
        model.latent_q[96][36] != 22 || model.latent_e[96][1] != 0)
      error("token 0 of the corner group does not hold the latents that the carry columns assume");
    if (to_binary32(64'd33554431) != 32'h4C00_0000 || to_binary32(-64'sd33554431) != 32'hCC00_0000 ||
        to_binary32(64'd33554429) != 32'h4BFF_FFFE || to_binary32(64'd67108862) != 32'h4C80_0000)
      error("reference binary32 conversion is wrong at the exponent carry");
  endtask

  // ------------------------------------------------------------------
  // R5: page-map writes around rst_n
  // ------------------------------------------------------------------

  function automatic logic [11:0] page_address(int page);
    return ADDR_PAGE_MAP + 12'(4 * page);
  endfunction

  task automatic test_r5_csr_reset();
    int          entry;
    int          id;
    int          resp;
    logic [31:0] data;
    longint      start;
    longint      release_cycle;
    int          pages [4] = '{61, 62, 63, 60};
    logic [31:0] status;
    int          follow;
    longint      accepted;
    int          crossed = 0;

    cycle_limit = 40000;
    start_run();
    entry = 0;

    for (int phase = 0; phase < 2; phase++) begin
      // Writes started in each control cycle around the fall of rst_n
      for (int offset = -4; offset <= 6; offset++) begin
        start = ctrl_step(cycle + 12);
        id    = axi_post(1'b1, page_address(entry), 32'h8000_0000 | 32'(entry % 8), 4'hF, start);
        core_reset_at(start + longint'(phase) - 2 * longint'(offset), 10);
        wait_axi(id, resp, data);
        note($sformatf("write started at %0d, rst_n sampled low from %0d: accepted at %0d, response %0d at %0d",
                       start, start + longint'(phase) - 2 * longint'(offset) + 1, axi_accept_cycle, resp,
                       axi_answer_cycle));
        wait_cycles(40);
        read_page(entry);
        entry++;
      end

      // Writes started in each control cycle around the rise of rst_n
      for (int offset = -4; offset <= 4; offset++) begin
        release_cycle = ctrl_step(cycle + 40) + longint'(phase);
        core_reset_at(release_cycle - 20, 20);
        id = axi_post(1'b1, page_address(entry), 32'h8000_0000 | 32'(entry % 8), 4'hF,
                      ctrl_step(release_cycle + 2 * offset));
        wait_axi(id, resp, data);
        note($sformatf("write started at %0d, rst_n sampled high from %0d: accepted at %0d, response %0d at %0d",
                       ctrl_step(release_cycle + 2 * offset), core_rises[$], axi_accept_cycle, resp,
                       axi_answer_cycle));
        if (resp != int'(RESP_OKAY))
          error($sformatf("write started %0d control cycles from the release of rst_n answered %0d",
                          offset, resp));
        wait_cycles(10);
        read_page(entry);
        entry++;
      end

      // Reads started around the fall of rst_n
      map_page(50, 5);
      for (int offset = -3; offset <= 4; offset++) begin
        start = ctrl_step(cycle + 12);
        id    = axi_post(1'b0, page_address(50), 32'h0, 4'hF, start);
        core_reset_at(start + longint'(phase) - 2 * longint'(offset), 9);
        wait_axi(id, resp, data);
        wait_cycles(30);
        map_page(50, 5);
      end
    end

    // An access accepted as rst_n falls, with the next one queued so that
    // it is accepted as soon as the readies reopen. A late reply would
    // show in that read as the old entry or a second response.
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        map_page(50, 5);
        start  = ctrl_step(cycle + 12);
        id     = axi_post(kind == 1, page_address(50), 32'h8000_0006, 4'hF, start);
        follow = axi_post(1'b0, page_address(50), 32'h0, 4'hF, start);
        core_reset_at(start + longint'(offset), 8);
        wait_axi(id, resp, data);
        accepted = axi_accept_cycle;
        wait_axi(follow, resp, data);
        note($sformatf("%s accepted at %0d, rst_n sampled low from %0d to %0d: response %0d; next read accepted at %0d, response %0d data 0x%08h",
                       (kind == 1) ? "write" : "read", accepted, core_falls[$], core_rises[$] - 1,
                       axi_resp[id], axi_accept_cycle, resp, data));
        if (accepted < core_falls[$] + 2 && axi_accept_cycle >= core_rises[$] + 2) begin
          crossed++;
          if (resp != int'(RESP_OKAY))
            error($sformatf("read accepted at %0d, after the reset that met the access accepted at %0d: response %0d, expected OKAY",
                            axi_accept_cycle, accepted, resp));
        end
        wait_cycles(10);
      end

    note($sformatf("%0d accesses accepted before rst_n acted were followed by a read accepted after it", crossed));
    if (crossed == 0)
      error("no access was accepted before rst_n acted with its next read accepted after the reset");

    // Writes held back by the reset reach the map that requests use
    release_cycle = ctrl_step(cycle + 40);
    core_reset_at(release_cycle - 20, 20);
    for (int p = 0; p < 3; p++)
      void'(axi_post(1'b1, page_address(pages[p]), 32'h8000_0000 | 32'(p + 1), 4'hF,
                     ctrl_step(release_cycle - 6)));
    wait_cycles(120);
    void'(push_up(11, 4, up_hash(11)));
    for (int p = 0; p < 4; p++)
      void'(push_request(16 * pages[p] + p, 11));
    wait_idle(4000);
    for (int page = 0; page < PAGES; page++)
      read_page(page);
    read_status(status);
    note($sformatf("writes that met a core reset: %0d answered OKAY, %0d SLVERR", axi_reset_okay, axi_reset_error));
  endtask

  // ------------------------------------------------------------------
  // Register accesses offered just before rst_n falls
  // ------------------------------------------------------------------

  localparam int WINDOW_KINDS = 6;

  // One weight beat with TLAST where it does not end a block, which sets
  // STATUS bit 3. It heads a block when the stream waits for a head.
  function automatic int push_tlast_beat();
    if (model.weight_state == FRAME_BODY)
      return push_weight(-1, 0, 1, up_hash(0), 1, 1'b0, 1'b0, 0);
    return push_weight(KIND_UP, 0, 1, up_hash(0), 1, 1'b1, 1'b0, 0);
  endfunction

  // With a the first edge that samples rst_n low and b the first that
  // samples it high again, the registers are in reset from a + 4 to b + 3.
  // Every access starts with STATUS bit 3 set. With the longer reset the
  // weight stream's restart head carries TLAST and is offered through the
  // reset, so that the bit is set again as soon as the stream reopens.
  task automatic csr_reset_window();
    int          lengths [2]          = '{8, 13};
    string       kinds [WINDOW_KINDS] = '{"PAGE_MAP write", "PAGE_MAP read", "STATUS read", "STATUS write",
                                          "ID read", "ID write"};
    int          page;
    bit          write;
    bit          core_register;
    bit          refill;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] expected;
    logic [31:0] status;
    longint      start;
    longint      offered;
    longint      fall;
    longint      rise;
    longint      accepted;
    longint      answered;
    longint      limit;
    longint      beat_cycle;
    int          beat;
    int          id;
    int          resp;
    logic [31:0] data;
    int          outcome;
    bit          status_free;
    int          served_before     = 0;
    int          refused           = 0;
    int          id_answered_in    = 0;
    int          served_after      = 0;
    int          status_after_free = 0;

    cycle_limit = 40000;
    start_run();

    foreach (lengths[l])
      for (int kind = 0; kind < WINDOW_KINDS; kind++)
        for (int offset = 0; offset < 8; offset++) begin
          page          = 32 + offset;
          write         = kind == 0 || kind == 3 || kind == 5;
          core_register = kind < 4;
          refill        = l == 1;
          address       = (kind < 2) ? page_address(page) : (kind < 4) ? ADDR_STATUS : ADDR_ID;
          case (kind)
            0:       value = 32'h8000_0000 | 32'((offset + 3) % 8);
            3:       value = 32'h1F;
            5:       value = 32'hFFFF_FFFF;
            default: value = 32'h0;
          endcase
          case (kind)
            0, 1:    prior = 32'h8000_0000 | 32'(offset % 8);
            2, 3:    prior = 32'h1 << STATUS_WT_FRAMING;
            default: prior = ID_VALUE;
          endcase

          // STATUS bit 3 set and seen
          void'(push_tlast_beat());
          while (weight_items.size() > 0)
            @(posedge clk);
          wait_cycles(20);
          read_status(status);
          if (kind < 2)
            map_page(page, offset % 8);

          // Access and reset, offset edges apart
          start      = ctrl_step(cycle + 12);
          offered    = start + 2;
          fall       = offered + longint'(offset);
          rise       = fall + longint'(lengths[l]);
          id         = axi_post(write, address, value, 4'hF, start);
          beat       = -1;
          beat_cycle = -1;
          core_reset_at(fall - 1, lengths[l]);

          // The step before an even edge holds the readies that the next
          // ctrl_clk edge samples, so they are checked there. The model
          // sets STATUS bits as the beat is taken, but a read need not see
          // bit 3 until 16 cycles later.
          limit = cycle + 400;
          while (!axi_resp.exists(id) || cycle < rise + 4 || (refill && beat_cycle < 0)) begin
            @(posedge clk);
            if (cycle % 2 == 0 && cycle + 1 >= fall + 4 && cycle + 1 <= rise + 5 &&
                (awready_seen || wready_seen || arready_seen))
              error($sformatf("ready high at ctrl_clk edge %0d, with the register port closed from %0d to %0d",
                              cycle + 1, fall + 4, rise + 5));
            if (refill && beat < 0 && cycle > fall) begin
              offer_during_reset = 1'b1;
              beat = push_weight(KIND_UP, 0, 1, up_hash(0), 1, 1'b1, 1'b0, 0);
            end
            if (beat >= 0 && beat_cycle < 0 && weight_head_cycle.exists(beat)) begin
              beat_cycle         = weight_head_cycle[beat];
              offer_during_reset = 1'b0;
              model.status_clear(5'(1 << STATUS_WT_FRAMING), 1'b0);
            end
            if (cycle > limit) begin
              error($sformatf("%s offered at %0d not answered, or restart beat not taken, in 400 cycles (%s); %s",
                              kinds[kind], offered, axi_state_text(), reset_text()));
              end_run();
            end
          end
          resp     = axi_resp[id];
          data     = axi_rdata[id];
          accepted = axi_accept_cycle;
          answered = axi_answer_cycle;
          note($sformatf("%s offered at %0d, rst_n sampled low from %0d to %0d: accepted at %0d, response %0d at %0d, data 0x%08h",
                         kinds[kind], offered, fall, rise - 1, accepted, resp, answered, data));
          if (refill)
            note($sformatf("restart head with TLAST taken at %0d", beat_cycle));

          // Acceptance
          if (accepted >= fall + 4 && accepted <= rise + 3)
            error($sformatf("%s accepted at %0d, inside the register reset from %0d to %0d",
                            kinds[kind], accepted, fall + 4, rise + 3));
          else if (accepted >= fall + 4 && accepted < rise + 6)
            error($sformatf("%s waited through the register reset from %0d to %0d and was accepted at %0d, before %0d",
                            kinds[kind], fall + 4, rise + 3, accepted, rise + 6));

          // Outcome by the edges of acceptance and answer
          if (answered < fall + 4) begin
            outcome = RESET_BEFORE;
            served_before++;
          end else if (accepted < fall + 4) begin
            outcome = RESET_ANSWERED_IN;
            if (core_register)
              refused++;
            else
              id_answered_in++;
          end else begin
            outcome = RESET_APART;
            served_after++;
          end
          if (outcome == RESET_ANSWERED_IN && core_register) begin
            if (resp != int'(RESP_SLVERR) || (!write && data !== 32'h0))
              error($sformatf("%s accepted at %0d and answered at %0d, after the registers entered reset at %0d: response %0d data 0x%08h, expected SLVERR and 0",
                              kinds[kind], accepted, answered, fall + 4, resp, data));
          end else if (resp != int'(RESP_OKAY)) begin
            error($sformatf("%s accepted at %0d and answered at %0d, with the register reset from %0d to %0d: response %0d, expected OKAY",
                            kinds[kind], accepted, answered, fall + 4, rise + 3, resp));
          end

          // A STATUS read served just after the reset may or may not see
          // bit 3 from the restart head yet, so both values are accepted.
          status_free = kind == 2 && outcome == RESET_APART && refill;
          if (outcome == RESET_BEFORE || !core_register)
            expected = prior;
          else
            expected = 32'h0;
          if (status_free)
            status_after_free++;
          if (!write && resp == int'(RESP_OKAY) &&
              !(data === expected || (status_free && data === prior)))
            error($sformatf("%s accepted at %0d reads 0x%08h, expected 0x%08h%s", kinds[kind], accepted, data,
                            expected, status_free ? $sformatf(" or 0x%08h", prior) : ""));

          // A clearing write answered from the restart head's edge on may
          // land before or after the bit is set, so both outcomes are accepted.
          if (refill) begin
            while (cycle < beat_cycle + 16)
              @(posedge clk);
            status_free = kind == 3 && resp == int'(RESP_OKAY) && answered >= beat_cycle;
            if (status_free)
              model.status_maybe(STATUS_WT_FRAMING);
            else
              model.status_set(STATUS_WT_FRAMING);
          end

          // Registers after the reset
          if (fall != core_falls[$] || rise != core_rises[$])
            error($sformatf("rst_n sampled low from %0d to %0d, scheduled from %0d to %0d",
                            core_falls[$], core_rises[$] - 1, fall, rise - 1));
          expected = refill ? 32'h1 << STATUS_WT_FRAMING : 32'h0;
          axi_read(ADDR_STATUS, resp, data);
          if (resp != int'(RESP_OKAY) || !(data === expected || (status_free && data === 32'h0)))
            error($sformatf("STATUS read back after the %s accepted at %0d: response %0d data 0x%08h, expected OKAY and 0x%08h%s",
                            kinds[kind], accepted, resp, data, expected, status_free ? " or 0" : ""));
          if (kind < 2) begin
            expected = (kind == 0 && outcome == RESET_APART && axi_resp[id] == int'(RESP_OKAY)) ? value : 32'h0;
            axi_read(address, resp, data);
            if (resp != int'(RESP_OKAY) || data !== expected)
              error($sformatf("PAGE_MAP[%0d] read back after the %s accepted at %0d: response %0d data 0x%08h, expected OKAY and 0x%08h",
                              page, kinds[kind], accepted, resp, data, expected));
          end
          if (!core_register) begin
            axi_read(ADDR_ID, resp, data);
            if (resp != int'(RESP_OKAY) || data !== ID_VALUE)
              error($sformatf("ID read back after the %s accepted at %0d: response %0d data 0x%08h",
                              kinds[kind], accepted, resp, data));
          end

          // Entry after a normal write
          if (kind < 2) begin
            map_page(page, (offset + 6) % 8);
            axi_read(address, resp, data);
            expected = 32'h8000_0000 | 32'((offset + 6) % 8);
            if (resp != int'(RESP_OKAY) || data !== expected)
              error($sformatf("PAGE_MAP[%0d] after a normal write following the %s accepted at %0d: response %0d data 0x%08h, expected OKAY and 0x%08h",
                              page, kinds[kind], accepted, resp, data, expected));
          end
        end

    // The partial blocks go with one last reset
    core_reset_at(cycle + 1, 8);
    wait_core_release(core_falls.size());
    wait_cycles(8);
    read_status(status);

    note($sformatf("accesses served before the reset %0d, refused %0d, ID answered in it %0d, served after it %0d; STATUS reads free to miss bit 3: %0d",
                   served_before, refused, id_answered_in, served_after, status_after_free));
    if (served_before == 0 || refused == 0 || id_answered_in == 0 || served_after == 0)
      error("the offsets did not reach every outcome of an access met by rst_n");
  endtask

  bit window_go   = 1'b0;
  bit window_done = 1'b0;

  // A process of its own, for the same reason as s1 and s3
  initial begin
    wait (window_go);
    csr_reset_window();
    window_done = 1'b1;
  end

  task automatic test_csr_reset_window();
    window_go = 1'b1;
    wait (window_done);
  endtask

  // ------------------------------------------------------------------
  // R6: re-framing after rst_n alone
  // ------------------------------------------------------------------

  task automatic wait_trigger();
    longint deadline;
    deadline = cycle + 40000;
    while (trigger_stream != 0 || !rst_n) begin
      @(posedge clk);
      if (cycle > deadline) begin
        error("the reset trigger was not reached");
        end_run();
      end
    end
    wait_cycles(8);
  endtask

  task automatic trigger_reset(int stream, int serial, int beat);
    trigger_stream = stream;
    trigger_serial = serial;
    trigger_beat   = beat;
    trigger_length = 10;
    wait_trigger();
  endtask

  task automatic test_r6_reframe();
    int          block;
    int          group;
    logic [31:0] status;

    cycle_limit = 150000;
    auto_restart = 1'b0;
    start_run();

    // First beat of each stream
    map_page(0, 7);
    block = push_down(down_hash(), -1, 1'b1);
    void'(push_act(act_hash(30), 0, 1'b1));
    trigger_reset(1, block, 0);
    map_page(0, 7);
    void'(push_down(down_hash(), -1, 1'b1));
    group = push_act(act_hash(31), 0, 1'b1);
    trigger_reset(2, group, 0);

    // Middle of both streams
    map_page(0, 7);
    void'(push_down(down_hash(), -1, 1'b1));
    group = push_act(act_hash(32), 0, 1'b1);
    trigger_reset(2, group, 601);

    // Last beat of an up block with its request answered in part
    map_page(0, 7);
    block = push_up(4, 1, up_hash(4), -1, 1'b1);
    void'(push_request(0, 4, -1, 0, 0, 1'b1));
    trigger_reset(1, block, UP_BEATS - 1);

    // Last activation beat, which may cut the drain short
    map_page(0, 7);
    void'(push_down(down_hash(), -1, 1'b1));
    group = push_act(act_hash(34), 0, 1'b1);
    trigger_reset(2, group, ACT_BEATS - 1);

    // Starts without restart are dropped, then results against the model
    map_page(0, 7);
    map_page(1, 1);
    void'(push_weight(KIND_UP, 5, 4, up_hash(5), 64, 1'b1, 1'b0, -1));
    void'(push_act(act_hash(33), 20, 1'b0, 64));
    void'(push_request(21, 5));
    void'(push_down(down_hash(), -1, 1'b1));
    void'(push_act(act_hash(35), 16, 1'b1));
    void'(push_up(5, 4, up_hash(5)));
    void'(push_up(6, 1, up_hash(6)));
    void'(push_request(16, 5, -1, 0, 0, 1'b1));
    void'(push_request(17, 5));
    void'(push_request(18, 5));
    void'(push_request(19, 5));
    void'(push_request(2, 6));
    wait_idle(40000);
    read_status(status);

    s1_go = 1'b1;
    wait (s1_done);
  endtask

  // ------------------------------------------------------------------
  // Resets alone and together
  // ------------------------------------------------------------------

  // Up blocks, requests and register reads on a random schedule
  task automatic random_traffic(int cycles);
    int  head;
    longint deadline;
    deadline = cycle + longint'(cycles);
    while (cycle < deadline) begin
      if (weight_items.size() < 2) begin
        head = random.range(0, 63);
        void'(push_up(head, 1, up_hash(head % 4)));
        void'(push_request(random.range(0, 3), random.chance(80) ? head : (head ^ 1)));
      end
      if (axi_ops.size() == 0)
        void'(axi_post(1'b0, random.chance(50) ? ADDR_ID : page_address(random.range(0, 3)), 32'h0));
      wait_cycles(random.range(20, 200));
    end
  endtask

  // An access on every port in the first cycle after the reset ends
  task automatic first_cycle_accesses(longint release_cycle, int act_base);
    void'(push_up(3, 1, up_hash(3)));
    void'(push_act(act_hash(22), act_base));
    void'(push_request(act_base, 3));
    void'(axi_post(1'b1, page_address(7), 32'h8000_0003, 4'hF, release_cycle));
  endtask

  task automatic wait_requests(int count, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (model.requests_done < count || model.observed.size() > 0 || model.expected.size() > 0) begin
      @(posedge clk);
      if (cycle > deadline) begin
        error($sformatf("requests not answered in %0d cycles: %s", limit, model.pending_text()));
        end_run();
      end
    end
  endtask

  task automatic test_resets();
    int          id;
    int          resp;
    logic [31:0] data;
    longint      start;
    longint      release_cycle;
    int          done;
    logic [31:0] status;

    cycle_limit = 130000;
    start_run();
    map_page(0, 4);

    // Latents for tokens 0 to 3
    void'(push_down(down_hash()));
    void'(push_act(act_hash(20), 0));
    void'(push_up(1, 4, up_hash(1)));
    for (int t = 0; t < 4; t++)
      void'(push_request(t, 1));
    wait_idle(40000);

    // ctrl_rst_n alone in mid-traffic, with core results going on untouched
    void'(push_up(2, 4, up_hash(2)));
    for (int t = 0; t < 4; t++)
      void'(push_request(t, 2));
    void'(axi_post(1'b1, page_address(9), 32'h8000_0001));
    for (int i = 0; i < 4; i++)
      void'(axi_post(1'b0, (i % 2 == 1) ? ADDR_ID : page_address(0), 32'h0));
    wait_cycles(90);
    start = ctrl_step(cycle + 1);
    ctrl_reset_at(start, 6);
    void'(axi_post(1'b0, ADDR_ID, 32'h0, 4'hF, start + 12));
    wait_idle(6000);
    read_page(0);
    read_page(9);

    // ctrl_rst_n alone at its minimum length, from a random state
    random_traffic(random.range(100, 2000));
    start = ctrl_step(cycle + 1);
    ctrl_reset_at(start, 4);
    void'(axi_post(1'b0, page_address(0), 32'h0, 4'hF, start + 8));
    wait_idle(8000);
    read_page(0);

    // rst_n alone in mid-traffic, with results on res_ and a down group
    // waiting behind the up block
    void'(push_up(2, 4, up_hash(2)));
    for (int t = 0; t < 4; t++)
      void'(push_request(t, 2));
    void'(push_down(down_hash()));
    void'(push_act(act_hash(21), 0));
    done = result_beats;
    while (result_beats < done + 40)
      @(posedge clk);
    done = model.requests_done;
    start = cycle + 1;
    core_reset_at(start, 12);
    wait_cycles(3);
    first_cycle_accesses(start + 12, 8);
    wait_requests(done + 1, 4000);
    map_page(0, 4);

    // rst_n alone at its minimum length, from a random state, with the
    // next transfers offered all through the reset
    random_traffic(random.range(100, 2000));
    done = model.requests_done;
    start = cycle + 1;
    core_reset_at(start, 8);
    wait_cycles(3);
    offer_during_reset = 1'b1;
    first_cycle_accesses(start + 8, 8);
    wait_cycles(10);
    offer_during_reset = 1'b0;
    wait_requests(done + 1, 4000);
    map_page(0, 4);

    // Both resets together at their minimum lengths
    random_traffic(random.range(100, 2000));
    done = model.requests_done;
    start = ctrl_step(cycle + 1);
    core_reset_at(start, 8);
    ctrl_reset_at(start, 4);
    wait_cycles(3);
    first_cycle_accesses(start + 8, 8);
    wait_requests(done + 1, 4000);
    map_page(0, 4);
    read_status(status);

    // Each reset in each cycle of a page-map access
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < ((kind < 2) ? 14 : 7); offset++) begin
        map_page(12, 2);
        start = ctrl_step(cycle + 8);
        id = axi_post(kind % 2 == 0, page_address(12), 32'h8000_0006, 4'hF, start);
        if (kind < 2)
          core_reset_at(start + longint'(offset), 8);
        else
          ctrl_reset_at(start + 2 * offset, 4);
        wait_axi(id, resp, data);
        wait_cycles(30);
        read_page(12);
      end

    // The activation group left waiting pairs with a down block
    map_page(0, 4);
    void'(push_act(act_hash(23), 8, 1'b1));
    void'(push_down(down_hash()));
    void'(push_up(5, 4, up_hash(5)));
    void'(push_up(6, 4, up_hash(6)));
    for (int t = 8; t < 12; t++)
      void'(push_request(t, 5));
    for (int t = 0; t < 4; t++)
      void'(push_request(t, 6));
    wait_idle(40000);
    read_status(status);
  endtask

  // ------------------------------------------------------------------
  // Back-pressure on every port
  // ------------------------------------------------------------------

  task automatic test_backpressure();
    int          tokens [8] = '{2, 3, 0, 1, 2, 3, 3, 1};
    int          heads [8]  = '{12, 13, 14, 14, 14, 14, 15, 15};
    int          choice;

    cycle_limit = 90000;
    start_run();
    map_page(0, 2);

    weight_valid_percent  = 85;
    act_valid_percent     = 40;
    request_valid_percent = 50;
    result_ready_percent  = 40;
    axi_delay_max         = 3;
    axi_ready_percent     = 50;

    void'(push_down(down_hash()));
    void'(push_act(act_hash(40), 0));
    void'(push_up(12, 1, up_hash(12)));
    void'(push_up(13, 1, up_hash(13)));
    void'(push_up(14, 4, up_hash(14)));
    void'(push_up(15, 2, up_hash(15)));
    for (int r = 0; r < 8; r++)
      void'(push_request(tokens[r], heads[r]));

    while (!sources_empty() || !model.idle()) begin
      if (axi_ops.size() == 0) begin
        choice = random.range(0, 5);
        case (choice)
          0: void'(axi_post(1'b0, ADDR_ID, 32'h0));
          1: void'(axi_post(1'b0, ADDR_STATUS, 32'h0));
          2: void'(axi_post(1'b0, page_address(random.range(0, 63)), 32'h0));
          3: void'(axi_post(1'b1, page_address(random.range(20, 40)), 32'h8000_0000 | random.range(0, 7)));
          4: void'(axi_post(1'b0, 12'h200 + 12'(4 * random.range(0, 100)), 32'h0));
          default: void'(axi_post(1'b1, page_address(random.range(20, 40)), 32'h0));
        endcase
      end
      wait_cycles(random.range(5, 60));
      if (cycle > cycle_limit - 1000) begin
        error($sformatf("back-pressure run not finished: %s", model.pending_text()));
        end_run();
      end
    end
    wait_idle(2000);
  endtask

  // ------------------------------------------------------------------
  // Framing, registers and status
  // ------------------------------------------------------------------

  task automatic test_framing();
    int          resp;
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unmapped [6] = '{12'h008, 12'h0FC, 12'h200, 12'hFFC, 12'h101, 12'h006};

    cycle_limit = 90000;
    start_run();

    // Registers
    axi_read(ADDR_ID, resp, data);
    read_status(status);
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], resp, data);
      axi_write(unmapped[i], 32'hFFFF_FFFF, resp);
    end
    axi_write(ADDR_ID, 32'h0000_1234, resp);
    axi_read(ADDR_ID, resp, data);
    axi_write(page_address(5), 32'h8000_0003, resp, 4'h7);
    read_page(5);
    axi_write(page_address(6), 32'hFFFF_FFFF, resp);
    read_page(6);
    unmap_page(6);
    read_page(6);
    map_page(0, 0);

    // Group A to physical page 0, group B to logical page 3, unmapped
    void'(push_down(down_hash()));
    void'(push_act(act_hash(50), 0));
    push_weight_loose(3);
    push_act_loose(2);
    void'(push_down(down_hash(), 777));
    void'(push_act(act_hash(51), 48, 1'b1));
    void'(push_up(6, 4, up_hash(6)));
    for (int t = 0; t < 4; t++)
      void'(push_request(t, 6));
    void'(push_up(6, 1, up_hash(6), 100, 1'b1));
    void'(push_request(48, 6));
    wait_idle(75000);

    // Sticky bits and write-one-to-clear
    read_status(status);
    clear_status(5'h08);
    read_status(status);
    clear_status(5'h00);
    read_status(status);
    clear_status(5'h1F);
    read_status(status);

    // Group B wrote nothing: its slot 0 still holds group A's token 0.
    // The block also carries a TLAST in the wrong place.
    map_page(3, 0);
    void'(push_up(7, 1, up_hash(7), 300));
    void'(push_request(48, 7));
    wait_idle(4000);
    read_status(status);
    clear_status(5'h1F);

    // A block without TLAST on its last beat
    void'(push_up(8, 1, up_hash(8), NO_LAST));
    void'(push_request(1, 8));
    wait_idle(4000);
    read_status(status);
    clear_status(5'h1F);
    read_status(status);
  endtask

  // ------------------------------------------------------------------
  // S1: restart flags after rst_n alone
  // ------------------------------------------------------------------

  task automatic wait_head_blocked(int serial, int limit);
    longint deadline;
    int     blocked;
    deadline = cycle + longint'(limit);
    blocked  = 0;
    while (blocked < 16) begin
      @(posedge clk);
      if (weight_items.size() > 0 && weight_items[0].serial == serial && weight_beat == 0 &&
          wt_tvalid && wt_tready === 1'b0)
        blocked++;
      else
        blocked = 0;
      if (cycle > deadline) begin
        error($sformatf("head beat of weight block %0d never waited on wt_ in %0d cycles", serial, limit));
        end_run();
      end
    end
  endtask

  task automatic wait_sources_empty(int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (!sources_empty()) begin
      @(posedge clk);
      if (cycle > deadline) begin
        error($sformatf("sources not drained in %0d cycles: %0d weight items, %0d activation items, %0d requests",
                        limit, weight_items.size(), act_items.size(), request_items.size()));
        end_run();
      end
    end
  endtask

  task automatic wait_core_release(int falls);
    while (core_rises.size() <= falls)
      @(posedge clk);
  endtask

  // Follows the re-framing cases with their streams aligned
  task automatic s1_restart_align();
    int          heads [3]        = '{3, 5, 7};
    int          stale_tokens [3] = '{1, 2, 3};
    int          new_tokens [3]   = '{3, 0, 2};
    int          first_up;
    int          lost_down;
    int          stale [3];
    int          falls;
    logic [31:0] status;

    map_page(0, 3);

    // U0 pauses on a full result FIFO after 16 column groups with its last
    // 512 words in the weight buffer, so U1's head beat waits on wt_
    result_ready_percent = 0;
    void'(push_up(2, 1, up_hash(2)));
    void'(push_request(0, 2));
    first_up = push_up(heads[0], 1, up_hash(heads[0]));
    for (int u = 1; u < 3; u++)
      void'(push_up(heads[u], 1, up_hash(heads[u])));
    wait_head_blocked(first_up, 4000);

    // R1 to R3 wait in the queue
    for (int r = 0; r < 3; r++)
      stale[r] = push_request(stale_tokens[r], heads[r]);
    for (int r = 0; r < 3; r++)
      wait_request_accepted(stale[r], 200);
    wait_cycles(4);
    wait_head_blocked(first_up, 100);
    note($sformatf("U1 head beat waiting on wt_, R1 to R3 accepted at %0d %0d %0d",
                   request_cycle[stale[0]], request_cycle[stale[1]], request_cycle[stale[2]]));

    // rst_n alone, then leftovers without restart flags
    falls = core_falls.size();
    core_reset_at(cycle + 1, 8);
    wait_cycles(3);
    result_ready_percent = 100;
    for (int u = 0; u < 3; u++)
      void'(push_weight(KIND_UP, heads[u], 1, up_hash(heads[u]), 64, 1'b1, 1'b0, -1));
    push_act_loose(32);
    void'(push_request(stale_tokens[0], heads[0]));
    wait_core_release(falls);
    wait_sources_empty(2000);
    wait_cycles(4);

    // A second reset takes the next down block's head beat at its first
    // edge, before the group's activation start has been sent. The rest of
    // that block is offered afterwards without a start.
    flush_on_reset     = 1'b0;
    offer_during_reset = 1'b1;
    falls              = core_falls.size();
    core_reset_at(cycle, 8);
    lost_down = push_weight(KIND_DOWN, 0, 1, down_hash(), 64, 1'b1, 1'b1, -1);
    wait_core_release(falls);
    flush_on_reset     = 1'b1;
    offer_during_reset = 1'b0;
    if (!weight_head_cycle.exists(lost_down) || weight_head_cycle[lost_down] < core_falls[$] ||
        weight_head_cycle[lost_down] > core_falls[$] + 1)
      error($sformatf("the lost head beat was not taken at the first two edges of the reset from %0d",
                      core_falls[$]));
    else
      note($sformatf("down head beat taken at %0d, rst_n sampled low from %0d to %0d",
                     weight_head_cycle[lost_down], core_falls[$], core_rises[$] - 1));

    // New schedule from one restart point
    void'(push_act(act_hash(71), 0, 1'b1));
    void'(push_down(down_hash(), -1, 1'b1));
    for (int u = 0; u < 3; u++)
      void'(push_up(heads[u], 1, up_hash(heads[u])));
    for (int r = 0; r < 3; r++)
      void'(push_request(new_tokens[r], heads[r], -1, 0, 0, r == 0));
    map_page(0, 3);
    wait_idle(45000);
    read_status(status);
  endtask

  // ------------------------------------------------------------------
  // S3: page lookup at drain start and at block start
  // ------------------------------------------------------------------

  // A write counts from the edge after the step that first sees BVALID
  function automatic longint response_edge();
    return axi_answer_cycle + 1;
  endfunction

  task automatic wait_act_held(int group, int down, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (!(act_items.size() > 0 && act_items[0].serial == group && act_beat == act_hold_beat &&
             weight_last_cycle.exists(down))) begin
      @(posedge clk);
      if (cycle > deadline) begin
        error($sformatf("activation group %0d not held at beat %0d with its down block in, in %0d cycles",
                        group, act_hold_beat, limit));
        end_run();
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_act_done(int group, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (!act_done_cycle.exists(group)) begin
      @(posedge clk);
      if (cycle > deadline) begin
        error($sformatf("last beat of activation group %0d not taken in %0d cycles", group, limit));
        end_run();
      end
    end
  endtask

  task automatic wait_request_accepted(int item, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (!request_cycle.exists(item)) begin
      @(posedge clk);
      if (cycle > deadline) begin
        error($sformatf("request %0d not accepted in %0d cycles", item, limit));
        end_run();
      end
    end
  endtask

  task automatic wait_result_beats(int count, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (result_beats < count) begin
      @(posedge clk);
      if (cycle > deadline) begin
        error($sformatf("result beat %0d not seen in %0d cycles", count, limit));
        end_run();
      end
    end
  endtask

  // Follows the drain race, whose last group left tokens 0 to 3 in
  // physical page 0
  task automatic s3_page_lookup();
    int          groups [4];
    int          downs [4];
    int          block;
    int          first;
    int          last;
    int          item;
    int          done;
    int          id;
    int          resp;
    logic [31:0] data;
    longint      edge_seen;
    int          mask_page0;
    int          mask_page1;
    logic [31:0] status;

    map_page(1, 0);

    // Group B, page 0 moved before the last activation beat
    downs[1]        = push_down(down_hash());
    groups[1]       = push_act(act_hash(81), 0);
    act_hold_serial = groups[1];
    act_hold_beat   = ACT_BEATS - 1;
    wait_act_held(groups[1], downs[1], 80000);
    map_page(0, 2);
    edge_seen       = response_edge();
    act_hold_serial = -1;
    wait_act_done(groups[1], 200);
    note($sformatf("group B: page 0 moved at %0d, last activation beat at %0d (seen)",
                   edge_seen, act_done_cycle[groups[1]]));
    if (edge_seen >= act_done_cycle[groups[1]])
      error("group B's page-map write did not complete before the last activation beat");

    // Group B in physical page 2, the earlier group in page 0
    void'(push_up(51, 2, up_hash(51)));
    void'(push_request(0, 51));
    void'(push_request(16, 51));

    // Group C, page 0 moved after the next block's last beat
    downs[2]  = push_down(down_hash());
    groups[2] = push_act(act_hash(82), 0);
    block     = push_up(52, 1, up_hash(52));
    void'(push_request(17, 52));
    wait_weight_beats(block, UP_BEATS, 40000);
    map_page(0, 0);
    edge_seen = response_edge();
    note($sformatf("group C: page 0 moved at %0d, last beat of the next block at %0d (not seen)",
                   edge_seen, weight_last_cycle[block]));
    if (edge_seen <= weight_last_cycle[block])
      error("group C's page-map write did not complete after the next block's last beat");
    map_page(1, 2);

    // Earlier group in physical page 0, group C in page 2
    void'(push_up(53, 2, up_hash(53)));
    void'(push_request(2, 53));
    void'(push_request(18, 53));
    wait_idle(6000);

    // Move between a block's first and last requests
    block = push_up(55, 2, up_hash(55));
    wait_weight_beats(block, 1, 4000);
    wait_cycles(20);
    first = push_request(17, 55, -1, 0, cycle);
    wait_request_accepted(first, 200);
    map_page(1, 0);
    edge_seen = response_edge();
    last = push_request(19, 55, -1, 0, cycle);
    wait_request_accepted(last, 200);
    wait_idle(4000);
    note($sformatf("block start: requests accepted at %0d and %0d, page 1 moved at %0d (seen by both)",
                   request_cycle[first], request_cycle[last], edge_seen));
    if (edge_seen <= request_cycle[first] || edge_seen >= request_cycle[last])
      error("the page-map write did not complete between the block's two requests");

    // Move after the first result beat
    block = push_up(56, 1, up_hash(56));
    wait_weight_beats(block, 1, 4000);
    wait_cycles(20);
    done = result_beats;
    item = push_request(18, 56, -1, 0, cycle);
    wait_result_beats(done + 1, 400);
    map_page(1, 2);
    edge_seen = response_edge();
    wait_idle(4000);
    note($sformatf("block start: request accepted at %0d, first result beat at %0d, page 1 moved at %0d (not seen)",
                   request_cycle[item], result_beat_cycle[done], edge_seen));
    if (edge_seen <= result_beat_cycle[done])
      error("the page-map write did not complete after the block's first result beat");

    // Move between the last request and the first result beat
    block = push_up(57, 1, up_hash(57));
    wait_weight_beats(block, 1, 4000);
    wait_cycles(20);
    model.map_add_candidate(1, 4'b1000);
    done = result_beats;
    item = push_request(19, 57, -1, 0, cycle);
    wait_request_accepted(item, 200);
    id = axi_post(1'b1, page_address(1), 32'h8000_0000);
    wait_axi(id, resp, data);
    edge_seen = response_edge();
    wait_idle(4000);
    note($sformatf("block start: request accepted at %0d, page 1 moved at %0d, first result beat at %0d (either), options matched 0x%0h",
                   request_cycle[item], edge_seen, result_beat_cycle[done],
                   model.option_mask[request_model_serial[item]]));
    if (edge_seen <= request_cycle[item] || edge_seen >= result_beat_cycle[done])
      error("the page-map write did not complete between the request and the first result beat");

    // Group D, page 0 moved just after the last activation beat. The
    // drain may write either physical page, but exactly one of them.
    downs[3]        = push_down(down_hash());
    groups[3]       = push_act(act_hash(83), 0);
    block           = push_up(58, 2, up_hash(58));
    act_hold_serial = groups[3];
    act_hold_beat   = ACT_BEATS - 1;
    wait_act_held(groups[3], downs[3], 40000);
    model.map_add_candidate(0, 4'b1010);
    act_hold_serial = -1;
    wait_act_done(groups[3], 200);
    map_page(0, 2);
    edge_seen = response_edge();
    first = push_request(0, 58);
    last  = push_request(16, 58);
    wait_idle(8000);
    note($sformatf("group D: last activation beat at %0d, page 0 moved at %0d, last beat of the next block at %0d (either)",
                   act_done_cycle[groups[3]], edge_seen, weight_last_cycle[block]));
    if (edge_seen <= act_done_cycle[groups[3]] || edge_seen >= weight_last_cycle[block])
      error("group D's page-map write did not complete inside the window where either outcome is allowed");

    // Option 0 is group D, option 1 the page's earlier group
    mask_page0 = model.option_mask[request_model_serial[first]];
    mask_page1 = model.option_mask[request_model_serial[last]];
    if (mask_page0 == 1)
      note("group D landed in physical page 2 (write seen)");
    else if (mask_page1 == 1)
      note("group D landed in physical page 0 (write not seen)");
    if (!((mask_page0 == 1 && mask_page1 == 2) || (mask_page0 == 2 && mask_page1 == 1)))
      error($sformatf("group D must land in exactly one of physical pages 0 and 2: options matched 0x%0h and 0x%0h",
                      mask_page0, mask_page1));
    read_status(status);
  endtask

  // These cases run in processes of their own. Verilator inlines every
  // timed task into its caller's coroutine, and the main test thread's
  // coroutine is already about 100,000 lines of C++.
  bit s1_go   = 1'b0;
  bit s1_done = 1'b0;
  bit s3_go   = 1'b0;
  bit s3_done = 1'b0;

  initial begin
    wait (s1_go);
    s1_restart_align();
    s1_done = 1'b1;
  end

  initial begin
    wait (s3_go);
    s3_page_lookup();
    s3_done = 1'b1;
  end

  // ==================================================================
  // ECO rounding: ties at every scale
  // ==================================================================

  // The sums of tokens 0 to 4 come from rounding_ties_sums.hex and the
  // result beats from rounding_ties_results*.hex, both written by the
  // reference model's generator, which builds the same weights.
  localparam int TIE_TOKENS  = 5;
  localparam int TIE_BEATS   = 20 * COLUMN_GROUPS;
  localparam int SHARED_ROWS = 1023;

  logic [31:0] tie_sums [0:TIE_TOKENS * LATENT - 1];
  bit          ties_go   = 1'b0;
  bit          ties_done = 1'b0;

  function automatic bit load_tie_sums();
    string name = "tests/cases/rounding_ties_sums.hex";
    int    file;
    foreach (tie_sums[i])
      tie_sums[i] = 'x;
    file = $fopen(name, "r");
    if (file == 0) begin
      error($sformatf("%s is missing, so the tie cases cannot be built", name));
      return 1'b0;
    end
    $fclose(file);
    $readmemh(name, tie_sums);
    foreach (tie_sums[i])
      if ($isunknown(tie_sums[i])) begin
        error($sformatf("%s has no sum for token %0d column %0d", name, i / LATENT, i % LATENT));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // rows values in [-128, 127] that add up to total, the larger first
  function automatic bit spread_rows(ref byte weights [], input int first, int rows, int column, int total);
    int quotient;
    int remainder;
    quotient = total / rows;
    if (total % rows != 0 && total < 0)
      quotient--;
    remainder = total - rows * quotient;
    if (quotient < -128 || quotient + (remainder > 0 ? 1 : 0) > 127)
      return 1'b0;
    for (int h = 0; h < rows; h++)
      weights[(first + h) * LATENT + column] = byte'(quotient + ((h < remainder) ? 1 : 0));
    return 1'b1;
  endfunction

  // Group at token 0: token t owns rows 1024t to 1024t+1023, 1,023 of
  // them at x = -128 and the last at x = 1. Group at token 4: token 4
  // has x = -128 on every row, and the others are zero.
  task automatic build_tie_groups(output int shared_down, output int shared_act,
                                  output int wide_down, output int wide_act);
    byte weights [];
    byte x [];
    int  target;
    int  multiple;

    weights = new[HIDDEN * LATENT];
    x       = new[GROUP_TOKENS * HIDDEN];
    foreach (weights[i])
      weights[i] = 0;
    foreach (x[i])
      x[i] = 0;
    for (int t = 0; t < GROUP_TOKENS; t++) begin
      for (int h = 0; h < SHARED_ROWS; h++)
        x[t * HIDDEN + 1024 * t + h] = -128;
      x[t * HIDDEN + 1024 * t + SHARED_ROWS] = 1;
      for (int l = 0; l < LATENT; l++) begin
        target   = int'(tie_sums[t * LATENT + l]);
        multiple = (target + 64) >>> 7;
        if (!spread_rows(weights, 1024 * t, SHARED_ROWS, l, -multiple))
          error($sformatf("tie sum %0d of token %0d column %0d cannot be built", target, t, l));
        weights[(1024 * t + SHARED_ROWS) * LATENT + l] = byte'(target - 128 * multiple);
      end
    end
    shared_down = add_down_table("down ties shared", weights);
    shared_act  = add_act_table("act ties shared", x);

    foreach (x[i])
      x[i] = (i < HIDDEN) ? byte'(-128) : byte'(0);
    for (int l = 0; l < LATENT; l++) begin
      target = int'(tie_sums[4 * LATENT + l]);
      if (target % 128 != 0 || !spread_rows(weights, 0, HIDDEN, l, -(target / 128)))
        error($sformatf("tie sum %0d of token 4 column %0d cannot be built", target, l));
    end
    wide_down = add_down_table("down ties wide", weights);
    wide_act  = add_act_table("act ties wide", x);
  endtask

  // Output o of head h reads latent 128h + o alone, with weight 1, so
  // each result element is one latent times its power of two, exactly.
  function automatic int up_select(int head);
    byte weights [];
    weights = new[LATENT * HEAD_WIDTH];
    for (int l = 0; l < LATENT; l++)
      for (int o = 0; o < HEAD_WIDTH; o++)
        weights[l * HEAD_WIDTH + o] = (l == 128 * head + o) ? 8'sd1 : 8'sd0;
    return add_up_table($sformatf("up select %0d", head), weights);
  endfunction

  task automatic rounding_ties();
    int          shared_down;
    int          shared_act;
    int          wide_down;
    int          wide_act;
    logic [31:0] status;

    cycle_limit = 100000;
    if (!load_tie_sums())
      return;
    build_tie_groups(shared_down, shared_act, wide_down, wide_act);
    load_expected_results("rounding_ties_results", TIE_BEATS);
    start_run();
    map_page(0, 3);

    void'(push_down(shared_down));
    void'(push_act(shared_act, 0));
    void'(push_down(wide_down));
    void'(push_act(wide_act, 4));
    for (int head = 0; head < 4; head++) begin
      void'(push_up(head, 4, up_select(head)));
      for (int t = 0; t < 4; t++)
        void'(push_request(t, head));
    end
    for (int head = 0; head < 4; head++) begin
      void'(push_up(head, 1, up_select(head)));
      void'(push_request(4, head));
    end
    wait_idle(95000);
    read_status(status);
    check_expected_results();
  endtask

  // A process of its own, for the same reason as s1 and s3
  initial begin
    wait (ties_go);
    rounding_ties();
    ties_done = 1'b1;
  end

  task automatic test_rounding_ties();
    ties_go = 1'b1;
    wait (ties_done);
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  initial begin
    string rounding;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rounding=%s", rounding))
      rounding = "away";
    void'($value$plusargs("error_limit=%d", error_limit));
    if (rounding != "away" && rounding != "even")
      error($sformatf("+rounding=%s is neither away nor even", rounding));
    cases_suffix = (rounding == "even") ? "_half_even" : "";
    random      = new(longint'(seed));
    model       = new(rounding == "even");
    cycle_limit = 400000;
    $display("kvp_tb: test %s, seed %0d, rounding %s, clk period %0d ps", test_name, seed, rounding, period_ps);

    run_test();
    end_run();
  end

endmodule
