// Self-checking top-level testbench, driven by the command files in tests/cases
module vtu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COMMAND_DEPTH = 1 << 17;
  localparam int OWED_DEPTH = 1024;
  localparam int FILL_DEPTH = 1024;
  localparam int HIT_LATENCY_LIMIT = 28;
  localparam real QUAD_INTERVAL_LIMIT = 2.0;
  localparam int WALK_CYCLES = 64;
  localparam int STALL_LIMIT = 20000;
  localparam real CFG_HALF_PERIOD = 2.0;
  localparam real CFG_START = 1.37;
  localparam real CFG_DRIVE_DELAY = 1.0;

  localparam logic [7:0] OP_REQ = 8'h01;
  localparam logic [7:0] OP_CFG_WR = 8'h02;
  localparam logic [7:0] OP_CFG_RD = 8'h03;
  localparam logic [7:0] OP_CFG_WAIT = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_MEM_SEED = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_CFG_RESET = 8'h08;
  localparam logic [7:0] OP_L2_MODE = 8'h09;
  localparam logic [7:0] OP_MARK = 8'h0A;
  localparam logic [7:0] OP_END = 8'h0F;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_HIT_COUNT = 12'h008;
  localparam logic [11:0] ADDR_MISS_COUNT = 12'h00C;

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_REQUEST,
    CFG_HOLD,
    CFG_RELEASE
  } cfg_state_t;

  // Clocks
  real core_period = 0.909;
  real core_quarter = 0.909 / 4.0;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    real high_time;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    core_quarter = core_period / 4.0;

    // Round the high phase down to the picosecond so the period stays exact
    high_time = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high_time) clk_core = 1'b1;
      #(high_time) clk_core = 1'b0;
    end
  end

  initial begin
    #(CFG_START);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_HALF_PERIOD);
      clk_cfg = 1'b0;
      #(CFG_HALF_PERIOD);
    end
  end

  // Design under test
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         shd_req_valid = 1'b0;
  logic         shd_req_ready;
  logic [419:0] shd_req_data = '0;
  logic         shd_rsp_valid;
  logic [144:0] shd_rsp_data;
  logic         l2_req_valid;
  logic         l2_req_ready = 1'b0;
  logic [33:0]  l2_req_addr;
  logic         l2_fill_valid = 1'b0;
  logic         l2_fill_ready;
  logic [511:0] l2_fill_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  vtu dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .shd_req_valid (shd_req_valid),
    .shd_req_ready (shd_req_ready),
    .shd_req_data  (shd_req_data),
    .shd_rsp_valid (shd_rsp_valid),
    .shd_rsp_data  (shd_rsp_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Failure reporting
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  // L2 memory content
  function automatic logic [31:0] texel_word(input logic [31:0] word_index, input logic [31:0] seed);
    logic [31:0] hash;
    hash = (word_index ^ seed) * 32'h9E3779B1;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h85EBCA6B;
    hash = hash ^ (hash >> 13);
    return hash;
  endfunction

  function automatic logic [511:0] line_content(input logic [33:0] line, input logic [31:0] seed);
    logic [511:0] content;
    for (int i = 0; i < 16; i++)
      content[32*i +: 32] = texel_word({line[27:0], 4'(i)}, seed);
    return content;
  endfunction

  // Bench random source (xorshift), independent of $urandom
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Settings shared between the command loop and the monitors
  logic [31:0] memory_seed = '0;
  logic [15:0] fill_latency_min = 16'd20;
  logic [15:0] fill_latency_max = 16'd20;
  logic [7:0]  fill_withhold_chance = '0;
  logic [7:0]  req_stall_chance = '0;

  logic [144:0] offer_expected = '0;
  logic [144:0] offer_alternative = '0;
  logic         offer_alt_valid = 1'b0;
  logic         offer_timed = 1'b0;
  int           offer_write_index = 0;
  logic         window_open = 1'b0;

  int write_issue_index = 0;
  int write_ack_index = 0;

  // Owed responses, oldest at owed_head
  logic [144:0] owed_expected [OWED_DEPTH];
  logic [144:0] owed_alternative [OWED_DEPTH];
  logic         owed_either [OWED_DEPTH];
  logic         owed_timed [OWED_DEPTH];
  logic         owed_counted [OWED_DEPTH];
  longint       owed_cycle [OWED_DEPTH];
  int           owed_head = 0;
  int           owed_tail = 0;

  // L2 model state
  logic [511:0] fill_content [FILL_DEPTH];
  longint       fill_due [FILL_DEPTH];
  int           fill_head = 0;
  int           fill_tail = 0;
  logic         fill_offered = 1'b0;
  logic         req_ready_next = 1'b0;
  logic         prev_req_valid = 1'b0;
  logic         prev_req_ready = 1'b0;
  logic [33:0]  prev_req_addr = '0;
  logic         prev_reset = 1'b1;

  // Core monitor state and tallies
  longint cycle = 0;
  int     core_reset_edges = 0;
  int     since_release = 0;
  logic   reset_seen = 1'b0;
  logic   outputs_defined = 1'b0;
  logic   ready_sampled = 1'b0;
  int     accepted_total = 0;
  int     dropped_total = 0;
  int     responses_checked = 0;
  int     timed_quads = 0;
  longint hit_latency_max = 0;
  int     counted_outstanding = 0;
  int     counted_responses = 0;
  longint first_counted_cycle = 0;
  longint last_counted_cycle = 0;
  int     l2_requests = 0;
  int     l2_fills = 0;
  int     cfg_reset_edges = 0;
  logic   cfg_defined = 1'b0;
  logic   ack_carried = 1'b0;

  function automatic string quad_text(input logic [144:0] word);
    return $sformatf("tag %h mask %h colours %h %h %h %h", word[140:128], word[144:141],
                     word[127:96], word[95:64], word[63:32], word[31:0]);
  endfunction

  // Core-side checks and the L2 model, sampled at the rising edge
  always @(posedge clk_core) begin
    logic quiet;
    logic match;
    int   slot;
    longint latency;
    logic [31:0] draw;
    logic [31:0] span;

    cycle = cycle + 1;

    // Reset phase
    // The outputs seen here are those left by the previous edge. From power-up the root gates may open only at
    // the first edge of the reset, so the gated registers reset at the second and show it from the third.
    if (!rst_core_n) begin
      core_reset_edges = core_reset_edges + 1;
      since_release = 0;
      reset_seen = 1'b1;
      if (core_reset_edges >= 3)
        outputs_defined = 1'b1;
    end else begin
      core_reset_edges = 0;
      if (reset_seen && since_release < 1000000)
        since_release = since_release + 1;
    end
    quiet = (!rst_core_n && core_reset_edges >= 3) || (rst_core_n && reset_seen && since_release <= WALK_CYCLES);

    // An acknowledge already high when the core reset starts may stay high until its request falls, because that
    // access completes normally. Only a fresh rise is an error.
    if (!rst_core_n && core_reset_edges == 1)
      ack_carried = cfg_ack === 1'b1;
    if (cfg_ack !== 1'b1)
      ack_carried = 1'b0;

    // The register-port side is judged only once its own reset has acted
    if (outputs_defined && $isunknown({shd_req_ready, shd_rsp_valid, l2_req_valid, l2_fill_ready, cfg_defined && cfg_ack}))
      fail($sformatf("unknown output: shd_req_ready %b shd_rsp_valid %b l2_req_valid %b l2_fill_ready %b cfg_ack %b",
                     shd_req_ready, shd_rsp_valid, l2_req_valid, l2_fill_ready, cfg_ack));

    if (quiet && (shd_req_ready || l2_req_valid || l2_fill_ready || (cfg_defined && !ack_carried && cfg_ack)))
      fail($sformatf("output high during core reset or tag walk (%0d edges after release): shd_req_ready %b l2_req_valid %b l2_fill_ready %b cfg_ack %b",
                     since_release, shd_req_ready, l2_req_valid, l2_fill_ready, cfg_ack));

    ready_sampled = shd_req_ready === 1'b1;

    // Quad acceptance
    if (outputs_defined && shd_req_valid && shd_req_ready === 1'b1) begin
      if (owed_tail - owed_head >= OWED_DEPTH)
        fail("more quads in flight than the bench can track");
      slot = owed_tail % OWED_DEPTH;
      owed_expected[slot] = offer_expected;
      owed_alternative[slot] = offer_alternative;
      owed_either[slot] = offer_alt_valid && write_ack_index < offer_write_index;
      owed_timed[slot] = offer_timed;
      owed_counted[slot] = window_open;
      owed_cycle[slot] = cycle;
      owed_tail = owed_tail + 1;
      accepted_total = accepted_total + 1;
      if (window_open)
        counted_outstanding = counted_outstanding + 1;
    end

    // Response check
    if (outputs_defined && shd_rsp_valid === 1'b1) begin
      if (owed_head == owed_tail)
        fail($sformatf("response with no quad owed: %s", quad_text(shd_rsp_data)));
      slot = owed_head % OWED_DEPTH;
      match = shd_rsp_data === owed_expected[slot] || (owed_either[slot] && shd_rsp_data === owed_alternative[slot]);
      if (!match)
        fail($sformatf("response %0d mismatch: got %s, expected %s%s", responses_checked, quad_text(shd_rsp_data),
                       quad_text(owed_expected[slot]),
                       owed_either[slot] ? $sformatf(" or %s", quad_text(owed_alternative[slot])) : ""));
      latency = cycle - owed_cycle[slot];
      if (owed_timed[slot]) begin
        timed_quads = timed_quads + 1;
        if (latency > hit_latency_max)
          hit_latency_max = latency;
        if (latency > longint'(HIT_LATENCY_LIMIT))
          fail($sformatf("hit latency %0d cycles on response %0d exceeds %0d", latency, responses_checked, HIT_LATENCY_LIMIT));
      end
      if (owed_counted[slot]) begin
        if (counted_responses == 0)
          first_counted_cycle = cycle;
        last_counted_cycle = cycle;
        counted_responses = counted_responses + 1;
        counted_outstanding = counted_outstanding - 1;
      end
      owed_head = owed_head + 1;
      responses_checked = responses_checked + 1;
    end

    // Line request port
    if (prev_req_valid && !prev_req_ready && !prev_reset && rst_core_n) begin
      if (l2_req_valid !== 1'b1)
        fail($sformatf("l2_req_valid dropped before l2_req_ready (line %h)", prev_req_addr));
      if (l2_req_addr !== prev_req_addr)
        fail($sformatf("l2_req_addr changed from %h to %h while stalled", prev_req_addr, l2_req_addr));
    end
    if (outputs_defined && l2_req_valid === 1'b1 && l2_req_ready) begin
      if ($isunknown(l2_req_addr))
        fail("unknown l2_req_addr");
      if (fill_tail - fill_head >= FILL_DEPTH)
        fail("more line requests outstanding than the L2 model can hold");
      slot = fill_tail % FILL_DEPTH;
      draw = next_random(random_state);
      fill_content[slot] = line_content(l2_req_addr, memory_seed);
      fill_due[slot] = cycle + longint'(fill_latency_min);
      if (fill_latency_max > fill_latency_min) begin
        span = 32'(fill_latency_max) - 32'(fill_latency_min) + 32'd1;
        draw = draw % span;
        fill_due[slot] = fill_due[slot] + longint'(draw);
      end
      fill_tail = fill_tail + 1;
      l2_requests = l2_requests + 1;
    end
    prev_req_valid = outputs_defined && l2_req_valid === 1'b1;
    prev_req_ready = l2_req_ready;
    prev_req_addr = l2_req_addr;
    prev_reset = !rst_core_n;

    // Fill port
    if (outputs_defined && fill_offered && l2_fill_ready === 1'b1) begin
      fill_head = fill_head + 1;
      fill_offered = 1'b0;
      l2_fills = l2_fills + 1;
    end

    // Core reset drops quads, requests and fills
    if (!rst_core_n) begin
      for (int i = owed_head; i < owed_tail; i++)
        if (owed_counted[i % OWED_DEPTH])
          counted_outstanding = counted_outstanding - 1;
      dropped_total = dropped_total + owed_tail - owed_head;
      owed_head = owed_tail;
      fill_head = fill_tail;
      fill_offered = 1'b0;
    end

    // L2 choices for the next cycle
    draw = next_random(random_state);
    req_ready_next = draw[7:0] >= req_stall_chance;
    if (rst_core_n && !fill_offered && fill_head != fill_tail && fill_due[fill_head % FILL_DEPTH] <= cycle + 1)
      fill_offered = draw[15:8] >= fill_withhold_chance;
  end

  // L2 drive, a quarter period after the edge
  initial begin
    forever begin
      @(posedge clk_core);
      #(core_quarter);
      l2_req_ready = req_ready_next;
      l2_fill_valid = fill_offered;
      l2_fill_data = fill_offered ? fill_content[fill_head % FILL_DEPTH] : '0;
    end
  end

  // Register port master
  cfg_state_t  cfg_state = CFG_IDLE;
  int          cfg_posted = 0;
  int          cfg_started = 0;
  int          cfg_finished = 0;
  logic        cfg_hold = 1'b0;
  logic        post_we = 1'b0;
  logic [11:0] post_addr = '0;
  logic [31:0] post_wdata = '0;
  logic [31:0] post_expected = '0;
  logic [31:0] post_mask = '0;
  int          post_write_index = 0;
  logic        access_we = 1'b0;
  logic [11:0] access_addr = '0;
  logic [31:0] access_expected = '0;
  logic [31:0] access_mask = '0;
  int          access_write_index = 0;
  logic [31:0] captured_rdata = '0;
  logic        cfg_req_next = 1'b0;
  logic        cfg_we_next = 1'b0;
  logic [11:0] cfg_addr_next = '0;
  logic [31:0] cfg_wdata_next = '0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      // An access in progress is abandoned unchecked
      cfg_reset_edges = cfg_reset_edges + 1;
      if (cfg_reset_edges >= 2)
        cfg_defined = 1'b1;
      if (cfg_state != CFG_IDLE || cfg_started != cfg_posted)
        cfg_finished = cfg_finished + 1;
      cfg_state = CFG_IDLE;
      cfg_started = cfg_posted;
      cfg_req_next = 1'b0;
    end else begin
      cfg_reset_edges = 0;
      if (cfg_defined && $isunknown(cfg_ack))
        fail("unknown cfg_ack");

      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_defined && cfg_ack === 1'b1)
            fail("cfg_ack high with no register request");
          else if (cfg_started != cfg_posted) begin
            access_we = post_we;
            access_addr = post_addr;
            access_expected = post_expected;
            access_mask = post_mask;
            access_write_index = post_write_index;
            cfg_we_next = post_we;
            cfg_addr_next = post_addr;
            cfg_wdata_next = post_wdata;
            cfg_req_next = 1'b1;
            cfg_started = cfg_started + 1;
            cfg_state = CFG_REQUEST;
          end
        end

        CFG_REQUEST: begin
          if (cfg_ack === 1'b1) begin
            captured_rdata = cfg_rdata;
            if (!access_we && ((cfg_rdata ^ access_expected) & access_mask) != '0)
              fail($sformatf("register read at %h returned %h, expected %h under mask %h",
                             access_addr, cfg_rdata, access_expected, access_mask));
            if (cfg_hold)
              cfg_state = CFG_HOLD;
            else begin
              cfg_req_next = 1'b0;
              cfg_state = CFG_RELEASE;
            end
          end
        end

        CFG_HOLD: begin
          if (!cfg_hold) begin
            cfg_req_next = 1'b0;
            cfg_state = CFG_RELEASE;
          end
        end

        CFG_RELEASE: begin
          if (cfg_ack === 1'b0) begin
            cfg_finished = cfg_finished + 1;
            cfg_state = CFG_IDLE;
          end
        end

        default: cfg_state = CFG_IDLE;
      endcase
    end
  end

  // Register port drive, away from the clk_cfg edge
  initial begin
    forever begin
      @(posedge clk_cfg);
      #(CFG_DRIVE_DELAY);
      cfg_req = cfg_req_next;
      cfg_we = cfg_we_next;
      cfg_addr = cfg_addr_next;
      cfg_wdata = cfg_wdata_next;
    end
  end

  // Acknowledge rise
  always @(posedge cfg_ack) begin
    if ((!rst_core_n && core_reset_edges >= 1) || (rst_core_n && reset_seen && since_release <= WALK_CYCLES))
      fail("cfg_ack rose during core reset or tag walk");
    if (cfg_state == CFG_REQUEST && access_we)
      write_ack_index = access_write_index;
  end

  // Watchdog
  int     main_progress = 0;
  longint activity_seen = 0;
  int     stall_cycles = 0;
  int     command_index = 0;

  always @(posedge clk_core) begin
    longint activity;
    activity = longint'(main_progress) + longint'(accepted_total) + longint'(responses_checked) + longint'(cfg_finished)
               + longint'(l2_fills);
    if (activity != activity_seen) begin
      activity_seen = activity;
      stall_cycles = 0;
    end else begin
      stall_cycles = stall_cycles + 1;
      if (stall_cycles > STALL_LIMIT + 4 * int'(fill_latency_max))
        fail($sformatf("watchdog: no progress for %0d cycles at command %0d (%0d quads owed, cfg_req %b cfg_ack %b, shd_req_ready %b)",
                       stall_cycles, command_index, owed_tail - owed_head, cfg_req, cfg_ack, shd_req_ready));
    end
  end

  // Command loop helpers
  task automatic core_slot();
    @(posedge clk_core);
    #(core_quarter);
  endtask

  task automatic idle_cycles(input logic [31:0] count);
    for (longint i = 0; i < longint'(count); i++) begin
      core_slot();
      main_progress = main_progress + 1;
    end
  endtask

  function automatic logic cfg_busy();
    return cfg_started != cfg_posted || cfg_state != CFG_IDLE;
  endfunction

  task automatic cfg_wait();
    while (cfg_busy())
      core_slot();
  endtask

  task automatic cfg_post(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [31:0] expected, input logic [31:0] mask);
    cfg_wait();
    post_we = write;
    post_addr = address;
    post_wdata = data;
    post_expected = expected;
    post_mask = mask;
    if (write) begin
      write_issue_index = write_issue_index + 1;
      post_write_index = write_issue_index;
    end
    cfg_posted = cfg_posted + 1;
  endtask

  task automatic drain();
    while (owed_tail != owed_head || cfg_busy())
      core_slot();
  endtask

  logic await_ready = 1'b0;
  int   quads_offered = 0;

  task automatic offer_quad(input logic [767:0] command);
    int target;
    if (await_ready) begin
      while (!ready_sampled)
        core_slot();
      await_ready = 1'b0;
    end
    idle_cycles(command[743:712]);

    offer_expected = command[564:420];
    offer_alternative = command[709:565];
    offer_alt_valid = command[710];
    offer_timed = command[711];
    offer_write_index = write_issue_index;
    shd_req_data = command[419:0];
    shd_req_valid = 1'b1;
    quads_offered = quads_offered + 1;
    target = accepted_total + 1;
    do
      core_slot();
    while (accepted_total < target);
    shd_req_valid = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    rst_core_n = 1'b0;
    idle_cycles(cycles);
    rst_core_n = 1'b1;
    await_ready = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles);
    @(posedge clk_cfg);
    #(CFG_DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk_cfg);
      main_progress = main_progress + 1;
    end
    #(CFG_DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    core_slot();
  endtask

  // Figures
  real steady_start_ns = 0.0;
  real steady_end_ns = 0.0;

  task automatic mark(input logic [7:0] number);
    real interval;

    case (number)
      8'd1: begin
        window_open = 1'b1;
        counted_responses = 0;
        steady_start_ns = $realtime;
        $display("FIGURE steady_start_ns %0.3f", steady_start_ns);
      end
      8'd2: begin
        window_open = 1'b0;
        while (counted_outstanding != 0)
          core_slot();
        steady_end_ns = $realtime;
        $display("FIGURE steady_end_ns %0.3f", steady_end_ns);
        if (counted_responses < 2)
          fail("fewer than two responses in the steady window");
        interval = real'(last_counted_cycle - first_counted_cycle) / real'(counted_responses - 1);
        $display("FIGURE quad_interval %0.2f", interval);
        if (interval > QUAD_INTERVAL_LIMIT)
          fail($sformatf("%0.2f cycles a quad in the steady window, over %0.1f", interval, QUAD_INTERVAL_LIMIT));
      end
      8'd3: $display("FIGURE idle_start_ns %0.3f", $realtime);
      8'd4: $display("FIGURE idle_end_ns %0.3f", $realtime);
      default: fail($sformatf("unknown mark %0d", number));
    endcase
  endtask

  // Reset cases run from the bench itself
  typedef enum logic [1:0] {
    PHASE_BEFORE,
    PHASE_WAITING,
    PHASE_ACKED,
    PHASE_DROPPED
  } access_phase_t;

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] expected);
    cfg_post(write, address, data, expected, write ? 32'h0 : 32'hFFFF_FFFF);
    cfg_wait();
  endtask

  task automatic reset_during_access(input logic write, input access_phase_t phase, input int delay,
                                     input logic [11:0] address, input logic [31:0] mask,
                                     input logic [31:0] old_value, input logic [31:0] new_value);
    logic          acknowledged;
    string         label;
    logic          ack_at_reset;
    logic          req_at_reset;
    case (phase)
      PHASE_BEFORE: label = "request raised in reset";
      PHASE_WAITING: label = $sformatf("reset %0d cfg cycles after the request", delay);
      PHASE_ACKED: label = "reset with acknowledge high";
      default: label = "reset after the request fell";
    endcase
    if (write)
      label = $sformatf("write at %h, %s", address, label);
    else
      label = $sformatf("read at %h, %s", address, label);

    // Known value beforehand
    register_access(1'b1, address, old_value, 32'h0);
    register_access(1'b0, address, 32'h0, old_value & mask);

    // Reach the phase
    cfg_hold = phase == PHASE_ACKED;
    if (phase == PHASE_BEFORE) begin
      rst_core_n = 1'b0;
      idle_cycles(2);
    end
    cfg_post(write, address, new_value, 32'h0, 32'h0);
    case (phase)
      PHASE_BEFORE, PHASE_WAITING: begin
        while (cfg_state != CFG_REQUEST)
          @(posedge clk_cfg);
        repeat (delay)
          @(posedge clk_cfg);
      end
      PHASE_ACKED: begin
        while (cfg_state != CFG_HOLD)
          @(posedge clk_cfg);
      end
      default: begin
        while (cfg_state != CFG_RELEASE)
          @(posedge clk_cfg);
      end
    endcase
    #(CFG_DRIVE_DELAY);
    core_slot();

    // An acknowledge that rose but is not yet sampled would leave the outcome open, so move past it
    if (phase != PHASE_BEFORE && cfg_state == CFG_REQUEST && cfg_ack === 1'b1) begin
      while (cfg_state == CFG_REQUEST)
        @(posedge clk_cfg);
      #(CFG_DRIVE_DELAY);
      core_slot();
    end

    // Phase actually reached when the reset is asserted
    acknowledged = phase != PHASE_BEFORE && cfg_state != CFG_REQUEST;
    ack_at_reset = cfg_ack;
    req_at_reset = cfg_req;

    rst_core_n = 1'b0;
    idle_cycles(2);
    cfg_hold = 1'b0;
    idle_cycles(2);
    rst_core_n = 1'b1;

    // Completion after the walk
    cfg_wait();
    if (!acknowledged) begin
      if (write)
        register_access(1'b0, address, 32'h0, new_value & mask);
      else if (captured_rdata !== 32'h0)
        fail($sformatf("%s: read returned %h, expected the reset value 0", label, captured_rdata));
    end else begin
      if (!write && captured_rdata !== (old_value & mask))
        fail($sformatf("%s: read returned %h, expected %h", label, captured_rdata, old_value & mask));
      register_access(1'b0, address, 32'h0, 32'h0);
    end
    register_access(1'b0, ADDR_STATUS, 32'h0, 32'h1);
    $display("reset case passed: %s (cfg_req %b cfg_ack %b at the reset)", label, req_at_reset, ack_at_reset);
  endtask

  task automatic cfg_reset_during_access(input logic write, input logic [11:0] address, input logic [31:0] mask,
                                         input logic [31:0] old_value, input logic [31:0] new_value);
    register_access(1'b1, address, old_value, 32'h0);
    cfg_post(write, address, new_value, 32'h0, 32'h0);
    while (cfg_state != CFG_REQUEST)
      @(posedge clk_cfg);
    cfg_reset(3);
    cfg_wait();

    // The abandoned write may or may not have landed
    cfg_post(1'b0, address, 32'h0, 32'h0, 32'h0);
    cfg_wait();
    if (captured_rdata !== (old_value & mask) && !(write && captured_rdata === (new_value & mask)))
      fail($sformatf("after a register-port reset, %h reads %h", address, captured_rdata));
    register_access(1'b1, address, new_value ^ 32'h5A5A_5A5A, 32'h0);
    register_access(1'b0, address, 32'h0, (new_value ^ 32'h5A5A_5A5A) & mask);
    $display("register-port reset case passed: access at %h, write %b", address, write);
  endtask

  task automatic reset_cases();
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          case_number;
    case_number = 0;
    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int delay = 0; delay < ((phase == 1) ? 2 : 1); delay++) begin
          // Rotate through registers with different writable fields
          address = 12'h100 + 12'(16 * (case_number % 8)) + 12'(4 * (case_number % 4));
          case (case_number % 4)
            0: mask = 32'hFFFF_FFC0;
            1: mask = 32'h0000_00FF;
            2: mask = 32'h0007_FFFF;
            default: begin
              address = (case_number % 8 < 4) ? ADDR_HIT_COUNT : ADDR_MISS_COUNT;
              mask = 32'hFFFF_FFFF;
            end
          endcase
          old_value = 32'hC3A5_9617 + 32'(case_number) * 32'h0101_0101;
          new_value = 32'h6B2D_E4F9 ^ (32'(case_number) << 7);
          reset_during_access(write[0], access_phase_t'(phase), delay, address, mask, old_value, new_value);
          case_number = case_number + 1;
        end
      end
    end

    cfg_reset_during_access(1'b1, 12'h134, 32'h0000_00FF, 32'h0000_0011, 32'h0000_00EE);
    cfg_reset_during_access(1'b0, 12'h168, 32'h0007_FFFF, 32'h0004_3221, 32'h0);
  endtask

  // Command loop
  logic [767:0] commands [COMMAND_DEPTH];
  string        test_name = "workload";
  string        vector_path;
  int           seed = 1;

  initial begin
    logic [767:0] command;
    logic [7:0]   op;
    int           file;

    // Stale memory must never be read as commands, so clear it before loading
    foreach (commands[i])
      commands[i] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = texel_word(seed, 32'h1B873593) | 32'h1;
    vector_path = {"tests/cases/", test_name, ".hex"};
    file = $fopen(vector_path, "r");
    if (file == 0)
      fail({"cannot open ", vector_path});
    $fclose(file);
    $readmemh(vector_path, commands);

    // Both resets from the start
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (3)
      @(posedge clk_cfg);
    #(CFG_DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    core_slot();
    idle_cycles(4);
    rst_core_n = 1'b1;
    await_ready = 1'b1;

    // Commands
    command_index = 0;
    while (command_index < COMMAND_DEPTH) begin
      command = commands[command_index];
      op = command[767:760];
      if (command == '0 || op == OP_END)
        break;
      case (op)
        OP_REQ: offer_quad(command);
        OP_CFG_WR: cfg_post(1'b1, command[11:0], command[43:12], 32'h0, 32'h0);
        OP_CFG_RD: cfg_post(1'b0, command[11:0], 32'h0, command[75:44], command[107:76]);
        OP_CFG_WAIT: cfg_wait();
        OP_DRAIN: begin
          drain();
          idle_cycles(command[31:0]);
        end
        OP_MEM_SEED: memory_seed = command[31:0];
        OP_CORE_RESET: core_reset(command[31:0]);
        OP_CFG_RESET: cfg_reset(command[31:0]);
        OP_L2_MODE: begin
          fill_latency_min = command[15:0];
          fill_latency_max = command[31:16];
          fill_withhold_chance = command[39:32];
          req_stall_chance = command[47:40];
        end
        OP_MARK: mark(command[7:0]);
        default: fail($sformatf("unknown command %h at command %0d", op, command_index));
      endcase
      command_index = command_index + 1;
      main_progress = main_progress + 1;
    end

    drain();
    if (test_name == "resets")
      reset_cases();

    // Quiet tail, then the totals
    idle_cycles(100);
    if (owed_tail != owed_head)
      fail("quads still owed a response at the end");
    if (accepted_total != quads_offered)
      fail($sformatf("%0d quads offered but %0d accepted", quads_offered, accepted_total));
    if (responses_checked + dropped_total != accepted_total)
      fail($sformatf("%0d quads accepted, %0d answered, %0d dropped by reset", accepted_total, responses_checked,
                     dropped_total));
    if (fill_head != fill_tail || fill_offered)
      fail($sformatf("%0d line requests never took their fill", fill_tail - fill_head));
    $display("FIGURE quads %0d", responses_checked);
    if (timed_quads > 0)
      $display("FIGURE hit_latency %0d", hit_latency_max);
    $display("bench totals: %0d quads accepted, %0d dropped by reset, %0d line requests, %0d register accesses",
             accepted_total, dropped_total, l2_requests, cfg_finished);
    $display("BENCH PASS");
    $finish;
  end

endmodule
