// Pending-quad queue between the tag unit and the data unit.
// A pass whose first lookup is done goes straight to the head when nothing
// older is waiting, and its later lookup results are merged there. Otherwise
// it waits in the tail register, which hands it to the head once everything
// ahead has drained, or writes it to the 64-row macro when it is complete.
// Stored rows come back in order through a two-row prefetch buffer.
module vtu_queue (
  input  logic         clk,
  input  logic         clk_sram,
  input  logic         rst_n,

  output logic         q_ready,
  input  logic         q_new_valid,
  input  logic [253:0] q_new_row,
  input  logic [7:0]   q_new_done,
  input  logic         q_upd_valid,
  input  logic [7:0]   q_upd_done,
  input  logic [7:0]   q_upd_way,
  input  logic [7:0]   q_upd_fill,
  input  logic         q_complete,

  output logic         head_valid,
  output logic [253:0] head_row,
  output logic [7:0]   head_done,
  output logic [31:0]  head_need,
  output logic         head_complete,
  input  logic         head_pop
);

  // Lookup results into a row
  function automatic logic [253:0] merge_lookup(
    input logic [253:0] row,
    input logic [7:0]   done,
    input logic [7:0]   way,
    input logic [7:0]   fill
  );
    logic [253:0] merged;
    merged = row;
    for (int j = 0; j < 8; j++) begin
      if (done[j]) begin
        merged[96 + 8*j + 7] = way[j];
        merged[160 + j] = fill[j];
      end
    end
    return merged;
  endfunction

  logic         tail_valid;
  logic [253:0] tail_row;
  logic [7:0]   tail_done;
  logic         tail_complete;

  logic [1:0]   buffer_valid;
  logic [253:0] buffer_row [2];
  logic         read_pending;
  logic [253:0] read_row;

  logic [5:0]   write_ptr;
  logic [5:0]   read_ptr;
  logic [6:0]   stored;

  // Lookup results for the row still in lookup
  logic         tail_looking;
  logic         head_looking;
  logic [253:0] tail_row_now;
  logic [7:0]   tail_done_now;
  logic         tail_complete_now;

  assign tail_looking = tail_valid && !tail_complete && q_upd_valid;
  assign head_looking = head_valid && !head_complete && q_upd_valid;

  always_comb begin
    tail_row_now = tail_row;
    tail_done_now = tail_done;
    tail_complete_now = tail_complete;
    if (tail_looking) begin
      tail_row_now = merge_lookup(tail_row, q_upd_done, q_upd_way, q_upd_fill);
      tail_done_now = tail_done | q_upd_done;
      tail_complete_now = q_complete;
    end
  end

  // Head source, oldest first
  logic         head_free;
  logic         chain_empty;
  logic         take_buffer;
  logic         take_tail;
  logic         take_new;
  logic         head_load;
  logic [253:0] load_row;
  logic [7:0]   load_done;
  logic         load_complete;
  logic [31:0]  load_need;

  assign head_free = !head_valid || head_pop;
  assign chain_empty = !buffer_valid[0] && !read_pending && stored == 7'd0;
  assign take_buffer = head_free && buffer_valid[0];
  assign take_tail = head_free && chain_empty && tail_valid;
  assign take_new = head_free && chain_empty && !tail_valid && q_new_valid;
  assign head_load = take_buffer || take_tail || take_new;

  always_comb begin
    if (buffer_valid[0]) begin
      load_row = buffer_row[0];
      load_done = 8'hff;
      load_complete = 1'b1;
    end else if (tail_valid) begin
      load_row = tail_row_now;
      load_done = tail_done_now;
      load_complete = tail_complete_now;
    end else begin
      load_row = q_new_row;
      load_done = q_new_done;
      load_complete = q_complete;
    end
  end

  // The select above does not depend on head_pop, so the decoder stays off the pop path.
  vtu_tapdec u_tapdec (
    .pass_code (load_row[175:168]),
    .tap_map   (load_row[239:176]),
    .frac      (load_row[95:0]),
    .tap_slot  (),
    .tap_bank  (),
    .tap_texel (),
    .tap_write (),
    .need      (load_need)
  );

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_row <= load_row;
      head_done <= load_done;
      head_need <= load_need;
      head_complete <= load_complete;
    end else if (head_looking) begin
      head_row <= merge_lookup(head_row, q_upd_done, q_upd_way, q_upd_fill);
      head_done <= head_done | q_upd_done;
      head_complete <= q_complete;
    end
  end

  // Macro port: the tail write wins over the prefetch read
  logic tail_write;
  logic tail_commit;
  logic tail_leave;
  logic new_to_tail;
  logic read_issue;
  logic macro_ce;
  logic [5:0] macro_addr;

  assign tail_write = tail_valid && tail_complete && !stored[6];

  // A tail row that moves to the head in the cycle it is written is not
  // committed, so the write lands in a free row and is simply forgotten.
  assign tail_commit = tail_write && !take_tail;
  assign tail_leave = tail_write || take_tail;
  assign new_to_tail = q_new_valid && !take_new;

  // Two rows at most in the buffer and in flight
  assign read_issue = stored != 7'd0 && !tail_write && !buffer_valid[1] && !(buffer_valid[0] && read_pending);
  assign macro_ce = tail_write || read_issue;
  assign macro_addr = tail_write ? write_ptr : read_ptr;

  vtu_sram_queue u_sram (
    .clk   (clk_sram),
    .ce    (macro_ce),
    .we    (tail_write),
    .addr  (macro_addr),
    .wdata (tail_row),
    .rdata (read_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      stored <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      if (tail_commit) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 6'd1;
      end
      stored <= stored + {6'd0, tail_commit} - {6'd0, read_issue};
      read_pending <= read_issue;
    end
  end

  // Tail register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else if (new_to_tail) begin
      tail_valid <= 1'b1;
    end else if (tail_leave) begin
      tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_to_tail) begin
      tail_row <= q_new_row;
      tail_done <= q_new_done;
      tail_complete <= q_complete;
    end else if (tail_looking) begin
      tail_row <= tail_row_now;
      tail_done <= tail_done_now;
      tail_complete <= tail_complete_now;
    end
  end

  // Prefetch buffer, entry 0 oldest
  logic       shift_valid0;
  logic       shift_valid1;
  logic [1:0] buffer_valid_next;

  assign shift_valid0 = take_buffer ? buffer_valid[1] : buffer_valid[0];
  assign shift_valid1 = take_buffer ? 1'b0 : buffer_valid[1];
  assign buffer_valid_next[0] = shift_valid0 || read_pending;
  assign buffer_valid_next[1] = shift_valid1 || (shift_valid0 && read_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_buffer && buffer_valid[1]) begin
      buffer_row[0] <= buffer_row[1];
    end else if (!shift_valid0 && read_pending) begin
      buffer_row[0] <= read_row;
    end
    if (!shift_valid1 && shift_valid0 && read_pending) begin
      buffer_row[1] <= read_row;
    end
  end

  // Room for the tail write one cycle ahead
  assign q_ready = ({1'b0, stored} + {7'd0, tail_valid}) < 8'd64;

endmodule
