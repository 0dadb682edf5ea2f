// Response collection. A quad's colours leave the lanes LANES pixels a cycle,
// starting four cycles after its quad_start, and each colour is written
// straight into the response register, zeroed when its pixel is masked. The
// register is complete when shd_rsp_valid rises, and the next quad's first
// colours overwrite it only at the end of that cycle.

module vtu_rsp #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                quad_start,
  input  logic [12:0]         quad_tag,
  input  logic [3:0]          quad_mask,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [LANES*32-1:0] lane_colour,
  output logic                shd_rsp_valid,
  output logic [144:0]        shd_rsp_data
);

  localparam int SLOTS = 4 / LANES;

  // quad_start delayed by 4 + k marks colour slot k
  logic [SLOTS+2:0] start_delay;
  logic [SLOTS-1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay   <= '0;
      shd_rsp_valid <= 1'b0;
    end else begin
      start_delay   <= {start_delay[SLOTS+1:0], quad_start};
      shd_rsp_valid <= start_delay[SLOTS+2];
    end
  end

  assign slot = start_delay[SLOTS+2:3];

  // Tag and mask wait here until slot 0. With two lanes a second quad can
  // start before the first one's colours arrive, so there is one entry a lane.
  logic [16:0]      pending [LANES];
  logic [LANES-1:0] write_turn;
  logic [LANES-1:0] read_turn;
  logic [12:0]      head_tag;
  logic [3:0]       head_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= LANES'(1);
      read_turn  <= LANES'(1);
    end else begin
      if (quad_start)
        write_turn <= (write_turn << 1) | (write_turn >> (LANES - 1));
      if (slot[0])
        read_turn <= (read_turn << 1) | (read_turn >> (LANES - 1));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (quad_start && write_turn[i])
        pending[i] <= {quad_tag, quad_mask};
    end
  end

  always_comb begin
    {head_tag, head_mask} = '0;
    for (int i = 0; i < LANES; i++) begin
      if (read_turn[i])
        {head_tag, head_mask} = {head_tag, head_mask} | pending[i];
    end
  end

  // Response register. Pixels of slot 0 take the mask from the pending
  // entry, later pixels from the copy already in the register.
  logic [3:0] mask;

  for (genvar p = 0; p < 4; p++) begin : g_mask
    if (p < LANES) begin : g_head
      assign mask[p] = head_mask[p];
    end else begin : g_held
      assign mask[p] = shd_rsp_data[141+p];
    end
  end

  always_ff @(posedge clk) begin
    if (slot[0])
      shd_rsp_data[144:128] <= {head_mask, head_tag};
    for (int k = 0; k < SLOTS; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot[k])
          shd_rsp_data[32*(LANES*k+lane) +: 32] <= lane_colour[32*lane +: 32] & {32{mask[LANES*k+lane]}};
      end
    end
  end

endmodule
