// Looks up one pass at a time in four tag macros, one for each way and set parity, reading one even and one odd
// set in each lookup cycle. The first lookup is read in the cycle the pass is taken, so its compare, victim choice
// and queue row fall in the next cycle, and later lookups follow one a cycle. New tags are written one cycle after
// their compare and forwarded to the compare that overlaps the write. Missing lines wait per pass in a small
// buffer and leave for the L2 in slot order.
module vtu_tag (
  input  logic         clk,
  input  logic         clk_sram,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [7:0]   in_slot_valid,
  input  logic [271:0] in_slot_line,
  input  logic [23:0]  in_slot_lookup,
  input  logic [3:0]   in_lookups,
  input  logic [253:0] in_row,

  input  logic         q_ready,
  output logic         q_new_valid,
  output logic [253:0] q_new_row,
  output logic [7:0]   q_new_done,
  output logic         q_upd_valid,
  output logic [7:0]   q_upd_done,
  output logic [7:0]   q_upd_way,
  output logic [7:0]   q_upd_fill,
  output logic         q_complete,

  output logic         req_valid,
  output logic [33:0]  req_line,
  input  logic         req_space,

  output logic [2:0]   hit_incr,
  output logic [2:0]   miss_incr,

  input  logic         walk_start,
  output logic         walk_busy
);

  // Pass entries in the miss buffer, a power of two
  localparam int MISS_DEPTH = 2;
  localparam int MISS_POINTER = $clog2(MISS_DEPTH);

  logic                  accept;
  logic                  pass_valid;
  logic [7:0]            pass_slot_valid;
  logic [7:0][33:0]      pass_line;
  logic [7:0][2:0]       pass_lookup;
  logic [3:0]            pass_lookups;
  logic [3:0]            pass_issued;
  logic                  pass_more;
  logic [95:0]           pass_frac;
  logic [85:0]           pass_upper;
  logic [7:0]            pass_miss;

  logic [1:0][7:0]       in_member;
  logic [1:0][7:0]       pass_member;
  logic [1:0][7:0]       issue_member;
  logic [1:0][5:0]       in_addr;
  logic [1:0][5:0]       pass_addr;
  logic [7:0][33:0]      source_line;
  logic [1:0][7:0]       issue_low;
  logic [1:0][7:0]       issue_high;
  logic [1:0][26:0]      issue_low_tag;
  logic [1:0][26:0]      issue_high_tag;
  logic [1:0][5:0]       issue_addr;
  logic [1:0]            in_need;
  logic [1:0]            pass_need;
  logic                  issue_from_pass;
  logic                  more_after_issue;

  logic                  cmp_valid;
  logic                  cmp_first;
  logic                  cmp_last;
  logic [1:0][5:0]       cmp_addr;
  logic [1:0]            cmp_same_set;
  logic [1:0][7:0]       cmp_low;
  logic [1:0][7:0]       cmp_high;
  logic [1:0][26:0]      low_tag;
  logic [1:0][26:0]      high_tag;
  logic [1:0][7:0]       low_slot;
  logic [1:0][7:0]       high_slot;
  logic [1:0]            low_present;
  logic [1:0]            high_present;
  logic [1:0][1:0][27:0] tag_rdata;
  logic [1:0][1:0]       low_match;
  logic [1:0][1:0]       high_match;
  logic [1:0]            low_hit;
  logic [1:0]            high_hit;
  logic [1:0]            low_miss;
  logic [1:0]            high_miss;
  logic [1:0]            low_way;
  logic [1:0]            high_way;
  logic [1:0]            lru_way;
  logic [1:0]            lru_next;
  logic [1:0]            lru_pending;
  logic [1:0]            lru_pending_way;
  logic [127:0]          lru;
  logic [7:0]            cmp_done;
  logic [7:0]            slot_way;
  logic [7:0]            slot_miss;

  logic [1:0][1:0]       write_valid;
  logic [1:0][1:0]       write_next_valid;
  logic [1:0][5:0]       write_addr;
  logic [1:0][1:0]       write_high;
  logic [1:0][1:0]       write_next_high;
  logic [1:0][26:0]      write_low_tag;
  logic [1:0][26:0]      write_high_tag;
  logic [1:0][1:0][26:0] write_tag;
  logic [1:0]            write_pending;

  logic [MISS_DEPTH-1:0][7:0][33:0] miss_line;
  logic [MISS_DEPTH-1:0][7:0]       miss_mask;
  logic [MISS_POINTER-1:0]          miss_head;
  logic [MISS_POINTER-1:0]          miss_tail;
  logic [MISS_POINTER:0]            miss_count;
  logic                             miss_room;
  logic                             push_write;
  logic                             push_pending;
  logic                             push;
  logic [MISS_POINTER-1:0]          line_index;
  logic [MISS_POINTER+1:0]          miss_claimed;
  logic [7:0]                       head_mask;
  logic [7:0]                       head_pick;
  logic [7:0]                       head_rest;
  logic [33:0]                      head_line;
  logic                             take;
  logic                             pop;

  logic [5:0]            walk_count;

  // Pass acceptance
  assign write_pending[0] = write_valid[0][0] | write_valid[1][0];
  assign write_pending[1] = write_valid[0][1] | write_valid[1][1];

  // The pass in the register keeps one buffer entry in reserve until its misses are known, a cycle after its last compare.
  assign miss_claimed = (MISS_POINTER + 2)'(miss_count) + (MISS_POINTER + 2)'(push) + (MISS_POINTER + 2)'(pass_valid);
  assign miss_room = miss_claimed < (MISS_POINTER + 2)'(MISS_DEPTH);

  // A pending tag write holds off a new pass for one cycle, so the first lookup never meets a busy macro.
  // The register port raises walk_start only once no quad is in flight, and accepts none until the walk
  // has ended, so no pass is offered while walk_start is high (checked below). in_ready therefore leaves
  // walk_start out, which keeps the register port's state off the ready path into the coalescer and the
  // address unit.
  assign in_ready = ~walk_busy & q_ready & ~pass_more & ~|write_pending & miss_room;

  no_pass_at_walk_start : assert property (@(posedge clk) disable iff (!rst_n) !(walk_start && in_valid));

  assign accept = in_valid & in_ready;

  // Lookup issue
  // Sets and addresses are found on both sides of the pass register and chosen late, because acceptance
  // settles only in the middle of the cycle and the macro address must meet its setup.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      in_addr[p] = '0;
      pass_addr[p] = '0;
      for (int j = 0; j < 8; j++) begin
        in_member[p][j] = in_slot_valid[j] & (in_slot_line[34 * j] == 1'(p)) & (in_slot_lookup[3 * j +: 3] == 3'd0);
        pass_member[p][j] = pass_slot_valid[j] & (pass_line[j][0] == 1'(p)) & (pass_lookup[j] == pass_issued[2:0]);
        if (in_member[p][j])
          in_addr[p] = in_addr[p] | in_slot_line[34 * j + 1 +: 6];
        if (pass_member[p][j])
          pass_addr[p] = pass_addr[p] | pass_line[j][6:1];
      end
      in_need[p] = |in_member[p];
      pass_need[p] = |pass_member[p];
    end
  end

  assign issue_member = accept ? in_member : pass_member;
  assign issue_addr = accept ? in_addr : pass_addr;
  assign source_line = accept ? in_slot_line : pass_line;

  // Lower and higher slot of each parity
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic lower_any;
      lower_any = 1'b0;
      issue_low_tag[p] = '0;
      issue_high_tag[p] = '0;
      for (int j = 0; j < 8; j++) begin
        issue_low[p][j] = issue_member[p][j] & ~lower_any;
        issue_high[p][j] = issue_member[p][j] & lower_any;
        lower_any = lower_any | issue_member[p][j];
        if (issue_low[p][j])
          issue_low_tag[p] = issue_low_tag[p] | source_line[j][33:7];
        if (issue_high[p][j])
          issue_high_tag[p] = issue_high_tag[p] | source_line[j][33:7];
      end
    end
  end

  assign issue_from_pass = pass_more & ~|(pass_need & write_pending);
  assign more_after_issue = accept ? (in_lookups > 4'd1) : (pass_issued + 4'd1 < pass_lookups);

  // Pass register
  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_valid <= 1'b0;
    else if (accept)
      pass_valid <= 1'b1;
    else if (cmp_valid & cmp_last)
      pass_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pass_slot_valid <= in_slot_valid;
      pass_line <= in_slot_line;
      pass_lookup <= in_slot_lookup;
      pass_lookups <= in_lookups;
      pass_frac <= in_row[95:0];
      pass_upper <= in_row[253:168];
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      pass_issued <= {3'd0, |in_lookups};
    else if (issue_from_pass)
      pass_issued <= pass_issued + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_more <= 1'b0;
    else if (accept | issue_from_pass)
      pass_more <= more_after_issue;
  end

  // Compare stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      cmp_valid <= 1'b0;
    else
      cmp_valid <= accept | issue_from_pass;
  end

  always_ff @(posedge clk) begin
    cmp_first <= accept;
    cmp_last <= ~more_after_issue;
    cmp_addr <= issue_addr;
    cmp_same_set[0] <= issue_addr[0] == cmp_addr[0];
    cmp_same_set[1] <= issue_addr[1] == cmp_addr[1];
    cmp_low <= issue_low;
    cmp_high <= issue_high;
    low_tag <= issue_low_tag;
    high_tag <= issue_high_tag;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      low_slot[p] = cmp_valid ? cmp_low[p] : 8'd0;
      high_slot[p] = cmp_valid ? cmp_high[p] : 8'd0;
      low_present[p] = |low_slot[p];
      high_present[p] = |high_slot[p];
    end
  end

  // Forwarding and tag compare
  // The pending write always carries the set of the previous compare, so its match is found at issue.
  // Its tag is compared on its own, which leaves a single-bit choice after the macro compare.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int p = 0; p < 2; p++) begin
        if (write_valid[w][p] && cmp_same_set[p]) begin
          low_match[w][p] = write_high[w][p] ? (write_high_tag[p] == low_tag[p]) : (write_low_tag[p] == low_tag[p]);
          high_match[w][p] = write_high[w][p] ? (write_high_tag[p] == high_tag[p]) : (write_low_tag[p] == high_tag[p]);
        end else begin
          low_match[w][p] = tag_rdata[w][p][27] & (tag_rdata[w][p][26:0] == low_tag[p]);
          high_match[w][p] = tag_rdata[w][p][27] & (tag_rdata[w][p][26:0] == high_tag[p]);
        end
      end
    end
  end

  // Victim choice
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lru_way[p] = (lru_pending[p] & cmp_same_set[p]) ? lru_pending_way[p] : lru[{cmp_addr[p], 1'(p)}];
      low_hit[p] = low_present[p] & (low_match[0][p] | low_match[1][p]);
      high_hit[p] = high_present[p] & (high_match[0][p] | high_match[1][p]);
      low_miss[p] = low_present[p] & ~low_hit[p];
      high_miss[p] = high_present[p] & ~high_hit[p];

      if (low_hit[p])
        low_way[p] = low_match[1][p];
      else if (high_hit[p])
        low_way[p] = ~high_match[1][p];
      else if (high_present[p])
        low_way[p] = 1'b0;
      else
        low_way[p] = lru_way[p];

      if (high_hit[p])
        high_way[p] = high_match[1][p];
      else if (low_hit[p])
        high_way[p] = ~low_match[1][p];
      else
        high_way[p] = 1'b1;

      // With both ways in use the lower slot's way becomes the older one.
      lru_next[p] = high_present[p] ? low_way[p] : ~low_way[p];

      for (int w = 0; w < 2; w++) begin
        write_next_valid[w][p] = (low_miss[p] & (low_way[p] == 1'(w))) | (high_miss[p] & (high_way[p] == 1'(w)));
        write_next_high[w][p] = high_miss[p] & (high_way[p] == 1'(w));
      end
    end
  end

  // Slot results
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      cmp_done[j] = low_slot[0][j] | high_slot[0][j] | low_slot[1][j] | high_slot[1][j];
      slot_way[j] = (low_slot[0][j] & low_way[0]) | (high_slot[0][j] & high_way[0])
                  | (low_slot[1][j] & low_way[1]) | (high_slot[1][j] & high_way[1]);
      slot_miss[j] = (low_slot[0][j] & low_miss[0]) | (high_slot[0][j] & high_miss[0])
                   | (low_slot[1][j] & low_miss[1]) | (high_slot[1][j] & high_miss[1]);
    end
  end

  // Queue outputs
  assign q_new_valid = cmp_valid & cmp_first;
  assign q_new_done = cmp_first ? cmp_done : 8'd0;
  assign q_upd_valid = cmp_valid & ~cmp_first;
  assign q_upd_done = cmp_first ? 8'd0 : cmp_done;
  assign q_upd_way = slot_way;
  assign q_upd_fill = slot_miss;
  assign q_complete = cmp_valid & cmp_last;

  always_comb begin
    q_new_row[95:0] = pass_frac;
    for (int j = 0; j < 8; j++) begin
      q_new_row[96 + 8 * j + 7] = slot_way[j];
      q_new_row[96 + 8 * j +: 7] = pass_slot_valid[j] ? pass_line[j][6:0] : 7'd0;
    end
    q_new_row[167:160] = slot_miss;
    q_new_row[253:168] = pass_upper;
  end

  // Misses of the pass so far
  always_ff @(posedge clk) begin
    if (cmp_valid)
      pass_miss <= (cmp_first ? 8'd0 : pass_miss) | slot_miss;
  end

  // Tag writes
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= '0;
    else
      write_valid <= write_next_valid;
  end

  // Both lane tags are kept and chosen after the register, so the late way choice drives one bit a way.
  always_ff @(posedge clk) begin
    write_addr <= cmp_addr;
    write_high <= write_next_high;
    write_low_tag <= low_tag;
    write_high_tag <= high_tag;
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int p = 0; p < 2; p++)
        write_tag[w][p] = write_high[w][p] ? write_high_tag[p] : write_low_tag[p];
    end
  end

  // LRU bits
  // An update is applied one cycle after its compare to keep the 64-way fan-out off the compare path,
  // and the next compare of that set takes it from the pending register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lru_pending <= 2'b00;
    else
      lru_pending <= low_present;
  end

  always_ff @(posedge clk) begin
    lru_pending_way <= lru_next;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      if (walk_busy)
        lru[s] <= 1'b0;
      else if (lru_pending[s % 2] && write_addr[s % 2] == 6'(s / 2))
        lru[s] <= lru_pending_way[s % 2];
    end
  end

  // Hit and miss counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_incr <= 3'd0;
      miss_incr <= 3'd0;
    end else begin
      hit_incr <= 3'(low_hit[0]) + 3'(high_hit[0]) + 3'(low_hit[1]) + 3'(high_hit[1]);
      miss_incr <= 3'(low_miss[0]) + 3'(high_miss[0]) + 3'(low_miss[1]) + 3'(high_miss[1]);
    end
  end

  // Miss buffer
  // Lines go into the next free entry at the last compare, while the miss mask follows a cycle later from pass_miss,
  // so the late compare result reaches only pass_miss. An entry that gets no misses is simply not counted.
  assign push_write = cmp_valid & cmp_last;
  assign push = push_pending & |pass_miss;
  assign line_index = push ? miss_tail + 1'b1 : miss_tail;

  always_ff @(posedge clk) begin
    if (!rst_n)
      push_pending <= 1'b0;
    else
      push_pending <= push_write;
  end

  assign head_mask = miss_mask[miss_head];

  always_comb begin
    logic lower_any;
    lower_any = 1'b0;
    head_line = '0;
    for (int j = 0; j < 8; j++) begin
      head_pick[j] = head_mask[j] & ~lower_any;
      lower_any = lower_any | head_mask[j];
      if (head_pick[j])
        head_line = head_line | miss_line[miss_head][j];
    end
  end

  // The request register's space flag is a flop, so the pop and the head and mask updates start from registers.
  assign head_rest = head_mask & ~head_pick;
  assign take = (miss_count != '0) & req_space;
  assign pop = take & ~|head_rest;

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (push_write && line_index == MISS_POINTER'(e))
        miss_line[e] <= pass_line;
      if (push && miss_tail == MISS_POINTER'(e))
        miss_mask[e] <= pass_miss;
      else if (take && miss_head == MISS_POINTER'(e))
        miss_mask[e] <= head_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_head <= '0;
      miss_tail <= '0;
      miss_count <= '0;
    end else begin
      if (push)
        miss_tail <= miss_tail + 1'b1;
      if (pop)
        miss_head <= miss_head + 1'b1;
      if (push & ~pop)
        miss_count <= miss_count + 1'b1;
      else if (pop & ~push)
        miss_count <= miss_count - 1'b1;
    end
  end

  // Request to the L2 port register
  assign req_valid = take;
  assign req_line = head_line;

  // Tag walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b1;
      walk_count <= 6'd0;
    end else begin
      if (walk_start)
        walk_busy <= 1'b1;
      else if (walk_count == 6'd63)
        walk_busy <= 1'b0;
      if (walk_busy)
        walk_count <= walk_count + 6'd1;
    end
  end

  // Tag macros
  for (genvar w = 0; w < 2; w++) begin : g_way
    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic        sram_ce;
      logic        sram_we;
      logic [5:0]  sram_addr;
      logic [27:0] sram_wdata;

      logic        other_ce;
      logic [5:0]  other_addr;

      // Acceptance comes last in the port muxes, which is safe because a pass is never taken during a walk or a write.
      assign other_ce = walk_busy | write_valid[w][p] | (issue_from_pass & pass_need[p]);
      assign other_addr = walk_busy ? walk_count : (write_valid[w][p] ? write_addr[p] : pass_addr[p]);
      assign sram_we = walk_busy | write_valid[w][p];
      assign sram_ce = accept ? in_need[p] : other_ce;
      assign sram_addr = accept ? in_addr[p] : other_addr;
      assign sram_wdata = walk_busy ? 28'd0 : {1'b1, write_tag[w][p]};

      vtu_sram_tag u_sram (
        .clk   (clk_sram),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (tag_rdata[w][p])
      );
    end
  end

endmodule
