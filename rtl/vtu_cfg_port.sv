// Register port, clk_cfg side of the four-phase handshake.
// A request is registered here with its address and data, and the registered
// request crosses into clk_core. cfg_ack rises once the core's acknowledge and
// ready flag have both come back through their synchronizers, and the internal
// request drops at the next edge. A new access waits until the acknowledge has
// fallen again.

module vtu_cfg_port (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        core_req,
  output logic        core_we,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_ready
);

  logic request;
  logic ack_seen;
  logic ready_seen;
  logic start;
  logic finish;

  // Request into clk_core
  vtu_sync u_req_sync (
    .clk     (clk_core),
    .clear_n (1'b1),
    .d       (request),
    .q       (core_req)
  );

  // Acknowledge and ready into clk_cfg
  vtu_sync u_ack_sync (
    .clk     (clk_cfg),
    .clear_n (1'b1),
    .d       (core_ack),
    .q       (ack_seen)
  );

  // The core reset clears ready_seen at once. Otherwise an acknowledge still
  // in flight when the reset hits could raise cfg_ack during the reset.
  vtu_sync u_ready_sync (
    .clk     (clk_cfg),
    .clear_n (core_rst_n),
    .d       (core_ready),
    .q       (ready_seen)
  );

  // Handshake. A cfg reset drops the request at once and the core sees it
  // fall within three clk_core cycles, so an acknowledge raised for the
  // abandoned access clears u_ack_sync within two clk_cfg cycles. A new
  // access waits for ack_seen to be low before it starts.
  assign start  = !request && !cfg_ack && cfg_req && !ack_seen;
  assign finish = request && cfg_req && ack_seen && ready_seen;

  // The core reset clears ready_seen at any time in the clk_cfg cycle, so
  // finish reaches cfg_ack alone. The request falls and the read data loads
  // from terms without it, so the two cannot disagree with cfg_ack.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n)
      cfg_ack <= 1'b0;
    else if (finish)
      cfg_ack <= 1'b1;
    else if (cfg_ack && !cfg_req && !ack_seen)
      cfg_ack <= 1'b0;
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (cfg_ack)
      request <= 1'b0;
  end

  // Access fields, held while the request is up
  always_ff @(posedge clk_cfg) begin
    if (start) begin
      core_we    <= cfg_we;
      core_addr  <= cfg_addr;
      core_wdata <= cfg_wdata;
    end
  end

  // Read data, held in clk_core while ack_seen is high
  always_ff @(posedge clk_cfg) begin
    if (request && ack_seen && !cfg_ack)
      cfg_rdata <= core_rdata;
  end

endmodule
