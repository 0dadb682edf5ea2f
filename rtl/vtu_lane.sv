// Filter lane. It takes one pixel a cycle into its input register and blends
// the eight texels in x, then y, then z, one stage each, with the remaining
// weights carried along. Each blend is A + (((B - A) * f + 128) >>> 8),
// folded into one multiply-add per channel.

module vtu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_texels,
  input  logic [23:0]  in_frac,
  output logic         out_valid,
  output logic [31:0]  out_colour
);

  // A * 256 + 128 + (B - A) * f is A * (256 - f) + B * f + 128, which lies in
  // 0..65535, so bits 15:8 of the sum are the rounded blend.
  function automatic logic [7:0] blend(
    input logic [7:0] first,
    input logic [7:0] second,
    input logic [7:0] weight
  );
    logic signed [8:0]  delta;
    logic signed [17:0] sum;

    delta = signed'({1'b0, second}) - signed'({1'b0, first});
    sum   = signed'({2'b00, first, 8'h80}) + delta * signed'({1'b0, weight});
    return sum[15:8];
  endfunction

  function automatic logic [31:0] blend_rgba(
    input logic [31:0] first,
    input logic [31:0] second,
    input logic [7:0]  weight
  );
    logic [31:0] colour;

    for (int channel = 0; channel < 4; channel++)
      colour[8*channel +: 8] = blend(first[8*channel +: 8], second[8*channel +: 8], weight);
    return colour;
  endfunction

  // Input register
  logic         in_valid_q;
  logic [255:0] texels;
  logic [23:0]  frac;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    texels <= in_texels;
    frac   <= in_frac;
  end

  // x blend: X[c][b] at index 2c + b
  logic        x_valid;
  logic [31:0] x_colour [4];
  logic [7:0]  x_frac_y;
  logic [7:0]  x_frac_z;

  always_ff @(posedge clk) begin
    if (!rst_n)
      x_valid <= 1'b0;
    else
      x_valid <= in_valid_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      x_colour[i] <= blend_rgba(texels[64*i +: 32], texels[64*i+32 +: 32], frac[7:0]);
    x_frac_y <= frac[15:8];
    x_frac_z <= frac[23:16];
  end

  // y blend: Y[c]
  logic        y_valid;
  logic [31:0] y_colour [2];
  logic [7:0]  y_frac_z;

  always_ff @(posedge clk) begin
    if (!rst_n)
      y_valid <= 1'b0;
    else
      y_valid <= x_valid;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++)
      y_colour[c] <= blend_rgba(x_colour[2*c], x_colour[2*c+1], x_frac_y);
    y_frac_z <= x_frac_z;
  end

  // z blend
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= y_valid;
  end

  always_ff @(posedge clk) begin
    out_colour <= blend_rgba(y_colour[0], y_colour[1], y_frac_z);
  end

endmodule
