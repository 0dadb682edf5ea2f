// The coalescer turns each address record into one or more pass records of at most eight distinct lines.
// The first stage compares bricks and levels of the 32 candidate lines and registers the quad. The
// second stage ranks the lines of the current pass and checks that the rest of the quad fits, and when
// it does not, it spends one cycle cutting the pass short. The third stage builds the slot lines and the
// row from the pass register and the quad register, which holds the quad until its last pass has left.
// The 32 candidate lines are summed from the quad register into a register of their own in the second
// stage's cycle, so the third stage only selects them.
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
  logic [31:0]          match_exists;
  logic [31:0]          match_first;
  logic [31:0][5:0]     match_dup_units;
  logic [5:0][3:0][3:0] match_row_below;
  logic [5:0][3:0][3:0] match_row_above;
  logic [5:0][1:0][1:0] match_x_below;
  logic [5:0][1:0][1:0] match_x_above;
  logic [15:0]          match_row_swap;
  logic [15:0][5:0]     match_set_even;
  logic [15:0][5:0]     match_set_odd;
  logic [7:0][8:0]      match_offset_x;
  logic [7:0][18:0]     match_offset_y;
  logic [7:0][28:0]     match_offset_z;

  vtu_coalesce_match u_match (
    .record    (in_record),
    .exists    (match_exists),
    .first     (match_first),
    .dup_units (match_dup_units),
    .row_below (match_row_below),
    .row_above (match_row_above),
    .x_below   (match_x_below),
    .x_above   (match_x_above),
    .row_swap  (match_row_swap),
    .set_even  (match_set_even),
    .set_odd   (match_set_odd),
    .offset_x  (match_offset_x),
    .offset_y  (match_offset_y),
    .offset_z  (match_offset_z)
  );

  // Quad register
  logic                 quad_valid;
  logic                 quad_limited;
  logic [2:0]           quad_start;
  logic [7:1]           quad_window;
  logic [7:0]           window;
  logic [31:0]          quad_sent;
  logic [31:0]          quad_rank_sent;
  logic [31:0]          quad_exists;
  logic [31:0][5:1]     quad_dup_units;
  logic [5:0][3:0][3:0] quad_row_below;
  logic [5:0][3:0][3:0] quad_row_above;
  logic [5:0][1:0][1:0] quad_x_below;
  logic [5:0][1:0][1:0] quad_x_above;
  logic [15:0]          quad_row_swap;
  logic [15:0][5:0]     quad_set_even;
  logic [15:0][5:0]     quad_set_odd;
  logic [7:0][8:0]      quad_offset_x;
  logic [7:0][18:0]     quad_offset_y;
  logic [7:0][28:0]     quad_offset_z;
  logic [3:0][33:0]     quad_line_start;
  logic [3:0][23:0]     quad_frac;
  logic [3:0][7:0]      quad_tap_codes;
  logic [3:0]           quad_mask;
  logic [12:0]          quad_tag;

  // Current pass
  logic             split_violation;
  logic [7:0]       split_cut_window;
  logic [2:0]       split_next_start;
  logic [31:0]      split_next_sent;
  logic [31:0]      split_cut_sent;
  logic             split_last;
  logic [7:0][7:0]  split_unit_mask;
  logic [7:0][7:0]  split_select_x;
  logic [7:0][7:0]  split_select_y;
  logic [7:0][7:0]  split_select_z;
  logic [15:0][2:0] split_before_even;
  logic [15:0][2:0] split_before_odd;
  logic [1:0]       split_last_new;
  logic [15:0][3:0] split_first_even;
  logic [15:0][3:0] split_first_odd;
  logic [3:0][2:0]  quad_axis_swap;

  // Unit 0 is always in the window, since a cut keeps every unit up to the pass start. Its window bit is
  // a constant and its repeat flags are not registered, so synthesis has no flops of ours to remove.
  assign window = {quad_window, 1'b1};

  // Code 2 puts the second brick of an axis below the first
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      quad_axis_swap[p] = {quad_tap_codes[p][7], quad_tap_codes[p][5], quad_tap_codes[p][3]};
    end
  end

  vtu_coalesce_split u_split (
    .sent        (quad_sent),
    .rank_sent   (quad_rank_sent),
    .exists      (quad_exists),
    .dup_units   (quad_dup_units),
    .pass_start  (quad_start),
    .window      (window),
    .limited     (quad_limited),
    .axis_swap   (quad_axis_swap),
    .row_below   (quad_row_below),
    .row_above   (quad_row_above),
    .x_below     (quad_x_below),
    .x_above     (quad_x_above),
    .row_swap    (quad_row_swap),
    .set_even    (quad_set_even),
    .set_odd     (quad_set_odd),
    .violation   (split_violation),
    .cut_window  (split_cut_window),
    .next_start  (split_next_start),
    .next_sent   (split_next_sent),
    .cut_sent    (split_cut_sent),
    .last        (split_last),
    .unit_mask    (split_unit_mask),
    .select_x     (split_select_x),
    .select_y     (split_select_y),
    .select_z     (split_select_z),
    .before_even (split_before_even),
    .before_odd  (split_before_odd),
    .first_even  (split_first_even),
    .first_odd   (split_first_odd),
    .last_new    (split_last_new)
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
  // cut of a pass comes last in the priority because it depends on the slowest logic of the stage. The
  // sent lines are the first occurrences from the pass start on that lie inside the window. A cut only
  // happens on a full window, so it just drops the lines of the units outside the new window.
  logic        sent_load;
  logic [31:0] sent_next;

  assign sent_load = take | advance | shrink;

  always_comb begin
    if (take) begin
      sent_next = match_first;
    end else if (advance) begin
      sent_next = split_next_sent;
    end else begin
      sent_next = split_cut_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      quad_start <= 3'd0;
    end else if (advance) begin
      quad_start <= split_next_start;
    end
  end

  // The 32 rank counts read their own copy of the sent lines, which would otherwise load each bit
  // about 60 times.
  (* keep *)
  always_ff @(posedge clk) begin
    if (sent_load) begin
      quad_sent <= sent_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (sent_load) begin
      quad_rank_sent <= sent_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take || advance) begin
      quad_limited <= 1'b0;
      quad_window <= 7'h7f;
    end else if (shrink) begin
      quad_limited <= 1'b1;
      quad_window <= split_cut_window[7:1];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      quad_exists <= match_exists;
      quad_row_below <= match_row_below;
      quad_row_above <= match_row_above;
      quad_x_below <= match_x_below;
      quad_x_above <= match_x_above;
      quad_row_swap <= match_row_swap;
      quad_set_even <= match_set_even;
      quad_set_odd <= match_set_odd;
      quad_offset_x <= match_offset_x;
      quad_offset_y <= match_offset_y;
      quad_offset_z <= match_offset_z;
      for (int c = 0; c < 32; c++) begin
        quad_dup_units[c] <= match_dup_units[c][5:1];
      end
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
  logic [7:0][7:0]  pass_unit_mask;
  logic [7:0][7:0]  pass_select_x;
  logic [7:0][7:0]  pass_select_y;
  logic [7:0][7:0]  pass_select_z;
  logic [15:0][2:0] pass_before_even;
  logic [15:0][2:0] pass_before_odd;
  logic [1:0]       pass_last_new;
  logic [15:0][3:0] pass_first_even;
  logic [15:0][3:0] pass_first_odd;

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
    pass_unit_mask <= split_unit_mask;
    pass_select_x <= split_select_x;
    pass_select_y <= split_select_y;
    pass_select_z <= split_select_z;
    pass_before_even <= split_before_even;
    pass_before_odd <= split_before_odd;
    pass_last_new <= split_last_new;
    pass_first_even <= split_first_even;
    pass_first_odd <= split_first_odd;
  end

  // Candidate lines: each candidate's start plus its x, y and z brick offsets. The register reloads
  // every cycle from the quad register, which changes only on a take. The first pass of a quad reaches
  // the pass register at the same edge as the quad's lines reach this one, and every later pass finds
  // them unchanged.
  logic [31:0][33:0] quad_line;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      quad_line[c] <= quad_line_start[c/8]
                      + 34'(29'(quad_offset_x[2*(c/8) + c%2])
                            | 29'(quad_offset_y[2*(c/8) + (c/2)%2])
                            | quad_offset_z[2*(c/8) + (c/4)%2]);
    end
  end

  // The slot lines select one candidate a slot. A valid pass gives each slot one candidate or none, and
  // a slot is valid exactly when it has one.
  logic [7:0][31:0] pass_slot_candidates;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int c = 0; c < 32; c++) begin
        pass_slot_candidates[j][c] = pass_select_x[j][2*(c/8) + c%2]
                                     & pass_select_y[j][2*(c/8) + (c/2)%2]
                                     & pass_select_z[j][2*(c/8) + (c/4)%2];
      end
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_slot_check
    slot_one_candidate : assert property (@(posedge clk) disable iff (!rst_n)
      !pass_valid || ($onehot0(pass_slot_candidates[j])
                      && ((|pass_slot_candidates[j]) == (|pass_select_z[j]))));
  end

  // Pass record
  logic [7:0]   record_slot_valid;
  logic [271:0] record_slot_line;
  logic [23:0]  record_slot_lookup;
  logic [3:0]   record_lookups;
  logic [253:0] record_row;

  vtu_coalesce_pass u_pass (
    .unit_mask    (pass_unit_mask),
    .candidate_line (quad_line),
    .select_x     (pass_select_x),
    .select_y     (pass_select_y),
    .select_z     (pass_select_z),
    .before_even (pass_before_even),
    .before_odd  (pass_before_odd),
    .first_even  (pass_first_even),
    .first_odd   (pass_first_odd),
    .last_new    (pass_last_new),
    .last        (pass_last),
    .pass_start  (quad_start),
    .window      (window),
    .mask        (quad_mask),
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
