// Register port under a core reset that asserts at the clk_cfg edge ending an access
`timescale 1ns/1ps

module cfg_reset_race_tb;

  localparam real CORE_HALF_PERIOD = 0.4545;
  localparam real CFG_HALF_PERIOD = 2.0;
  localparam int  WALK_CYCLES = 64;
  localparam int  TIMEOUT_CFG_CYCLES = 400;

  // Outcomes at the racing edge
  localparam int RACE_NONE = 0;
  localparam int RACE_REQUEST_OLD = 1;
  localparam int RACE_ACK_OLD = 2;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(CORE_HALF_PERIOD) clk_core = !clk_core;

  initial begin
    #0.7;
    forever #(CFG_HALF_PERIOD) clk_cfg = !clk_cfg;
  end

  // Register port master side
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Core side
  logic        core_req;
  logic        core_we;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_ready;
  logic        walk_start;
  logic        walk_busy;

  vtu_cfg_port u_port (
    .clk_cfg    (clk_cfg),
    .cfg_rst_n  (cfg_rst_n),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_ready (core_ready)
  );

  vtu_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .core_req       (core_req),
    .core_we        (core_we),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_ready     (core_ready),
    .desc_index     (3'd0),
    .desc_base_line (),
    .desc_format    (),
    .accept_enable  (),
    .unit_busy      (1'b0),
    .walk_start     (walk_start),
    .walk_busy      (walk_busy),
    .hit_incr       (3'd0),
    .miss_incr      (3'd0)
  );

  // Tag walk, during the reset and for 64 cycles after it or after walk_start
  int walk_left = WALK_CYCLES;

  always @(posedge clk_core) begin
    if (!core_rst_n)
      walk_left <= WALK_CYCLES;
    else if (walk_start && walk_left == 0)
      walk_left <= WALK_CYCLES;
    else if (walk_left != 0)
      walk_left <= walk_left - 1;
  end

  assign walk_busy = walk_left != 0;

  // Checks
  int errors = 0;

  task automatic error(input string text);
    $display("ERROR %s (at %0.3f ns)", text, $realtime);
    errors++;
  endtask

  // cfg_ack never rises while the core is in reset or walking its tags. The
  // state is taken at the falling edge before the rise, since the racing
  // reset asserts just after the edge that raises cfg_ack.
  logic ack_before = 1'b0;
  logic quiet_before = 1'b1;

  always @(negedge clk_cfg) begin
    if (cfg_rst_n && cfg_ack === 1'b1 && ack_before === 1'b0 && quiet_before)
      error("cfg_ack rose during the core reset or the tag walk");
    ack_before = cfg_ack;
    quiet_before = !core_rst_n || walk_busy;
  end

  // Four-phase access
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;

    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < TIMEOUT_CFG_CYCLES) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      error($sformatf("no cfg_ack for the access to %h", address));
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    finish_access(address);
  endtask

  task automatic finish_access(input logic [11:0] address);
    int waited;

    waited = 0;
    while (cfg_ack !== 1'b0 && waited < TIMEOUT_CFG_CYCLES) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0)
      error($sformatf("cfg_ack stuck high after the access to %h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;

    access(1'b0, address, 32'h0, value);
    if (value !== expected)
      error($sformatf("read %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic wait_ready();
    int waited;

    waited = 0;
    while (!(core_rst_n && !walk_busy && u_port.ready_seen === 1'b1) && waited < TIMEOUT_CFG_CYCLES) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (waited == TIMEOUT_CFG_CYCLES)
      error("the core never became ready");
  endtask

  // Write 0x104 and assert the core reset at the clk_cfg edge where finish
  // is high. The chosen flop keeps its value from before that edge, as it
  // would if the reset's fall of finish reached it in time and reached the
  // others too late.
  logic old_request;
  logic old_ack;

  task automatic write_across_reset(input int outcome);
    int waited;

    @(negedge clk_cfg);
    cfg_we = 1'b1;
    cfg_addr = 12'h104;
    cfg_wdata = 32'h22;
    cfg_req = 1'b1;
    waited = 0;
    while (u_port.finish !== 1'b1 && waited < TIMEOUT_CFG_CYCLES) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (u_port.finish !== 1'b1)
      error("the write to 104 never reached finish");
    old_request = u_port.request;
    old_ack = u_port.cfg_ack;

    @(posedge clk_cfg);
    #0.01;
    core_rst_n = 1'b0;
    case (outcome)
      RACE_REQUEST_OLD: force u_port.request = old_request;
      RACE_ACK_OLD: force u_port.cfg_ack = old_ack;
      default: ;
    endcase

    @(negedge clk_cfg);
    release u_port.request;
    release u_port.cfg_ack;

    // The master waits for the acknowledge, which may come only after the walk
    repeat (6)
      @(posedge clk_core);
    #0.1;
    core_rst_n = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < TIMEOUT_CFG_CYCLES) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      error("no cfg_ack for the write to 104");
    cfg_req = 1'b0;
    finish_access(12'h104);
  endtask

  task automatic race_case(input int outcome, input logic [31:0] expected_104);
    logic [31:0] unused;

    write_across_reset(outcome);
    wait_ready();
    access(1'b1, 12'h108, 32'h5, unused);
    expect_read(12'h108, 32'h5);
    expect_read(12'h104, expected_104);
  endtask

  initial begin
    logic [31:0] unused;

    #10;
    cfg_rst_n = 1'b1;
    #5;
    core_rst_n = 1'b1;
    wait_ready();

    // Plain accesses
    access(1'b1, 12'h108, 32'h3, unused);
    expect_read(12'h108, 32'h3);

    // No flop takes the old value: the write ends before the reset clears it
    race_case(RACE_NONE, 32'h0);

    // The request keeps its value: the next access must still be done
    race_case(RACE_REQUEST_OLD, 32'h0);

    // cfg_ack keeps its value: the write is done again after the walk
    race_case(RACE_ACK_OLD, 32'h22);

    if (errors == 0)
      $display("PASS cfg_reset_race_tb");
    else
      $display("FAIL cfg_reset_race_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL cfg_reset_race_tb: watchdog");
    $finish;
  end

endmodule
