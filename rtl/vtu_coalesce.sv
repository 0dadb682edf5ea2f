// The coalescer turns each address record into one or more pass records of at most eight distinct lines.
// The first stage compares bricks and levels of the 32 candidate lines and registers the quad. The
// second stage ranks the lines of the current pass and checks that the rest of the quad fits, and when
// it does not, it spends one cycle cutting the pass short. The third stage builds the slot lines and the
// row from the pass register and the quad register, which holds the quad until its last pass has left.
module vtu_coalesce (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [444:0] in_record,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_slot_valid,
  output logic [271:0] out_slot_line,
  output logic [23:0]  out_slot_lookup,
  output logic [3:0]   out_lookups,
  output logic [253:0] out_row
);

  // Candidate relations from the incoming record
  logic [31:0]      match_exists;
  logic [31:0]      match_first;
  logic [31:0]      match_dup_valid;
  logic [31:0][2:0] match_dup_unit;
  logic [5:0]       match_level_eq;
  logic [5:0]       match_level_lt;
  logic [2:0][27:0] match_axis_eq;
  logic [2:0][27:0] match_axis_lt;
  logic [15:0]      match_row_swap;
  logic [15:0][5:0] match_set_even;
  logic [15:0][5:0] match_set_odd;
  logic [7:0][8:0]  match_offset_x;
  logic [7:0][18:0] match_offset_y;
  logic [7:0][28:0] match_offset_z;

  vtu_coalesce_match u_match (
    .record    (in_record),
    .exists    (match_exists),
    .first     (match_first),
    .dup_valid (match_dup_valid),
    .dup_unit  (match_dup_unit),
    .level_eq  (match_level_eq),
    .level_lt  (match_level_lt),
    .axis_eq   (match_axis_eq),
    .axis_lt   (match_axis_lt),
    .row_swap  (match_row_swap),
    .set_even  (match_set_even),
    .set_odd   (match_set_odd),
    .offset_x  (match_offset_x),
    .offset_y  (match_offset_y),
    .offset_z  (match_offset_z)
  );

  // Quad register
  logic             quad_valid;
  logic             quad_limited;
  logic [2:0]       quad_start;
  logic [7:0]       quad_window;
  logic [31:0]      quad_active;
  logic [31:0]      quad_exists;
  logic [31:0]      quad_dup_valid;
  logic [31:0][2:0] quad_dup_unit;
  logic [5:0]       quad_level_eq;
  logic [5:0]       quad_level_lt;
  logic [2:0][27:0] quad_axis_eq;
  logic [2:0][27:0] quad_axis_lt;
  logic [15:0]      quad_row_swap;
  logic [15:0][5:0] quad_set_even;
  logic [15:0][5:0] quad_set_odd;
  logic [7:0][8:0]  quad_offset_x;
  logic [7:0][18:0] quad_offset_y;
  logic [7:0][28:0] quad_offset_z;
  logic [3:0][33:0] quad_line_start;
  logic [3:0][23:0] quad_frac;
  logic [3:0][7:0]  quad_tap_codes;
  logic [3:0]       quad_mask;
  logic [12:0]      quad_tag;

  // Current pass
  logic             split_violation;
  logic [7:0]       split_cut_window;
  logic [2:0]       split_next_start;
  logic [31:0]      split_next_active;
  logic             split_last;
  logic [31:0]      split_placed;
  logic [31:0][2:0] split_rank;
  logic [15:0][2:0] split_before_even;
  logic [15:0][2:0] split_before_odd;
  logic [1:0]       split_last_new;
  logic [15:0][3:0] split_first_even;
  logic [15:0][3:0] split_first_odd;
  logic [7:0][7:0]  split_select_x;
  logic [7:0][7:0]  split_select_y;
  logic [7:0][7:0]  split_select_z;
  logic [3:0][1:0]  split_pass_code;
  logic [3:0][1:0]  quad_code_z;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      quad_code_z[p] = quad_tap_codes[p][7:6];
    end
  end

  vtu_coalesce_split u_split (
    .active      (quad_active),
    .exists      (quad_exists),
    .mask        (quad_mask),
    .code_z      (quad_code_z),
    .pass_start  (quad_start),
    .window      (quad_window),
    .limited     (quad_limited),
    .dup_valid   (quad_dup_valid),
    .dup_unit    (quad_dup_unit),
    .level_eq    (quad_level_eq),
    .level_lt    (quad_level_lt),
    .axis_eq     (quad_axis_eq),
    .axis_lt     (quad_axis_lt),
    .row_swap    (quad_row_swap),
    .set_even    (quad_set_even),
    .set_odd     (quad_set_odd),
    .violation   (split_violation),
    .cut_window  (split_cut_window),
    .next_start  (split_next_start),
    .next_active (split_next_active),
    .last        (split_last),
    .placed      (split_placed),
    .rank        (split_rank),
    .before_even (split_before_even),
    .before_odd  (split_before_odd),
    .first_even  (split_first_even),
    .first_odd   (split_first_odd),
    .last_new    (split_last_new),
    .select_x    (split_select_x),
    .select_y    (split_select_y),
    .select_z    (split_select_z),
    .pass_code   (split_pass_code)
  );

  // Handshakes
  logic             pass_valid;
  logic             pass_last;
  logic             out_free;
  logic             pass_move;
  logic             ready_pass;
  logic             shrink;
  logic             advance;
  logic             release_quad;
  logic             take;

  assign out_free = ~out_valid | out_ready;
  assign pass_move = pass_valid & out_free;
  assign ready_pass = quad_valid & (quad_limited | ~split_violation);
  assign shrink = quad_valid & ~quad_limited & split_violation;
  assign advance = pass_move & ~pass_last;
  assign release_quad = pass_move & pass_last;
  assign in_ready = ~quad_valid | release_quad;
  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else if (take) begin
      quad_valid <= 1'b1;
    end else if (release_quad) begin
      quad_valid <= 1'b0;
    end
  end

  // Pass walk. The state moves on only when the pass register hands its pass to the output, and the
  // cut of a pass comes last in the priority because it depends on the slowest logic of the stage.
  always_ff @(posedge clk) begin
    if (take) begin
      quad_start <= 3'd0;
      quad_active <= match_first;
    end else if (advance) begin
      quad_start <= split_next_start;
      quad_active <= split_next_active;
    end
  end

  always_ff @(posedge clk) begin
    if (take || advance) begin
      quad_limited <= 1'b0;
      quad_window <= 8'hff;
    end else if (shrink) begin
      quad_limited <= 1'b1;
      quad_window <= split_cut_window;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      quad_exists <= match_exists;
      quad_dup_valid <= match_dup_valid;
      quad_dup_unit <= match_dup_unit;
      quad_level_eq <= match_level_eq;
      quad_level_lt <= match_level_lt;
      quad_axis_eq <= match_axis_eq;
      quad_axis_lt <= match_axis_lt;
      quad_row_swap <= match_row_swap;
      quad_set_even <= match_set_even;
      quad_set_odd <= match_set_odd;
      quad_offset_x <= match_offset_x;
      quad_offset_y <= match_offset_y;
      quad_offset_z <= match_offset_z;
      for (int p = 0; p < 4; p++) begin
        quad_line_start[p] <= in_record[107*p +: 34];
        quad_frac[p] <= in_record[107*p+83 +: 24];
        quad_tap_codes[p] <= in_record[107*p+75 +: 8];
      end
      quad_mask <= in_record[431:428];
      quad_tag <= in_record[444:432];
    end
  end

  // Pass register
  logic [31:0]      pass_placed;
  logic [31:0][2:0] pass_rank;
  logic [15:0][2:0] pass_before_even;
  logic [15:0][2:0] pass_before_odd;
  logic [1:0]       pass_last_new;
  logic [15:0][3:0] pass_first_even;
  logic [15:0][3:0] pass_first_odd;
  logic [7:0][7:0]  pass_select_x;
  logic [7:0][7:0]  pass_select_y;
  logic [7:0][7:0]  pass_select_z;
  logic [3:0][1:0]  pass_code;

  // The pass register reloads every cycle, so it needs no hold. While its pass waits, the unchanged quad
  // state recomputes the same pass, and the copy made in the cycle the pass leaves is marked invalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= ready_pass & ~pass_move;
    end
  end

  always_ff @(posedge clk) begin
    pass_last <= split_last;
    pass_placed <= split_placed;
    pass_rank <= split_rank;
    pass_before_even <= split_before_even;
    pass_before_odd <= split_before_odd;
    pass_last_new <= split_last_new;
    pass_first_even <= split_first_even;
    pass_first_odd <= split_first_odd;
    pass_select_x <= split_select_x;
    pass_select_y <= split_select_y;
    pass_select_z <= split_select_z;
    pass_code <= split_pass_code;
  end

  // Pass record
  logic [7:0]   record_slot_valid;
  logic [271:0] record_slot_line;
  logic [23:0]  record_slot_lookup;
  logic [3:0]   record_lookups;
  logic [253:0] record_row;

  vtu_coalesce_pass u_pass (
    .select_x    (pass_select_x),
    .select_y    (pass_select_y),
    .select_z    (pass_select_z),
    .placed      (pass_placed),
    .rank        (pass_rank),
    .before_even (pass_before_even),
    .before_odd  (pass_before_odd),
    .first_even  (pass_first_even),
    .first_odd   (pass_first_odd),
    .last_new    (pass_last_new),
    .pass_code   (pass_code),
    .last        (pass_last),
    .start       (quad_line_start),
    .offset_x    (quad_offset_x),
    .offset_y    (quad_offset_y),
    .offset_z    (quad_offset_z),
    .row_swap    (quad_row_swap),
    .frac        (quad_frac),
    .tap_codes   (quad_tap_codes),
    .tag         (quad_tag),
    .slot_valid  (record_slot_valid),
    .slot_line   (record_slot_line),
    .slot_lookup (record_slot_lookup),
    .lookups     (record_lookups),
    .row         (record_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pass_move) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_move) begin
      out_slot_valid <= record_slot_valid;
      out_slot_line <= record_slot_line;
      out_slot_lookup <= record_slot_lookup;
      out_lookups <= record_lookups;
      out_row <= record_row;
    end
  end

endmodule
