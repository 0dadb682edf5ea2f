// Coalescer third stage: slot lines, slot lookup numbers and the pending-quad row. The quad state is
// unchanged while its pass waits in the pass register, so the pass codes are taken from it here instead
// of being registered with the pass. The line of each of the 32 candidates comes summed from the
// candidate line register, so a slot line is only a select.
module vtu_coalesce_pass (
  input  logic [7:0][7:0]   unit_mask,
  input  logic [31:0][33:0] candidate_line,
  input  logic [7:0][7:0]   select_x,
  input  logic [7:0][7:0]   select_y,
  input  logic [7:0][7:0]   select_z,
  input  logic [15:0][2:0]  before_even,
  input  logic [15:0][2:0]  before_odd,
  input  logic [15:0][3:0]  first_even,
  input  logic [15:0][3:0]  first_odd,
  input  logic [1:0]        last_new,
  input  logic              last,
  input  logic [2:0]        pass_start,
  input  logic [7:0]        window,
  input  logic [3:0]        mask,
  input  logic [15:0]       row_swap,
  input  logic [3:0][23:0]  frac,
  input  logic [3:0][7:0]   tap_codes,
  input  logic [12:0]       tag,
  output logic [7:0]        slot_valid,
  output logic [271:0]      slot_line,
  output logic [23:0]       slot_lookup,
  output logic [3:0]        lookups,
  output logic [253:0]      row
);

  // Candidate of each slot. A slot of a valid pass has one candidate or none.
  logic [31:0][7:0] hit;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      for (int j = 0; j < 8; j++) begin
        hit[c][j] = select_x[j][2*(c/8) + c%2]
                    & select_y[j][2*(c/8) + (c/2)%2]
                    & select_z[j][2*(c/8) + (c/4)%2];
      end
    end
  end

  // Slot lines
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [33:0] line;
      slot_valid[j] = |select_z[j];
      line = '0;
      for (int c = 0; c < 32; c++) begin
        line = line | (candidate_line[c] & {34{hit[c][j]}});
      end
      slot_line[34*j +: 34] = line;
    end
  end

  // Lookup numbers of the slot lines
  logic [15:0][2:0] number_even;
  logic [15:0][2:0] number_odd;
  logic [31:0][2:0] lookup;

  always_comb begin
    logic [3:0] count_even;
    logic [3:0] count_odd;
    for (int r = 0; r < 16; r++) begin
      number_even[r] = before_even[first_even[r]];
      number_odd[r] = before_odd[first_odd[r]];
    end
    // Sets per parity. Eight sets of one parity, which fill all eight slots, wrap the three-bit count
    // of the rows before the last one to zero.
    count_even = {1'b0, before_even[15]} + {3'd0, last_new[0]};
    count_odd = {1'b0, before_odd[15]} + {3'd0, last_new[1]};
    lookups = (count_even > count_odd) ? count_even : count_odd;
    if (slot_valid[7] && lookups == 4'd0) begin
      lookups = 4'd8;
    end

    for (int r = 0; r < 16; r++) begin
      lookup[2*r]   = row_swap[r] ? number_odd[r] : number_even[r];
      lookup[2*r+1] = row_swap[r] ? number_even[r] : number_odd[r];
    end

    for (int j = 0; j < 8; j++) begin
      logic [2:0] number;
      number = '0;
      for (int c = 0; c < 32; c++) begin
        number = number | (lookup[c] & {3{hit[c][j]}});
      end
      slot_lookup[3*j +: 3] = number;
    end
  end

  // Pass codes
  logic [7:0]      in_pass;
  logic [3:0][1:0] pass_code;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      in_pass[u] = (3'(u) >= pass_start) & window[u];
    end
    for (int p = 0; p < 4; p++) begin
      logic [1:0] code_z;
      logic lower;
      logic upper;
      code_z = tap_codes[p][7:6];
      lower = in_pass[2*p];
      upper = in_pass[2*p+1];
      if (!mask[p]) begin
        pass_code[p] = 2'd0;
      end else if (!(code_z[1] ^ code_z[0])) begin
        pass_code[p] = lower ? 2'd1 : 2'd0;
      end else if (lower && upper) begin
        pass_code[p] = 2'd1;
      end else if (lower) begin
        pass_code[p] = 2'd2;
      end else if (upper) begin
        pass_code[p] = 2'd3;
      end else begin
        pass_code[p] = 2'd0;
      end
    end
  end

  // Pending-quad row with ways and fill flags clear
  always_comb begin
    row = '0;
    for (int p = 0; p < 4; p++) begin
      row[24*p +: 24] = frac[p];
      row[168 + 2*p +: 2] = pass_code[p];
      row[176 + 16*p +: 16] = {unit_mask[2*p] | unit_mask[2*p+1], tap_codes[p]};
    end
    row[240] = last;
    row[253:241] = tag;
  end

endmodule
