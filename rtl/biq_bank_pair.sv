// Bank pair of one port: the deferral FIFO over two banks of three macros.
// A deferral is written at the tail, even slots in bank 0 and odd slots in
// bank 1, and the head streams slots into the re-insertion queue in the
// background, one read a cycle, giving way to a write on the same bank.
// A restore does not visit the slots. It moves a per-checkpoint mark to the
// tail, so every slot of that checkpoint ahead of the mark reads as cleared,
// and pulls the tail back to the last live slot of the other checkpoint.
// A cleared slot reaches the re-insertion queue like any other and leaves it
// once no live entry is ahead of it, unless nothing older is held, when the
// head skips it.
module biq_bank_pair
  import biq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  mbist_bus_t             bist,
  input  logic [CHECKPOINTS-1:0] restore_apply,
  input  logic                   cover_apply,       // miss-return update, or a rotation
  input  logic                   rotated,           // a rotation selected in the previous cycle

  // deferral lane at the pins
  input  logic                   defer_valid,
  input  logic [DEFER_W-1:0]     defer_word,

  // grant register of the port, for reservations
  input  logic                   grant_valid,
  input  logic                   grant_poison,
  input  logic                   grant_ckpt,

  // re-insertion queue
  input  logic [2:0]             queue_count,
  input  logic [2:0]             queue_pop_count,
  input  logic                   queue_covered_any,
  input  logic                   queue_occupied,
  input  logic [1:0]             reinsert_pending,
  output logic                   land_valid,
  output logic                   land_covered,
  output logic                   land_cleared,
  output logic [DEFER_W-1:0]     land_word,

  // state
  output logic                   space_ok,
  output logic                   pair_empty,
  output logic                   drain_active,
  output logic                   defer_event,
  output logic                   defer_drop,
  output logic [5:0]             bank_fail
);

  localparam int QUEUE_PLACES = 4;
  localparam int WORD_W = 192;

  logic [SLOT_W:0] tail;
  logic [SLOT_W:0] head;
  logic [SLOT_W:0] end_mark;
  logic [CHECKPOINTS-1:0][SLOT_W:0] clear_mark;
  logic [CHECKPOINTS-1:0][SLOT_W:0] last_slot;
  logic [CHECKPOINTS-1:0] has_last;
  logic [CHECKPOINTS-1:0][SLOT_W:0] reserved;
  logic [CHECKPOINTS-1:0][SLOT_W:0] owed;
  logic covering;

  // distance from the head, for pointers that never pass the tail
  function automatic logic [SLOT_W:0] ahead(input logic [SLOT_W:0] pointer, input logic [SLOT_W:0] base);
    return pointer - base;
  endfunction

  // tail after a restore: just past the last live slot of the other checkpoint
  logic             restore_any;
  logic             keep_ckpt;
  logic [SLOT_W:0]  tail_now;

  assign restore_any = |restore_apply;
  assign keep_ckpt   = restore_apply[0];

  always_comb begin
    if (!restore_any) begin
      tail_now = tail;
    end else if (!(&restore_apply) && has_last[keep_ckpt]) begin
      tail_now = last_slot[keep_ckpt] + 1'b1;
    end else begin
      tail_now = head;
    end
  end

  // deferral write
  logic write_now;
  logic write_ckpt;
  logic full;

  assign full       = ahead(tail_now, head) == (SLOT_W + 1)'(SLOTS);
  assign write_now  = defer_valid & ~reset & ~full;
  assign write_ckpt = defer_word[FW_CKPT];
  assign defer_drop = defer_valid & ~reset & full;

  // head slot: cleared if it lies before the mark of its checkpoint
  logic                   not_empty;
  logic [CHECKPOINTS-1:0] cleared_if;
  logic [CHECKPOINTS-1:0] known_ckpt;
  logic                   skip;
  logic                   room;
  logic                   bank_taken;
  logic                   read_now;
  logic                   advance;

  always_comb begin
    for (int c = 0; c < CHECKPOINTS; c++) begin
      cleared_if[c] = (clear_mark[c] != head) | restore_apply[c];
      known_ckpt[c] = has_last[c] & (last_slot[c] == head);
    end
  end

  // Reads in flight count against the queue places, and a select that is sure
  // to pop an entry in this cycle, or a cleared entry that leaves, gives its
  // place back at once.
  logic       inflight1_valid;
  logic       inflight1_bank;
  logic       inflight1_covered;
  logic [CHECKPOINTS-1:0] inflight1_cleared;
  logic       inflight2_valid;
  logic       inflight2_bank;
  logic       inflight2_covered;
  logic [CHECKPOINTS-1:0] inflight2_cleared;
  logic [3:0] places_used;

  assign places_used = 4'(queue_count) + 4'(inflight1_valid) + 4'(inflight2_valid);
  assign room        = places_used < 4'(QUEUE_PLACES) + 4'(queue_pop_count);

  assign not_empty  = head != tail_now;
  assign skip       = not_empty & ((&cleared_if) | |(known_ckpt & cleared_if))
                    & ~queue_occupied & ~inflight1_valid & ~inflight2_valid & (reinsert_pending == 2'd0);
  assign bank_taken = write_now & (tail_now[0] == head[0]);
  assign read_now   = not_empty & ~skip & room & ~bank_taken & ~reset;
  assign advance    = skip | read_now;

  // pointers
  logic [SLOT_W:0] tail_next;
  logic [SLOT_W:0] head_next;

  assign tail_next = tail_now + (SLOT_W + 1)'(write_now);
  assign head_next = head + (SLOT_W + 1)'(advance);

  // reservations: a poisoned op adds one from its grant register
  logic [CHECKPOINTS-1:0] reserve;
  logic [CHECKPOINTS-1:0] written;
  logic [CHECKPOINTS-1:0][SLOT_W:0] owed_base;
  logic [CHECKPOINTS-1:0] owed_written;

  always_comb begin
    for (int c = 0; c < CHECKPOINTS; c++) begin
      reserve[c]      = grant_valid & grant_poison & (grant_ckpt == 1'(c));
      written[c]      = write_now & (write_ckpt == 1'(c));
      owed_base[c]    = cover_apply ? (reserved[c] + (SLOT_W + 1)'(reserve[c])) : (owed[c] + (SLOT_W + 1)'(covering & reserve[c]));
      owed_written[c] = written[c] & (owed_base[c] != '0);
    end
  end

  // Marks stay between the head and the tail: a mark at the head moves with
  // it, and a mark past a pulled-back tail comes back to it.
  function automatic logic [SLOT_W:0] keep_in_range(input logic [SLOT_W:0] mark);
    logic [SLOT_W:0] result;
    result = mark;
    if (advance && mark == head) begin
      result = head_next;
    end
    if (ahead(result, head) > ahead(tail_now, head)) begin
      result = tail_now;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      tail       <= '0;
      head       <= '0;
      end_mark   <= '0;
      clear_mark <= '0;
      has_last   <= '0;
      reserved   <= '0;
      owed       <= '0;
      covering   <= 1'b0;
    end else begin
      tail     <= tail_next;
      head     <= head_next;
      covering <= cover_apply;

      if (cover_apply || |owed_written) begin
        end_mark <= tail_next;
      end else begin
        end_mark <= keep_in_range(end_mark);
      end

      for (int c = 0; c < CHECKPOINTS; c++) begin
        if (restore_apply[c]) begin
          clear_mark[c] <= tail_now;
        end else begin
          clear_mark[c] <= keep_in_range(clear_mark[c]);
        end

        if (written[c]) begin
          has_last[c]  <= 1'b1;
          last_slot[c] <= tail_now;
        end else if (restore_apply[c] || (advance && known_ckpt[c])) begin
          has_last[c] <= 1'b0;
        end

        if (restore_apply[c]) begin
          reserved[c] <= '0;
          owed[c]     <= '0;
        end else begin
          reserved[c] <= reserved[c] + (SLOT_W + 1)'(reserve[c]) - (SLOT_W + 1)'(written[c] & (reserved[c] != '0));
          owed[c]     <= owed_base[c] - (SLOT_W + 1)'(owed_written[c]);
        end
      end
    end
  end

  // Room for a poisoned select in the next cycle. A slot counts as used from
  // its write until its op is at the issue register again, so the slots read
  // ahead into the re-insertion queue still count. The reservations include
  // the select held in the grant register, and the margin of two covers one
  // more select that the registered value cannot see.
  logic [SLOT_W+1:0] committed;

  assign committed = (SLOT_W + 2)'(ahead(tail, head)) + (SLOT_W + 2)'(reserved[0]) + (SLOT_W + 2)'(reserved[1])
                   + (SLOT_W + 2)'(grant_valid & grant_poison) + (SLOT_W + 2)'(queue_count) + (SLOT_W + 2)'(reinsert_pending)
                   + (SLOT_W + 2)'(inflight1_valid) + (SLOT_W + 2)'(inflight2_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      space_ok <= 1'b0;
    end else begin
      space_ok <= committed <= (SLOT_W + 2)'(SLOTS - 2);
    end
  end

  // reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      inflight1_valid <= 1'b0;
      inflight2_valid <= 1'b0;
    end else begin
      inflight1_valid <= read_now;
      inflight2_valid <= inflight1_valid;
    end
  end

  always_ff @(posedge clk) begin
    inflight1_bank    <= head[0];
    inflight1_covered <= (end_mark != head) | cover_apply;
    inflight1_cleared <= cleared_if;
    inflight2_bank    <= inflight1_bank;
    inflight2_covered <= inflight1_covered | cover_apply;
    inflight2_cleared <= inflight1_cleared | restore_apply;
  end

  // deferral register, also the write data register of all six macros
  logic [DEFER_W-1:0] data_register;
  logic               pattern_even;
  logic               pattern_odd;
  logic [DEFER_W-1:0] bist_pattern;
  logic               data_clk;

  always_comb begin
    for (int j = 0; j < DEFER_W; j++) begin
      bist_pattern[j] = bist.data ^ (bist.checkerboard & (bist.addr[0] ^ j[0]));
    end
  end

  biq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (defer_valid | bist.sel),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_register <= bist.sel ? bist_pattern : defer_word;
  end

  // bits [191:170] carry only the MBIST pattern
  always_ff @(posedge clk) begin
    pattern_even <= bist.data ^ (bist.checkerboard & bist.addr[0]);
    pattern_odd  <= bist.data ^ (bist.checkerboard & ~bist.addr[0]);
  end

  logic [WORD_W-1:0] write_data;

  always_comb begin
    write_data[DEFER_W-1:0] = data_register;
    for (int j = DEFER_W; j < WORD_W; j++) begin
      write_data[j] = j[0] ? pattern_odd : pattern_even;
    end
  end

  // banks
  logic [1:0][WORD_W-1:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic            bank_write;
    logic            bank_read;
    logic [6:0]      bank_address;

    assign bank_write   = write_now & (tail_now[0] == 1'(b));
    assign bank_read    = read_now & (head[0] == 1'(b));
    assign bank_address = bank_write ? tail_now[7:1] : head[7:1];

    for (genvar m = 0; m < 3; m++) begin : g_stack
      biq_sram_slice u_ram (
        .clk   (clk),
        .bist  (bist),
        .ce    (bank_write | bank_read),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (write_data[64*m +: 64]),
        .rdata (read_data[b][64*m +: 64]),
        .fail  (bank_fail[3*b + m])
      );
    end
  end

  // slot into the re-insertion queue, marked if cleared on the way
  logic               land_ckpt;
  logic [WORD_W-1:0]  landed;

  assign landed       = read_data[inflight2_bank];
  assign land_word    = landed[DEFER_W-1:0];
  assign land_ckpt    = landed[FW_CKPT];
  assign land_valid   = inflight2_valid;
  assign land_cleared = inflight2_cleared[land_ckpt] | restore_apply[land_ckpt];
  assign land_covered = inflight2_covered;

  // Live slots of each checkpoint, in the banks or read and in flight, and
  // those of them that the drain covers. A slot is counted from its write to
  // the cycle after its landing in the re-insertion queue, and a restore
  // zeroes both counts of its checkpoint, so cleared slots never hold the
  // drain open. The covered count takes all live slots whenever the drain's
  // end moves to the tail, which an owed write can do only while every slot
  // before it is covered.
  logic [CHECKPOINTS-1:0][SLOT_W:0] live_slots;
  logic [CHECKPOINTS-1:0][SLOT_W:0] live_covered;
  logic [CHECKPOINTS-1:0][SLOT_W:0] live_slots_next;
  logic [CHECKPOINTS-1:0]           landed_live;
  logic                             cover_to_tail;

  assign cover_to_tail = cover_apply | |owed_written;

  // The landing is registered first to keep the counts off the macro read
  // path. The entry is in the queue by then, so the one-cycle overlap leaves
  // the drain bit as it is. A cover in the landing cycle marks it covered.
  logic landed_valid;
  logic landed_ckpt;
  logic landed_covered;

  always_ff @(posedge clk) begin
    if (reset) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= land_valid & ~land_cleared;
    end
  end

  always_ff @(posedge clk) begin
    landed_ckpt    <= land_ckpt;
    landed_covered <= land_covered | cover_apply;
  end

  always_comb begin
    for (int c = 0; c < CHECKPOINTS; c++) begin
      landed_live[c]     = landed_valid & (landed_ckpt == 1'(c)) & ~restore_apply[c];
      live_slots_next[c] = restore_apply[c] ? (SLOT_W + 1)'(written[c])
                         : live_slots[c] + (SLOT_W + 1)'(written[c]) - (SLOT_W + 1)'(landed_live[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_slots   <= '0;
      live_covered <= '0;
    end else begin
      live_slots <= live_slots_next;
      for (int c = 0; c < CHECKPOINTS; c++) begin
        if (cover_to_tail) begin
          live_covered[c] <= live_slots_next[c];
        end else if (restore_apply[c]) begin
          live_covered[c] <= '0;
        end else begin
          live_covered[c] <= live_covered[c] - (SLOT_W + 1)'(landed_live[c] & landed_covered);
        end
      end
    end
  end

  // state for the register file
  // A rotation holds drain_active in the cycle after its select, before its
  // cover is seen, so the bit does not drop between the two.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      defer_event  <= 1'b0;
    end else begin
      drain_active <= (owed[0] != '0) | (owed[1] != '0) | covering | rotated
                    | (live_covered[0] != '0) | (live_covered[1] != '0) | queue_covered_any;
      defer_event  <= write_now;
    end
  end

  // An op selected poisoned is in the grant register before its reservation
  // is counted, so the grant register keeps the pair from reading empty.
  assign pair_empty = (head == tail) & (reserved[0] == '0) & (reserved[1] == '0)
                    & ~(grant_valid & grant_poison)
                    & ~inflight1_valid & ~inflight2_valid & ~queue_occupied;

  // the reservations keep the FIFO from overflowing
  a_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(defer_valid && full));
  a_reserved: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(write_now && reserved[write_ckpt] == '0));

  // a live slot lands only while it is counted
  a_live_count: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(landed_valid && !restore_apply[landed_ckpt] && live_slots[landed_ckpt] == '0));
  a_covered_count: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(landed_valid && !restore_apply[landed_ckpt] && landed_covered && !cover_to_tail && live_covered[landed_ckpt] == '0));

endmodule
