// Staging register file between the data banks and the filter lanes.
// Each half holds one quad: four pixels with two entries each, keyed by the
// z parity of the plane, and entry texel a + 2b holds tap (a, b). The
// registered bank words are written through a per-texel select decoded from
// the pass row, and once a quad's last write is done its pixels are read out
// LANES a cycle with the entries swapped into first and second z tap order.
module vtu_stage #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [253:0]         head_row,
  input  logic                 pass_start,
  input  logic                 pass_half,
  input  logic                 pass_first,
  input  logic [511:0]         bank_word,
  input  logic [3:0]           bank_valid,
  input  logic [11:0]          bank_slot,
  input  logic                 bank_half,
  input  logic                 quad_done,
  output logic [1:0]           half_free,

  output logic [LANES-1:0]     lane_in_valid,
  output logic [LANES*256-1:0] lane_in_texels,
  output logic [LANES*24-1:0]  lane_in_frac,
  output logic                 quad_start,
  output logic [12:0]          quad_tag,
  output logic [3:0]           quad_mask
);

  localparam int Slots = 4 / LANES;

  // Pass register
  logic        pass_fresh;
  logic        pass_fresh_n;
  logic [71:0] pass_taps;
  logic [95:0] pass_frac;
  logic [12:0] pass_tag;
  logic        pass_half_reg;
  logic        pass_first_reg;

  // pass_fresh_n loads the word selects alone. It is held inverted because
  // Yosys merges registers that load the same signal.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_fresh <= 1'b0;
      pass_fresh_n <= 1'b1;
    end else begin
      pass_fresh <= pass_start;
      pass_fresh_n <= !pass_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_taps <= head_row[239:168];
      pass_frac <= head_row[95:0];
      pass_tag <= head_row[253:241];
      pass_half_reg <= pass_half;
      pass_first_reg <= pass_first;
    end
  end

  // Tap decode. It loads at the end of the cycle after the pass start, which
  // is the last cycle in which the previous pass can still be writing.
  logic [95:0] tap_slot;
  logic [63:0] tap_bank;
  logic [63:0] tap_texel;
  logic [31:0] tap_write;

  vtu_tapdec u_tapdec (
    .pass_code (pass_taps[7:0]),
    .tap_map   (pass_taps[71:8]),
    .frac      (pass_frac),
    .tap_slot  (tap_slot),
    .tap_bank  (tap_bank),
    .tap_texel (tap_texel),
    .tap_write (tap_write),
    .need      ()
  );

  // The word select is one-hot over a texel's eight write sources and is
  // cleared when the tap is not written. A plain {bank, texel} code is the
  // same for four texels of a pixel, and Yosys had merged those registers
  // into one flop driving 256 mux inputs. With the written flag folded in,
  // only texels (a, 0) and (a, 1) of an entry still share select flops
  // (with the words swapped), so each flop drives 64 mux inputs.
  logic [2:0] write_slot [32];
  logic       write_high [32];
  logic [7:0] write_word [32];
  logic       write_tap [32];

  always_ff @(posedge clk) begin
    if (pass_fresh) begin
      for (int i = 0; i < 32; i++) begin
        write_slot[i] <= tap_slot[3*i +: 3];
        write_high[i] <= tap_bank[2*i + 1];
        write_tap[i] <= tap_write[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pass_fresh_n) begin
      for (int i = 0; i < 32; i++) begin
        write_word[i] <= tap_write[i] ? 8'd1 << {tap_bank[2*i + 1], tap_texel[2*i +: 2]} : 8'd0;
      end
    end
  end

  // Quad attributes per half
  logic [95:0] half_frac [2];
  logic [12:0] half_tag [2];
  logic [3:0]  half_mask [2];
  logic [3:0]  half_zfirst [2];
  logic [3:0]  zfirst_next [2];

  for (genvar h = 0; h < 2; h++) begin : g_attr
    always_comb begin
      zfirst_next[h] = half_zfirst[h];
      if (pass_fresh && pass_half_reg == 1'(h)) begin
        for (int p = 0; p < 4; p++) begin
          if (pass_taps[2*p +: 2] != 2'd0 || pass_first_reg) begin
            zfirst_next[h][p] = pass_taps[8 + 16*p + 6 +: 2] != 2'd0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      half_zfirst[h] <= zfirst_next[h];
      if (pass_fresh && pass_half_reg == 1'(h)) begin
        half_frac[h] <= pass_frac;
        half_tag[h] <= pass_tag;
        for (int p = 0; p < 4; p++) begin
          if (pass_taps[2*p +: 2] != 2'd0) begin
            half_mask[h][p] <= 1'b1;
          end else if (pass_first_reg) begin
            half_mask[h][p] <= 1'b0;
          end
        end
      end
    end
  end

  // Texel writes
  logic [31:0] texel [2][32];

  for (genvar i = 0; i < 32; i++) begin : g_texel
    localparam int E = (i / 4) % 2;

    logic [31:0] word;
    logic [2:0]  slot;
    logic        valid;
    logic        write;

    always_comb begin
      word = 32'd0;
      for (int k = 0; k < 8; k++) begin
        word = word | ({32{write_word[i][k]}} & bank_word[128*(E + 2*(k/4)) + 32*(k%4) +: 32]);
      end
    end

    assign slot = write_high[i] ? bank_slot[3*(E+2) +: 3] : bank_slot[3*E +: 3];
    assign valid = write_high[i] ? bank_valid[E+2] : bank_valid[E];
    assign write = valid && write_tap[i] && slot == write_slot[i];

    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge clk) begin
        if (write && bank_half == 1'(h)) begin
          texel[h][i] <= word;
        end
      end
    end
  end

  // Lane schedule
  function automatic logic [3:0] schedule(
    input logic       active,
    input logic       half,
    input logic [1:0] count,
    input logic [1:0] waiting_halves,
    input logic       done,
    input logic       done_half
  );
    logic last;
    logic from_wait;
    logic from_done;

    last = active && count == 2'(Slots - 1);
    from_wait = (!active || last) && waiting_halves != 2'b00;
    from_done = (!active || last) && !from_wait && done;
    if (from_wait || from_done) begin
      return {1'b1, from_wait ? waiting_halves[1] : done_half, 2'd0};
    end else if (last) begin
      return {1'b0, half, count};
    end else if (active) begin
      return {1'b1, half, count + 2'd1};
    end
    return {active, half, count};
  endfunction

  logic       read_active;
  logic       read_half;
  logic [1:0] read_count;
  logic       read_active_next;
  logic       read_half_next;
  logic [1:0] read_count_next;
  logic [1:0] writing;
  logic [1:0] waiting;
  logic       read_last;
  logic       lanes_free;
  logic       start_wait;
  logic       start_done;
  logic       start_half;

  assign read_last = read_active && read_count == 2'(Slots - 1);
  assign lanes_free = !read_active || read_last;
  assign start_wait = lanes_free && waiting != 2'b00;
  assign start_done = lanes_free && !start_wait && quad_done;
  assign start_half = start_wait ? waiting[1] : bank_half;

  assign {read_active_next, read_half_next, read_count_next} =
    schedule(read_active, read_half, read_count, waiting, quad_done, bank_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_half <= 1'b0;
      read_count <= 2'd0;
    end else begin
      read_active <= read_active_next;
      read_half <= read_half_next;
      read_count <= read_count_next;
    end
  end

  // Inverted schedule copy
  // It gives the third and fourth select copies a decode of their own, since
  // Yosys merges registers that load the same signal.
  logic       copy_idle;
  logic       copy_half_n;
  logic [1:0] copy_count_n;
  logic       copy_active_next;
  logic       copy_half_next;
  logic [1:0] copy_count_next;

  assign {copy_active_next, copy_half_next, copy_count_next} =
    schedule(!copy_idle, !copy_half_n, ~copy_count_n, waiting, quad_done, bank_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_idle <= 1'b1;
      copy_half_n <= 1'b1;
      copy_count_n <= 2'b11;
    end else begin
      copy_idle <= !copy_active_next;
      copy_half_n <= !copy_half_next;
      copy_count_n <= ~copy_count_next;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writing[h] <= 1'b0;
        waiting[h] <= 1'b0;
      end else begin
        if (pass_start && pass_first && pass_half == 1'(h)) begin
          writing[h] <= 1'b1;
        end else if (quad_done && bank_half == 1'(h)) begin
          writing[h] <= 1'b0;
        end
        if (quad_done && bank_half == 1'(h) && !start_done) begin
          waiting[h] <= 1'b1;
        end else if (start_wait && start_half == 1'(h)) begin
          waiting[h] <= 1'b0;
        end
      end
    end

    // A new quad loads its attributes at the end of the cycle after its
    // start, so the old quad's reads of the half must end within that cycle.
    assign half_free[h] = !writing[h] && !waiting[h] &&
                          !(read_active && read_half == 1'(h) && {1'b0, read_count} + 3'd2 < 3'(Slots));
  end

  // Read selects
  // Each select is decoded from the next state, with the entry swap folded
  // in, and registered once for every 64 bits of a lane's texels. Select
  // [2*(h*Slots + n) + swap] reads slot n of half h with entry swap first.
  // Copies 1 and 3 hold the complement.
  localparam int Selects = 4 * Slots;

  logic [Selects-1:0] select_next [LANES];
  logic [Selects-1:0] copy_select_next [LANES];
  logic [Selects-1:0] select_reg [LANES][4];
  logic [Selects-1:0] select [LANES][4];
  logic [2*Slots-1:0] frac_select_next;
  logic [2*Slots-1:0] frac_select;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int n = 0; n < Slots; n++) begin
        frac_select_next[h*Slots + n] = read_active_next && read_half_next == 1'(h) && read_count_next == 2'(n);
        for (int lane = 0; lane < LANES; lane++) begin
          for (int swap = 0; swap < 2; swap++) begin
            select_next[lane][2*(h*Slots + n) + swap] =
              read_active_next && read_half_next == 1'(h) && read_count_next == 2'(n) &&
              zfirst_next[h][n*LANES + lane] == 1'(swap);
            copy_select_next[lane][2*(h*Slots + n) + swap] =
              copy_active_next && copy_half_next == 1'(h) && copy_count_next == 2'(n) &&
              zfirst_next[h][n*LANES + lane] == 1'(swap);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frac_select <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        select_reg[lane][0] <= '0;
        select_reg[lane][1] <= '1;
        select_reg[lane][2] <= '0;
        select_reg[lane][3] <= '1;
      end
    end else begin
      frac_select <= frac_select_next;
      for (int lane = 0; lane < LANES; lane++) begin
        select_reg[lane][0] <= select_next[lane];
        select_reg[lane][1] <= ~select_next[lane];
        select_reg[lane][2] <= copy_select_next[lane];
        select_reg[lane][3] <= ~copy_select_next[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select[lane][0] = select_reg[lane][0];
      select[lane][1] = ~select_reg[lane][1];
      select[lane][2] = select_reg[lane][2];
      select[lane][3] = ~select_reg[lane][3];
    end
  end

  // Lane reads, first z tap's entry in the low 128 bits
  // Words 0 and 1 of the low half take select copy 0, words 2 and 3 copy 1,
  // and the high half copies 2 and 3.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [255:0] texels;
    logic [23:0]  frac;

    always_comb begin
      texels = 256'd0;
      frac = 24'd0;
      for (int h = 0; h < 2; h++) begin
        for (int n = 0; n < Slots; n++) begin
          if (frac_select[h*Slots + n]) begin
            frac = frac | half_frac[h][24*(n*LANES + lane) +: 24];
          end
          for (int swap = 0; swap < 2; swap++) begin
            for (int t = 0; t < 4; t++) begin
              if (select[lane][t/2][2*(h*Slots + n) + swap]) begin
                texels[32*t +: 32] = texels[32*t +: 32] | texel[h][8*(n*LANES + lane) + 4*swap + t];
              end
              if (select[lane][2 + t/2][2*(h*Slots + n) + swap]) begin
                texels[128 + 32*t +: 32] = texels[128 + 32*t +: 32] | texel[h][8*(n*LANES + lane) + 4*(1 - swap) + t];
              end
            end
          end
        end
      end
    end

    assign lane_in_texels[256*lane +: 256] = texels;
    assign lane_in_frac[24*lane +: 24] = frac;
  end

  assign lane_in_valid = {LANES{read_active}};
  assign quad_start = read_active && read_count == 2'd0;
  assign quad_tag = half_tag[read_half];
  assign quad_mask = half_mask[read_half];

endmodule
