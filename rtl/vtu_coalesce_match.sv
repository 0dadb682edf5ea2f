// First coalescer stage. It works out the candidate lines of the quad, their brick and level relations,
// first occurrences, sets and brick offsets. Pixel p offers up to eight candidates c = 8p + 4pz + 2py + px
// in plane unit c >> 2, and lines are compared through their bricks, never through 34-bit addresses.
module vtu_coalesce_match (
  input  logic [444:0]      record,
  output logic [31:0]       exists,
  output logic [31:0]       first,
  output logic [31:0]       dup_valid,
  output logic [31:0][2:0]  dup_unit,
  output logic [5:0]        level_eq,
  output logic [5:0]        level_lt,
  output logic [2:0][27:0]  axis_eq,
  output logic [2:0][27:0]  axis_lt,
  output logic [15:0]       row_swap,
  output logic [15:0][5:0]  set_even,
  output logic [15:0][5:0]  set_odd,
  output logic [7:0][8:0]   offset_x,
  output logic [7:0][18:0]  offset_y,
  output logic [7:0][28:0]  offset_z
);

  // Pair index of values i < j among eight
  function automatic int pair8(input int i, input int j);
    return i * 7 - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  function automatic int pair4(input int i, input int j);
    return i * 3 - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  function automatic logic rel_eq(input logic [27:0] eq, input int i, input int j);
    if (i == j) begin
      return 1'b1;
    end
    if (i < j) begin
      return eq[pair8(i, j)];
    end
    return eq[pair8(j, i)];
  endfunction

  function automatic logic lvl_eq(input logic [5:0] eq, input int i, input int j);
    if (i == j) begin
      return 1'b1;
    end
    if (i < j) begin
      return eq[pair4(i, j)];
    end
    return eq[pair4(j, i)];
  endfunction

  // Record fields
  logic [3:0][33:0] start;
  logic [3:0][3:0]  level;
  logic [3:0][3:0]  ex;
  logic [3:0][3:0]  ey;
  logic [3:0][1:0]  code_x;
  logic [3:0][1:0]  code_y;
  logic [3:0][1:0]  code_z;
  logic [3:0]       mask;
  logic [2:0][3:0][9:0] brick;
  logic [2:0][3:0][1:0] code;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      start[p]    = record[107*p +: 34];
      level[p]    = record[107*p+34 +: 4];
      ex[p]       = record[107*p+38 +: 4];
      ey[p]       = record[107*p+42 +: 4];
      brick[0][p] = {1'b0, record[107*p+46 +: 9]};
      brick[1][p] = record[107*p+55 +: 10];
      brick[2][p] = record[107*p+65 +: 10];
      code_x[p]   = record[107*p+77 +: 2];
      code_y[p]   = record[107*p+79 +: 2];
      code_z[p]   = record[107*p+81 +: 2];
      code[0][p]  = code_x[p];
      code[1][p]  = code_y[p];
      code[2][p]  = code_z[p];
    end
    mask = record[431:428];
  end

  // Second bricks and brick relations
  logic [2:0][3:0][9:0] brick_next;
  logic [2:0][3:0][9:0] brick_second;
  logic [2:0][3:0]      brick_zero;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int p = 0; p < 4; p++) begin
        brick_next[a][p] = brick[a][p] + 10'd1;
        if (a == 0) begin
          brick_next[a][p][9] = 1'b0;
        end
        brick_second[a][p] = (code[a][p] == 2'd1) ? brick_next[a][p] : 10'd0;
        brick_zero[a][p] = (brick[a][p] == 10'd0);
      end
    end
  end

  // Only first bricks are compared. Relations of second bricks follow from the codes, with the next
  // brick of code 1 compared through the successor test next[p] == brick[q].
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int p = 0; p < 4; p++) begin
        axis_eq[a][pair8(2*p, 2*p+1)] = (code[a][p] == 2'd2) && brick_zero[a][p];
        axis_lt[a][pair8(2*p, 2*p+1)] = (code[a][p] == 2'd1);
      end

      for (int p = 0; p < 4; p++) begin
        for (int q = p + 1; q < 4; q++) begin
          logic eq0;
          logic lt0;
          logic next_pq;
          logic next_qp;
          logic one_p;
          logic one_q;

          eq0 = (brick[a][p] == brick[a][q]);
          lt0 = (brick[a][p] < brick[a][q]);
          next_pq = (brick_next[a][p] == brick[a][q]);
          next_qp = (brick_next[a][q] == brick[a][p]);
          one_p = (code[a][p] == 2'd1);
          one_q = (code[a][q] == 2'd1);

          axis_eq[a][pair8(2*p, 2*q)] = eq0;
          axis_lt[a][pair8(2*p, 2*q)] = lt0;

          axis_eq[a][pair8(2*p+1, 2*q)] = one_p ? next_pq : brick_zero[a][q];
          axis_lt[a][pair8(2*p+1, 2*q)] = one_p ? (lt0 && !next_pq) : !brick_zero[a][q];

          axis_eq[a][pair8(2*p, 2*q+1)] = one_q ? next_qp : brick_zero[a][p];
          axis_lt[a][pair8(2*p, 2*q+1)] = one_q && (lt0 || eq0);

          axis_eq[a][pair8(2*p+1, 2*q+1)] = one_p ? (one_q && eq0) : !one_q;
          axis_lt[a][pair8(2*p+1, 2*q+1)] = one_p ? (one_q && lt0) : one_q;
        end
      end
    end
  end

  // Level relations
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        level_eq[pair4(p, q)] = (level[p] == level[q]);
        level_lt[pair4(p, q)] = (level[p] < level[q]);
      end
    end
  end

  // Candidate lines
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      int p;
      p = c / 8;
      exists[c] = mask[p]
                  && ((c % 2 == 0) || (code_x[p][1] ^ code_x[p][0]))
                  && (((c / 2) % 2 == 0) || (code_y[p][1] ^ code_y[p][0]))
                  && (((c / 4) % 2 == 0) || (code_z[p][1] ^ code_z[p][0]));
    end
  end

  // Earlier equal lines, grouped by plane unit
  logic [31:0][7:0] dup_hit;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      dup_hit[c] = '0;
      for (int d = 0; d < c; d++) begin
        dup_hit[c][d/4] = dup_hit[c][d/4]
                          | (exists[d]
                             & lvl_eq(level_eq, d/8, c/8)
                             & rel_eq(axis_eq[2], 2*(d/8) + (d/4)%2, 2*(c/8) + (c/4)%2)
                             & rel_eq(axis_eq[1], 2*(d/8) + (d/2)%2, 2*(c/8) + (c/2)%2)
                             & rel_eq(axis_eq[0], 2*(d/8) + d%2, 2*(c/8) + c%2));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      logic [7:0] h;
      h = dup_hit[c];
      dup_valid[c] = |h;
      dup_unit[c][2] = |h[7:4];
      dup_unit[c][1] = dup_unit[c][2] ? |h[7:6] : |h[3:2];
      dup_unit[c][0] = dup_unit[c][2] ? (dup_unit[c][1] ? h[7] : h[5]) : (dup_unit[c][1] ? h[3] : h[1]);
      first[c] = exists[c] & ~dup_valid[c];
    end
  end

  // Brick offsets within the level. The fields are ORed rather than added because the address unit
  // keeps every brick inside its level, so they never overlap.
  logic [3:0][4:0] exy;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      exy[p] = {1'b0, ex[p]} + {1'b0, ey[p]};
      offset_x[2*p]   = brick[0][p][8:0];
      offset_x[2*p+1] = brick_second[0][p][8:0];
      offset_y[2*p]   = 19'(brick[1][p]) << ex[p];
      offset_y[2*p+1] = 19'(brick_second[1][p]) << ex[p];
      offset_z[2*p]   = 29'(brick[2][p]) << exy[p];
      offset_z[2*p+1] = 29'(brick_second[2][p]) << exy[p];
    end
  end

  // Sets by parity class. The two x bricks of a row are neighbours, or brick 0 and the last brick,
  // so their lines always fall in sets of opposite parity.
  logic [31:0][6:0] set_of;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      int p;
      logic [6:0] low;
      p = c / 8;
      low = offset_x[2*p + c%2][6:0] | offset_y[2*p + (c/2)%2][6:0] | offset_z[2*p + (c/4)%2][6:0];
      set_of[c] = start[p][6:0] + low;
    end

    for (int r = 0; r < 16; r++) begin
      row_swap[r] = set_of[2*r][0];
      set_even[r] = row_swap[r] ? set_of[2*r+1][6:1] : set_of[2*r][6:1];
      set_odd[r]  = row_swap[r] ? set_of[2*r][6:1] : set_of[2*r+1][6:1];
    end
  end

endmodule
