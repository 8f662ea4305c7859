// Bank pair of one port: the deferral FIFO over two banks of three macros.
// A deferral is written at the tail, even slots in bank 0 and odd slots in
// bank 1, and the head streams slots into the re-insertion queue in the
// background, one read a cycle, giving way to a write on the same bank.
// A restore does not visit the slots. It moves a per-checkpoint mark to the
// tail, so every slot of that checkpoint before the mark reads as cleared,
// and pulls the tail back to the last live slot of the other checkpoint.
// A flop per slot holds its checkpoint, so that while no live op is held
// ahead of the head, the head goes straight to the first live slot and reads
// it in the same cycle. Cleared slots behind a held op are read like any
// other and leave the re-insertion queue once no live entry is ahead.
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
  input  logic                   miss_apply,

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
  input  logic                   queue_live,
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
  localparam int PTR_W = SLOT_W + 2;                // two lap bits
  localparam int GROUPS = 16;
  localparam int GROUP_W = SLOTS / GROUPS;

  // Pointers carry two lap bits, so a mark that the head has passed reads
  // as behind it rather than far ahead. A mark at or behind the head stands
  // for the head, and the next cycle brings it up to the head.
  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] end_mark;
  logic [CHECKPOINTS-1:0][PTR_W-1:0] clear_mark;
  logic [CHECKPOINTS-1:0][PTR_W-1:0] last_slot;
  logic [CHECKPOINTS-1:0] has_last;
  logic [CHECKPOINTS-1:0][SLOT_W:0] reserved;
  logic [CHECKPOINTS-1:0][SLOT_W:0] owed;
  logic covering;

  // distance from the head, for pointers that never pass the tail
  function automatic logic [PTR_W-1:0] ahead(input logic [PTR_W-1:0] pointer, input logic [PTR_W-1:0] base);
    return pointer - base;
  endfunction

  function automatic logic behind(input logic [PTR_W-1:0] pointer, input logic [PTR_W-1:0] base);
    logic [PTR_W-1:0] distance;
    distance = pointer - base;
    return distance[PTR_W-1];
  endfunction

  // tail after a restore: just past the last live slot of the other checkpoint
  logic             restore_any;
  logic             keep_ckpt;
  logic [PTR_W-1:0] tail_now;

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

  assign full       = ahead(tail_now, head) == PTR_W'(SLOTS);
  assign write_now  = defer_valid & ~reset & ~full;
  assign write_ckpt = defer_word[FW_CKPT];
  assign defer_drop = defer_valid & ~reset & full;

  // Checkpoint of every slot, plain flops outside the scan chains. The tail
  // slot takes the checkpoint pin in every cycle in which the pair is not
  // full, written or not, which keeps the deferral valid off these enables.
  // A slot outside the window may hold anything, so no reader looks at it.
  logic [SLOTS-1:0] slot_checkpoint;
  logic [SLOTS-1:0] tail_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tail_slot[s] = tail_now[SLOT_W-1:0] == SLOT_W'(s);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (tail_slot[s] && !full) begin
        slot_checkpoint[s] <= write_ckpt;
      end
    end
  end

  // Thermometers of a slot number, from a group decode and an index decode
  function automatic logic [SLOTS-1:0] below(input logic [SLOT_W-1:0] slot);
    logic [GROUPS-1:0]  group_below;
    logic [GROUPS-1:0]  group_at;
    logic [GROUP_W-1:0] index_below;
    logic [SLOTS-1:0]   result;
    for (int g = 0; g < GROUPS; g++) begin
      group_below[g] = 4'(g) < slot[SLOT_W-1:4];
      group_at[g]    = 4'(g) == slot[SLOT_W-1:4];
    end
    for (int i = 0; i < GROUP_W; i++) begin
      index_below[i] = 4'(i) < slot[3:0];
    end
    for (int s = 0; s < SLOTS; s++) begin
      result[s] = group_below[s / GROUP_W] | (group_at[s / GROUP_W] & index_below[s % GROUP_W]);
    end
    return result;
  endfunction

  // A restore of the mark's checkpoint leaves no slot at or above the mark.
  function automatic logic [SLOTS-1:0] at_or_above(input logic [SLOT_W-1:0] slot, input logic none);
    logic [GROUPS-1:0]  group_above;
    logic [GROUPS-1:0]  group_at;
    logic [GROUP_W-1:0] index_above;
    logic [SLOTS-1:0]   result;
    for (int g = 0; g < GROUPS; g++) begin
      group_above[g] = ~none & (4'(g) > slot[SLOT_W-1:4]);
      group_at[g]    = ~none & (4'(g) == slot[SLOT_W-1:4]);
    end
    for (int i = 0; i < GROUP_W; i++) begin
      index_above[i] = 4'(i) >= slot[3:0];
    end
    for (int s = 0; s < SLOTS; s++) begin
      result[s] = group_above[s / GROUP_W] | (group_at[s / GROUP_W] & index_above[s % GROUP_W]);
    end
    return result;
  endfunction

  // Live slots. The window runs from the head to the tail, and a slot of
  // checkpoint c is live from the clear mark of c to the tail. A mark up to
  // 256 slots behind the head lies two laps or more behind the tail, which
  // makes every slot of c live, and the window then cuts them back.
  logic [SLOTS-1:0]                  head_above;
  logic [SLOTS-1:0]                  tail_below;
  logic [CHECKPOINTS-1:0][SLOTS-1:0] mark_above;
  logic                              window_wraps;
  logic [CHECKPOINTS-1:0][1:0]       mark_laps;
  logic [SLOTS-1:0]                  window;
  logic [CHECKPOINTS-1:0][SLOTS-1:0] live_if;
  logic [SLOTS-1:0]                  live;
  logic [SLOTS-1:0]                  upper;

  assign head_above   = at_or_above(head[SLOT_W-1:0], 1'b0);
  assign tail_below   = below(tail[SLOT_W-1:0]);
  assign window_wraps = tail[SLOT_W] ^ head[SLOT_W];

  always_comb begin
    for (int c = 0; c < CHECKPOINTS; c++) begin
      mark_above[c] = at_or_above(clear_mark[c][SLOT_W-1:0], restore_apply[c]);
      mark_laps[c]  = restore_apply[c] ? 2'd0 : tail[PTR_W-1:SLOT_W] - clear_mark[c][PTR_W-1:SLOT_W];
    end
    for (int s = 0; s < SLOTS; s++) begin
      window[s] = window_wraps ? (head_above[s] | tail_below[s]) : (head_above[s] & tail_below[s]);
      for (int c = 0; c < CHECKPOINTS; c++) begin
        live_if[c][s] = (mark_laps[c] == 2'd0) ? (mark_above[c][s] & tail_below[s])
                      : (mark_laps[c] == 2'd1) ? (mark_above[c][s] | tail_below[s])
                      : 1'b1;
      end
    end
  end

  assign live  = window & ((slot_checkpoint & live_if[1]) | (~slot_checkpoint & live_if[0]));
  assign upper = live & head_above;

  // Find-first from the head in two levels. The group level looks at the
  // groups from the head up and then, wrapped, at every group. The slot
  // level finds the lowest live slot in each group, and in the head's own
  // group also the lowest one at or above the head.
  function automatic logic [2*GROUPS-1:0] lowest(input logic [2*GROUPS-1:0] bits);
    logic [2*GROUPS-1:0] seen;
    seen = bits;
    for (int step = 1; step < 2 * GROUPS; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [3:0] encode(input logic [GROUPS-1:0] onehot);
    logic [3:0] result;
    for (int b = 0; b < 4; b++) begin
      result[b] = 1'b0;
      for (int i = 0; i < GROUPS; i++) begin
        result[b] = result[b] | (onehot[i] & i[b]);
      end
    end
    return result;
  endfunction

  logic [GROUPS-1:0]               group_upper;
  logic [GROUPS-1:0]               group_live;
  logic [2*GROUPS-1:0]             group_first;
  logic [GROUPS-1:0]               group_onehot;
  logic [GROUPS-1:0]               group_pick;
  logic                            head_pick;
  logic [GROUPS-1:0]               head_group;
  logic [GROUP_W-1:0]              head_group_upper;
  logic [GROUPS-1:0][GROUP_W-1:0]  slot_first;
  logic [GROUPS-1:0][3:0]          slot_index;
  logic [GROUP_W-1:0]              head_first;
  logic [GROUP_W-1:0]              index_onehot;
  logic [3:0]                      first_index;
  logic [GROUP_W-1:0]              group_checkpoint;
  logic                            found;
  logic                            wrapped;
  logic                            head_live;
  logic                            first_ckpt;
  logic [PTR_W-1:0]                first_live;
  logic [PTR_W-1:0]                after_first;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_upper[g] = |upper[g*GROUP_W +: GROUP_W];
      group_live[g]  = |live[g*GROUP_W +: GROUP_W];
      head_group[g]  = head[SLOT_W-1:4] == 4'(g);
      slot_first[g]  = GROUP_W'(lowest((2*GROUPS)'(live[g*GROUP_W +: GROUP_W])));
      slot_index[g]  = encode(slot_first[g]);
    end
  end

  assign group_first  = lowest({group_live, group_upper});
  assign found        = |{group_live, group_upper};
  assign wrapped      = |group_first[2*GROUPS-1:GROUPS];
  assign group_onehot = group_first[GROUPS-1:0] | group_first[2*GROUPS-1:GROUPS];
  assign group_pick   = group_first[2*GROUPS-1:GROUPS] | (group_first[GROUPS-1:0] & ~head_group);
  assign head_pick    = |(group_first[GROUPS-1:0] & head_group);

  always_comb begin
    head_group_upper = '0;
    group_checkpoint = '0;
    for (int g = 0; g < GROUPS; g++) begin
      head_group_upper = head_group_upper | ({GROUP_W{head_group[g]}} & upper[g*GROUP_W +: GROUP_W]);
      group_checkpoint = group_checkpoint | ({GROUP_W{group_onehot[g]}} & slot_checkpoint[g*GROUP_W +: GROUP_W]);
    end
  end

  assign head_first = GROUP_W'(lowest((2*GROUPS)'(head_group_upper)));
  assign head_live  = head_group_upper[head[3:0]];

  // The slot number is selected already encoded, which keeps the encoder
  // off the read address path.
  always_comb begin
    index_onehot = head_pick ? head_first : '0;
    first_index  = head_pick ? encode(head_first) : '0;
    for (int g = 0; g < GROUPS; g++) begin
      index_onehot = index_onehot | ({GROUP_W{group_pick[g]}} & slot_first[g]);
      first_index  = first_index | ({4{group_pick[g]}} & slot_index[g]);
    end
  end

  assign first_ckpt = |(index_onehot & group_checkpoint);

  // the first live slot and the slot after it, without an adder on the slot
  logic [1:0] head_lap;
  logic       carry;
  logic       lap_carry;

  assign head_lap  = head[PTR_W-1:SLOT_W];

  assign carry     = index_onehot[GROUP_W-1];
  assign lap_carry = carry & group_onehot[GROUPS-1];

  assign first_live  = {head_lap + 2'(wrapped), encode(group_onehot), first_index};
  assign after_first = {head_lap + 2'(wrapped) + 2'(lap_carry),
                        carry ? encode({group_onehot[GROUPS-2:0], group_onehot[GROUPS-1]}) : encode(group_onehot),
                        encode({index_onehot[GROUP_W-2:0], index_onehot[GROUP_W-1]})};

  // Reads in flight count against the queue places, and a select that is sure
  // to pop an entry in this cycle, or a cleared entry that leaves, gives its
  // place back at once.
  logic                   inflight1_valid;
  logic                   inflight1_bank;
  logic                   inflight1_live;
  logic                   inflight1_ckpt;
  logic                   inflight1_covered;
  logic                   inflight2_valid;
  logic                   inflight2_bank;
  logic                   inflight2_live;
  logic                   inflight2_ckpt;
  logic                   inflight2_covered;
  logic                   inflight1_live_now;
  logic                   inflight2_live_now;
  logic [3:0]             places_used;
  logic                   room;

  assign places_used = 4'(queue_count) + 4'(inflight1_valid) + 4'(inflight2_valid);
  assign room        = places_used < 4'(QUEUE_PLACES) + 4'(queue_pop_count);

  assign inflight1_live_now = inflight1_valid & inflight1_live & ~restore_apply[inflight1_ckpt];
  assign inflight2_live_now = inflight2_valid & inflight2_live & ~restore_apply[inflight2_ckpt];

  // The head passes every cleared slot at once while no live op is held
  // ahead of it: none in the re-insertion queue, in flight or on its way to
  // the issue register. The cleared slots between held ops count in the
  // span, so they are read one a cycle.
  logic             pass_cleared;
  logic [PTR_W-1:0] read_slot;
  logic             can_read;
  logic             not_empty;
  logic             bank_taken;
  logic             read_now;

  assign pass_cleared = ~queue_live & ~inflight1_live_now & ~inflight2_live_now & (reinsert_pending == 2'd0);
  assign not_empty    = head != tail_now;
  assign read_slot    = pass_cleared ? first_live : head;
  assign can_read     = pass_cleared ? found : not_empty;
  assign bank_taken   = write_now & (tail_now[0] == read_slot[0]);
  assign read_now     = can_read & room & ~bank_taken & ~reset;

  // pointers
  logic [PTR_W-1:0] tail_next;
  logic [PTR_W-1:0] head_next;

  assign tail_next = tail_now + PTR_W'(write_now);

  always_comb begin
    if (read_now) begin
      head_next = pass_cleared ? after_first : head + 1'b1;
    end else if (pass_cleared) begin
      head_next = found ? first_live : tail_now;
    end else begin
      head_next = head;
    end
  end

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

  // A mark the head has passed comes up to the head, and a mark past a
  // pulled-back tail comes back to it. Neither looks at this cycle's move of
  // the head, which keeps the marks off the deferral and read paths.
  function automatic logic [PTR_W-1:0] keep_in_range(input logic [PTR_W-1:0] mark);
    if (behind(mark, head)) begin
      return head;
    end
    if (ahead(mark, head) > ahead(tail_now, head)) begin
      return tail_now;
    end
    return mark;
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

      // The last slot of a checkpoint is always live, so the head passes it
      // only by reading it.
      for (int c = 0; c < CHECKPOINTS; c++) begin
        if (restore_apply[c]) begin
          clear_mark[c] <= tail_now;
        end else begin
          clear_mark[c] <= keep_in_range(clear_mark[c]);
        end

        if (written[c]) begin
          has_last[c]  <= 1'b1;
          last_slot[c] <= tail_now;
        end else if (restore_apply[c] || (read_now && read_slot == last_slot[c])) begin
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

  // A read of the head's own slot is live when that slot is. A slot read is
  // covered when the drain's end is not behind the head in the next cycle,
  // which holds for a slot read after the head passed cleared slots too.
  logic inflight1_covered_now;

  assign inflight1_covered_now = inflight1_covered | ~behind(end_mark, head);

  always_ff @(posedge clk) begin
    inflight1_bank    <= read_slot[0];
    inflight1_live    <= pass_cleared | head_live;
    inflight1_ckpt    <= first_ckpt;
    inflight1_covered <= cover_apply;
    inflight2_bank    <= inflight1_bank;
    inflight2_live    <= inflight1_live_now;
    inflight2_ckpt    <= inflight1_ckpt;
    inflight2_covered <= inflight1_covered_now | cover_apply;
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
    // A write on the read's bank takes the enable and the address anyway,
    // so the enable does not wait for the conflict test.
    assign bank_read    = can_read & room & ~reset & (read_slot[0] == 1'(b));
    assign bank_address = bank_write ? tail_now[SLOT_W-1:1] : read_slot[SLOT_W-1:1];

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
  assign land_word    = read_data[inflight2_bank][DEFER_W-1:0];
  assign land_valid   = inflight2_valid;
  assign land_cleared = ~inflight2_live_now;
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
    landed_ckpt    <= inflight2_ckpt;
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
  // cover is seen, so the bit does not drop between the two. A rotation that
  // a restore cancels in that cycle holds nothing: its cover still applies,
  // but only the live counts can keep the bit up after it.
  logic grant_cancelled;
  logic rotation_live;
  logic cover_held;

  assign grant_cancelled = grant_valid & restore_apply[grant_ckpt];
  assign rotation_live   = rotated & ~grant_cancelled;

  always_ff @(posedge clk) begin
    if (reset) begin
      cover_held   <= 1'b0;
      drain_active <= 1'b0;
      defer_event  <= 1'b0;
    end else begin
      cover_held   <= miss_apply | rotation_live;
      drain_active <= (owed[0] != '0) | (owed[1] != '0) | cover_held | rotation_live
                    | (live_covered[0] != '0) | (live_covered[1] != '0) | queue_covered_any;
      defer_event  <= write_now;
    end
  end

  // An op selected poisoned is in the grant register before its reservation
  // is counted, so the grant register keeps the pair from reading empty,
  // unless a restore cancels the op in that cycle.
  assign pair_empty = (head == tail) & (reserved[0] == '0) & (reserved[1] == '0)
                    & ~(grant_valid & grant_poison & ~grant_cancelled)
                    & ~inflight1_valid & ~inflight2_valid & ~queue_occupied;

  // the reservations keep the FIFO from overflowing
  a_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(defer_valid && full));
  a_reserved: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(write_now && reserved[write_ckpt] == '0));

  // the head passes a checkpoint's last slot only by reading it
  for (genvar c = 0; c < CHECKPOINTS; c++) begin : g_last_live
    a_last_live: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(has_last[c] && !restore_apply[c] && !live[last_slot[c][SLOT_W-1:0]]));
  end

  // a live slot lands only while it is counted
  a_live_count: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(landed_valid && !restore_apply[landed_ckpt] && live_slots[landed_ckpt] == '0));
  a_covered_count: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(landed_valid && !restore_apply[landed_ckpt] && landed_covered && !cover_to_tail && live_covered[landed_ckpt] == '0));

endmodule
