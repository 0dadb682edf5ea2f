// Coalescer third stage: slot lines, slot lookup numbers, line masks and the pending-quad row.
module vtu_coalesce_pass (
  input  logic [7:0][7:0]   select_x,
  input  logic [7:0][7:0]   select_y,
  input  logic [7:0][7:0]   select_z,
  input  logic [31:0]       placed,
  input  logic [31:0][2:0]  rank,
  input  logic [15:0][2:0]  before_even,
  input  logic [15:0][2:0]  before_odd,
  input  logic [15:0][3:0]  first_even,
  input  logic [15:0][3:0]  first_odd,
  input  logic [1:0]        last_new,
  input  logic [3:0][1:0]   pass_code,
  input  logic              last,
  input  logic [3:0][33:0]  start,
  input  logic [7:0][8:0]   offset_x,
  input  logic [7:0][18:0]  offset_y,
  input  logic [7:0][28:0]  offset_z,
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

  // Slot lines
  logic [7:0][3:0] select_pixel;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [33:0] base;
      logic [28:0] offset;
      for (int p = 0; p < 4; p++) begin
        select_pixel[j][p] = select_x[j][2*p] | select_x[j][2*p+1];
      end
      slot_valid[j] = |select_pixel[j];

      base = '0;
      offset = '0;
      for (int p = 0; p < 4; p++) begin
        base = base | (start[p] & {34{select_pixel[j][p]}});
      end
      for (int k = 0; k < 8; k++) begin
        offset = offset
                 | 29'(offset_x[k] & {9{select_x[j][k]}})
                 | 29'(offset_y[k] & {19{select_y[j][k]}})
                 | (offset_z[k] & {29{select_z[j][k]}});
      end
      slot_line[34*j +: 34] = base + 34'(offset);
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
        int p;
        p = c / 8;
        number = number | (lookup[c] & {3{select_x[j][2*p + c%2]
                                          & select_y[j][2*p + (c/2)%2]
                                          & select_z[j][2*p + (c/4)%2]}});
      end
      slot_lookup[3*j +: 3] = number;
    end
  end

  // Line masks
  logic [3:0][7:0] line_mask;

  always_comb begin
    line_mask = '0;
    for (int c = 0; c < 32; c++) begin
      for (int j = 0; j < 8; j++) begin
        line_mask[c/8][j] = line_mask[c/8][j] | (placed[c] & (rank[c] == 3'(j)));
      end
    end
  end

  // Pending-quad row with ways and fill flags clear
  always_comb begin
    row = '0;
    for (int p = 0; p < 4; p++) begin
      row[24*p +: 24] = frac[p];
      row[168 + 2*p +: 2] = pass_code[p];
      row[176 + 16*p +: 16] = {line_mask[p], tap_codes[p]};
    end
    row[240] = last;
    row[253:241] = tag;
  end

endmodule
