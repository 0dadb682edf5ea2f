// Quad request register and quad credits
module vtu_shd_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         shd_req_valid,
  output logic         shd_req_ready,
  input  logic [419:0] shd_req_data,
  input  logic         accept_enable,
  input  logic         credit_return,
  output logic         quad_accepted,
  output logic         out_valid,
  output logic [419:0] out_data
);

  logic [2:0] credits;
  logic [2:0] credits_next;
  logic       credit_free;

  // Handshake
  assign shd_req_ready = credit_free & accept_enable;
  assign quad_accepted = shd_req_valid & shd_req_ready;

  // Credit count
  always_comb begin
    credits_next = credits;
    if (quad_accepted && !credit_return) begin
      credits_next = credits - 3'd1;
    end else if (credit_return && !quad_accepted) begin
      credits_next = credits + 3'd1;
    end
  end

  // The free flag is kept in its own flop so that shd_req_ready is one gate
  // after two flops and meets the tight output budget of the shader port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd6;
      credit_free <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_free <= credits_next != 3'd0;
      out_valid <= quad_accepted;
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (quad_accepted) begin
      out_data <= shd_req_data;
    end
  end

  // Credit checks
  credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(credit_return && !quad_accepted && credits == 3'd6));

  credit_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(quad_accepted && credits == 3'd0));

endmodule
