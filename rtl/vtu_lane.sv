// Filter lane. It takes one pixel a cycle into its input register and blends
// the eight texels in x, then y, then z, one stage each, with the remaining
// weights carried along. A blend gives A + (((B - A) * f + 128) >>> 8) bit for
// bit, but is built from weight-selected rows so that no subtractor sits in
// series with the multiplier.

module vtu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_texels,
  input  logic [23:0]  in_frac,
  output logic         out_valid,
  output logic [31:0]  out_colour
);

  // Full adders across three rows, giving the sum row and the carry row
  function automatic logic [31:0] compress(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c
  );
    logic [15:0] sum;
    logic [15:0] carry;

    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // A * (256 - f) + B * f + 128 is the row A + 128 plus one row
  // (f[j] ? B : A) << j for each weight bit, because 256 - f = 1 + (255 - f).
  // The sum lies in 0..65535, so bits 15:8 are the rounded blend.
  function automatic logic [7:0] blend(
    input logic [7:0] first,
    input logic [7:0] second,
    input logic [7:0] weight
  );
    logic [15:0] rows [9];
    logic [15:0] level1 [6];
    logic [15:0] level2 [4];
    logic [15:0] level3 [2];
    logic [15:0] level4 [2];
    logic [15:0] sum;

    // Weight rows
    for (int j = 0; j < 8; j++)
      rows[j] = {8'd0, weight[j] ? second : first} << j;
    rows[8] = {8'd0, first} + 16'd128;

    // Carry-save reduction, nine rows to two
    {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
    {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    {level4[0], level4[1]} = compress(level3[0], level3[1], level2[3]);

    sum = level4[0] + level4[1];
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

  // x blend, X[c][b] at index 2c + b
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

  // y blend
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
