// Where each tap of a pending-quad row lies, and which bank words its pass needs
module vtu_tapdec (
  input  logic [7:0]  pass_code,
  input  logic [63:0] tap_map,
  input  logic [95:0] frac,
  output logic [95:0] tap_slot,
  output logic [63:0] tap_bank,
  output logic [63:0] tap_texel,
  output logic [31:0] tap_write,
  output logic [31:0] need
);

  // Taps are numbered i = 8p + 4e + a + 2b, where e is the z parity of the
  // plane (the staging entry), not the z tap number c. A second tap of
  // weight 0 needs no word: the lane multiplies whatever the staging entry
  // holds by 0.
  logic [31:0] tap_need [32];

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic [1:0] code;
    logic [1:0] xlow;
    logic [1:0] code_x;
    logic [1:0] code_y;
    logic [1:0] code_z;
    logic [7:0] line_mask;
    logic       two_x;
    logic       two_y;
    logic       two_z;
    logic [1:0] x_second;
    logic       y_first;
    logic       z_first;
    logic       flat_x;
    logic       flat_z;

    assign code = pass_code[2*p +: 2];
    assign xlow = tap_map[16*p +: 2];
    assign code_x = tap_map[16*p + 2 +: 2];
    assign code_y = tap_map[16*p + 4 +: 2];
    assign code_z = tap_map[16*p + 6 +: 2];
    assign line_mask = tap_map[16*p + 8 +: 8];
    assign flat_x = frac[24*p +: 8] == 8'd0;
    assign flat_z = frac[24*p + 16 +: 8] == 8'd0;

    // Bricks per axis
    assign two_x = (code_x == 2'd1) || (code_x == 2'd2);
    assign two_y = (code_y == 2'd1) || (code_y == 2'd2);
    assign two_z = (code == 2'd1) && ((code_z == 2'd1) || (code_z == 2'd2));

    // Low bits of the taps
    assign x_second = (code_x == 2'd0) ? xlow + 2'd1 : 2'd0;
    assign y_first = code_y != 2'd0;
    assign z_first = code_z != 2'd0;

    // Slot of each line rank, from a one-hot count of the lines below each slot
    logic [7:0] below [8];
    logic [7:0] nth [8];
    logic [2:0] nth_slot [8];

    assign below[0] = 8'd1;

    for (genvar j = 1; j < 8; j++) begin : g_below
      assign below[j] = line_mask[j-1] ? {below[j-1][6:0], 1'b0} : below[j-1];
    end

    for (genvar r = 0; r < 8; r++) begin : g_nth
      for (genvar j = 0; j < 8; j++) begin : g_slot
        assign nth[r][j] = line_mask[j] && below[j][r];
      end

      always_comb begin
        nth_slot[r] = 3'd0;
        for (int j = 0; j < 8; j++) begin
          if (nth[r][j]) begin
            nth_slot[r] = nth_slot[r] | 3'(j);
          end
        end
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_plane
      localparam bit E = e == 1;

      logic c;
      logic written;
      logic weighted_z;
      logic iz;

      assign c = E ^ z_first;
      assign written = (code == 2'd1) || (code == 2'd2 && !c) || (code == 2'd3 && c);
      assign weighted_z = !(c && flat_z);
      assign iz = two_z && (c ^ (code_z == 2'd2));

      for (genvar t = 0; t < 4; t++) begin : g_tap
        localparam int I = 8*p + 4*e + t;
        localparam bit A = (t % 2) == 1;
        localparam bit B = t >= 2;

        logic [1:0] x;
        logic       y;
        logic       ix;
        logic       iy;
        logic [2:0] rank;
        logic [7:0] hit;
        logic [2:0] slot;
        logic [1:0] bank;

        assign x = A ? x_second : xlow;
        assign y = B ? !y_first : y_first;

        // Line rank in (z, y, x) order
        assign ix = two_x && (A ^ (code_x == 2'd2));
        assign iy = two_y && (B ^ (code_y == 2'd2));
        assign rank = {2'd0, ix} | ({2'd0, iy} << two_x) | ({2'd0, iz} << ({1'b0, two_x} + {1'b0, two_y}));

        assign hit = nth[rank];
        assign slot = nth_slot[rank];

        assign bank = {x[1], E};
        assign tap_slot[3*I +: 3] = slot;
        assign tap_bank[2*I +: 2] = bank;
        assign tap_texel[2*I +: 2] = {y, x[0]};
        assign tap_write[I] = written;
        assign tap_need[I] = written && weighted_z && !(A && flat_x) ? ({24'd0, hit} << (8 * bank)) : 32'd0;
      end
    end
  end

  always_comb begin
    need = 32'd0;
    for (int i = 0; i < 32; i++) begin
      need = need | tap_need[i];
    end
  end

endmodule
