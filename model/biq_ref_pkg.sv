// Reference model of bellatrix_iq, as seen at its ports
package biq_ref_pkg;
  import biq_pkg::*;

  // Cycle offsets at the pins. Cycle 0 is the cycle a request is at the pins,
  // and an output "in cycle n" is the value after the clock edge that starts n.
  localparam int ENTRIES            = QUEUE_ENTRIES;
  localparam int DISPATCH_TO_SELECT = 2;   // first select of a dispatched op
  localparam int SELECT_TO_ISSUE    = 3;   // select to issue_valid
  localparam int REMOTE_WAKE        = 1;   // grant bus copy to the other sub-queues
  localparam int LOAD_WAKE          = 2;   // load lane at the pins to the first select it wakes
  localparam int MISS_UPDATE        = 2;   // ret_miss at the pins to the update at the end of that cycle
  localparam int REINSERT_SELECT    = 2;   // ret_miss at the pins to the first re-insertion select
  localparam int CREDIT_LAG         = -1;  // credit of an entry freed by select, against its issue_valid
  localparam int DROP_CREDIT        = 2;   // dropped credited lane at the pins to its credit
  localparam int RESTORE_CREDIT     = 3;   // ret_restore at the pins to the credits of cleared entries
  localparam int RESTORE_LANE_LAST  = 1;   // last dispatch cycle that a restore cancels
  localparam int RESTORE_ISSUE_LAST = 2;   // last issue cycle of a cancelled op
  localparam int RESET_TO_FIRST     = 2;   // core_rst_n rising at the pins to cycle R
  localparam int RESET_TO_CLEAR     = 3;   // core_rst_n falling at the pins to the cycle that A3 starts
  localparam int TEST_MODE_CLEAR    = 1;   // the same with test_mode at 1, where the pin asserts at once
  localparam int HOLD_LAG           = 1;   // MBIST start noted to quiet outputs
  localparam int CREDIT_CHECK_LAG   = 4;   // credits are judged this many cycles late
  localparam int STALL_LIMIT        = 1500;
  localparam int ROTATE_WAIT        = 4;   // cycles an oldest re-insertion entry waits before it is rotated
  localparam int OPTIONAL_EVENT     = 1 << 30;

  // register map, from the generated package that the test software's header shares
  localparam logic [11:0] REG_ID         = biq_reg_map_pkg::ID_ADDRESS;
  localparam logic [11:0] REG_CONTROL    = biq_reg_map_pkg::CONTROL_ADDRESS;
  localparam logic [11:0] REG_STATUS     = biq_reg_map_pkg::STATUS_ADDRESS;
  localparam logic [11:0] REG_ISSUES     = biq_reg_map_pkg::ISSUE_COUNT_ADDRESS;
  localparam logic [11:0] REG_DEFERRALS  = biq_reg_map_pkg::DEFER_COUNT_ADDRESS;
  localparam logic [11:0] REG_VIOLATIONS = biq_reg_map_pkg::VIOLATION_COUNT_ADDRESS;
  localparam logic [11:0] REG_RESTORES   = biq_reg_map_pkg::RESTORE_COUNT_ADDRESS;
  localparam logic [11:0] REG_CLEAR      = biq_reg_map_pkg::COUNTER_CLEAR_ADDRESS;
  localparam logic [11:0] REG_BIST_CTRL  = biq_reg_map_pkg::MBIST_CONTROL_ADDRESS;
  localparam logic [11:0] REG_BIST_MAP   = biq_reg_map_pkg::MBIST_FAIL_MAP_ADDRESS;
  localparam logic [11:0] REG_BIST_CYC   = biq_reg_map_pkg::MBIST_CYCLES_ADDRESS;
  localparam int          STATUS_DEFER_DROP = biq_reg_map_pkg::STATUS_DEFER_DROP_LSB;
  localparam logic [31:0] ID_VALUE       = {24'h424951, 8'(ENTRIES)};
  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;
  localparam logic [1:0]  RESP_DECERR    = 2'b11;

  // op life
  typedef enum int {
    OP_LANE,          // accepted lane, not yet issued
    OP_DROPPED,       // dropped as a violation
    OP_DONE,          // issued clean
    OP_POISONED,      // issued poisoned, deferral not yet returned
    OP_DEFERRED,      // in the slice buffer
    OP_CANCELLED      // cleared by a restore or a reset
  } op_state_e;

  // tag state events
  localparam int EV_MISS_CLEAR = 4;

  typedef struct {
    longint vis;      // first select that sees it in its own port
    int     port;     // own port, or -1 when every port sees it at vis
    int     slack;    // 1: may be seen one cycle late
    int     kind;     // SB_* state, or EV_MISS_CLEAR
    longint origin;   // select cycle of a grant broadcast, else -1
  } tag_event_t;

  typedef struct {
    longint lo;
    longint hi;
  } window_t;

  // one slot write of a bank pair, with the cycles in which it counts in span
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef struct {
    int     id;
    bit     ckpt;
    longint from;       // first cycle in span
    longint last;       // last cycle in span, unless cleared first
    longint cleared;    // first cycle after a restore cleared it
    bit     dropped;    // the tail moved back over it, so it never counts as a hole
    bit     unread;     // cleared before any drain covered it
  } span_entry_t;

  typedef struct {
    int     id;
    bit     ckpt;
    longint from;
    longint last;
  } reserve_entry_t;

  // xorshift generator, the same in every simulator
  class biq_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % longint'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction
  endclass

  class biq_op;
    int        id;
    int        port;
    int        lane;
    bit        ckpt;
    bit [1:0]  lat;
    bit        src_valid [2];
    bit [7:0]  src [2];
    bit        dest_valid;
    bit [7:0]  dest;
    bit [PAYLOAD_W-1:0] payload;
    longint    dispatched;
    longint    restored_at;      // ret_restore at the pins, -1 if none
    op_state_e state;
    longint    issued;           // first issue
    longint    selected;         // select of the first issue
    bit        poison;
    bit        source_poisoned [2];
    bit [DEFER_W-1:0] defer_word;
    longint    deferred_at;
    longint    reissued;
    int        issue_count;
    int        redeferrals;
    bit        credit_open;      // its entry still holds a credit

    function new(int id);
      this.id = id;
      restored_at = -1;
      issued = -1;
      selected = -1;
      deferred_at = -1;
      reissued = -1;
      issue_count = 0;
      redeferrals = 0;
      credit_open = 0;
      state = OP_LANE;
    endfunction

    function bit [DISP_W-1:0] dispatch_word();
      bit [DISP_W-1:0] word;
      word = '0;
      word[PAYLOAD_W-1:0] = payload;
      word[DW_SRC1_LSB +: TAG_W] = src[0];
      word[DW_SRC1_VALID] = src_valid[0];
      word[DW_SRC2_LSB +: TAG_W] = src[1];
      word[DW_SRC2_VALID] = src_valid[1];
      word[DW_QUEUE_LSB +: 2] = 2'(port);
      word[DW_CKPT] = ckpt;
      word[DW_LAT_LSB +: 2] = lat;
      return word;
    endfunction
  endclass

  // A record for the neighbours' models: what issued in a cycle
  typedef struct {
    int     id;
    int     port;
    bit     reinserted;
    bit     poison;
    longint cycle;
  } issue_note_t;

  class biq_model;
    longint  cycle;
    int      errors;
    int      error_limit;
    biq_op   ops [int];
    int      next_id;

    // pending first issues in age order, per sub-queue
    int      queue_ops [PORTS][$];
    // poisoned issues awaiting their deferral, per port in issue order
    int      poisoned_ops [PORTS][$];
    // deferred ops in write order, per bank pair
    int      buffer_ops [PORTS][$];
    // broadcast bookings per grant bus: bus cycle -> select cycle, and its poison
    longint  booked [PORTS][longint];
    bit      booked_poison [PORTS][longint];
    // bus cycles that a re-inserted op may have booked, when the model cannot tell
    longint  booked_unsure [PORTS][longint];
    // rotations by select cycle, each covering its pair again one cycle later
    longint  rotations [PORTS][$];
    longint  redeferrals_total;
    longint  rotations_total;
    // buffer slots from the head to the tail: op id, -1 cleared, -2 re-inserted
    int      slots [PORTS][$];
    // span and reserved of each bank pair: slot writes in write order and
    // reservations, with the cycles of the interface's table
    span_entry_t    span_entries [PORTS][$];
    reserve_entry_t reserve_entries [PORTS][$];
    longint         space_restores [$];
    longint         space_cycle [PORTS];
    int             space_low [PORTS];
    int             space_high [PORTS];

    // tag state
    bit [1:0]   tag_base [REGS];
    tag_event_t tag_events [REGS][$];

    // misses and restores at the pins
    longint  miss_cycles [$];
    longint  miss_updates [$];
    longint  miss_pending [$];
    longint  restore_cycles [CHECKPOINTS][$];

    // credits
    int      block_credits [PORTS];   // the block's count of the credits rename holds
    int      block_arriving [PORTS];  // credits at the pins this cycle, usable from the next
    longint  credit_settled [PORTS];
    window_t credit_windows [PORTS][$];
    longint  credit_seen [PORTS];
    bit [PORTS*CREDIT_W-1:0] credit_history [$];

    // core hold (reset or MBIST)
    bit      core_held;
    bit      mbist_hold;
    longint  quiet_from;
    longint  reset_due;
    longint  hold_ended;
    longint  accept_from;
    bit      expect_initial;
    longint  initial_lo;
    longint  initial_hi;
    bit      initial_seen;

    // mode register as the model knows it
    bit      count_enable;
    bit      defer_disable;
    longint  mode_changed;
    bit      mode_unsure;     // a CONTROL write is on its way

    // event counts since the last clear
    longint unsigned issue_events;
    longint unsigned defer_events;
    longint unsigned violation_events;
    longint unsigned restore_events;

    // STATUS.defer_drop: the cycles of dropped deferrals at the pins, and the
    // cycles whose starting edge served a COUNTER_CLEAR or took a core reset
    longint  drop_cycles [$];
    longint  drop_clears [$];

    // figures and statistics
    longint  issues_total;
    longint  reissues_total;
    longint  poisoned_total;
    longint  first_reissue;
    longint  last_reissue;
    int      issues_per_cycle;
    issue_note_t notes [$];
    bit      check_select;

    function new();
      error_limit = 20;
      check_select = 1;
      reset_due = -1;
      reset_all(0);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // core reset or the end of an MBIST session clears everything but the counts
    function void reset_all(longint now);
      foreach (ops[id]) begin
        if (ops[id].state inside {OP_LANE, OP_POISONED, OP_DEFERRED}) ops[id].state = OP_CANCELLED;
      end
      ops.delete();
      for (int p = 0; p < PORTS; p++) begin
        queue_ops[p].delete();
        poisoned_ops[p].delete();
        buffer_ops[p].delete();
        slots[p].delete();
        span_entries[p].delete();
        reserve_entries[p].delete();
        space_cycle[p] = -1;
        booked[p].delete();
        booked_poison[p].delete();
        booked_unsure[p].delete();
        rotations[p].delete();
        block_credits[p] = 0;
        block_arriving[p] = 0;
        credit_settled[p] = 0;
        credit_windows[p].delete();
        credit_seen[p] = 0;
      end
      for (int t = 0; t < REGS; t++) begin
        tag_base[t] = SB_READY;
        tag_events[t].delete();
      end
      miss_cycles.delete();
      miss_updates.delete();
      miss_pending.delete();
      space_restores.delete();
      credit_history.delete();
      for (int c = 0; c < CHECKPOINTS; c++) restore_cycles[c].delete();
      first_reissue = -1;
      last_reissue = -1;
    endfunction

    function void clear_counts();
      issue_events = 0;
      defer_events = 0;
      violation_events = 0;
      restore_events = 0;
    endfunction

    // The pin falls in cycle now. The block works on through A2, so the model
    // steps normally until the cycle that A3 starts and resets there. With
    // test_mode at 1 the block clears at A1 instead.
    function void core_pin_fell(longint now, bit test_mode);
      reset_due = now + (test_mode ? TEST_MODE_CLEAR : RESET_TO_CLEAR);
    endfunction

    function void core_reset(longint now);
      judge_credits_left();
      reset_all(now);
      core_held = 1;
      mbist_hold = 0;
      quiet_from = now;
      expect_initial = 0;
      count_enable = 1;
      defer_disable = 0;
      mode_changed = now;
      mode_unsure = 0;
      clear_counts();
      drop_flag_clear(now);
    endfunction

    // a hold ends when core reset is released at the pins, or MBIST finishes
    function void hold_release(longint now, longint first, longint lo, longint hi);
      core_held = 0;
      mbist_hold = 0;
      hold_ended = now;
      accept_from = first;
      expect_initial = 1;
      initial_seen = 0;
      initial_lo = lo;
      initial_hi = hi;
      for (int p = 0; p < PORTS; p++) begin
        window_t w;
        w.lo = initial_lo;
        w.hi = initial_hi;
        repeat (ENTRIES) credit_windows[p].push_back(w);
      end
    endfunction

    function void mbist_start(longint now);
      reset_all(now);
      core_held = 1;
      mbist_hold = 1;
      quiet_from = now + HOLD_LAG;
      expect_initial = 0;
    endfunction

    // tag state

    function longint seen_at(tag_event_t e, int port);
      if (e.port < 0 || e.port == port) return e.vis;
      return e.vis + REMOTE_WAKE;
    endfunction

    function void add_event(int tag, longint vis, int port, int slack, int kind, longint origin = -1);
      tag_event_t e;
      int at;
      e.vis = vis;
      e.port = port;
      e.slack = slack;
      e.kind = kind;
      e.origin = origin;
      at = tag_events[tag].size();
      while (at > 0 && tag_events[tag][at-1].vis > vis) at--;
      tag_events[tag].insert(at, e);
    endfunction

    function bit [3:0] apply_event(bit [3:0] states, int kind);
      if (kind == EV_MISS_CLEAR) begin
        if (states[SB_GRANT_POISON]) begin
          states[SB_GRANT_POISON] = 0;
          states[SB_NOT_READY] = 1;
        end
        return states;
      end
      return 4'b0001 << kind;
    endfunction

    // every state the sub-queue of a port may see for a tag in a select cycle
    function bit [3:0] tag_states(int tag, int port, longint select);
      bit [3:0] states;
      longint last_vis;
      int last_kind;
      states = 4'b0001 << tag_base[tag];
      last_vis = -1;
      last_kind = -1;
      foreach (tag_events[tag][i]) begin
        tag_event_t e;
        longint vis;
        bit [3:0] next;
        e = tag_events[tag][i];
        vis = seen_at(e, port);
        if (select < vis) continue;
        if (e.kind == SB_GRANT_POISON && cancelled_by_update(e.origin, vis)) continue;
        next = apply_event(states, e.kind);
        if (e.kind == EV_MISS_CLEAR && last_kind == SB_GRANT_POISON && last_vis == vis) next |= states;
        if (select < vis + e.slack) next |= states;
        states = next;
        last_vis = vis;
        last_kind = e.kind;
      end
      return states;
    endfunction

    // a poisoned broadcast due after a miss-return update from an op selected before it never comes
    function bit cancelled_by_update(longint origin, longint vis);
      foreach (miss_updates[i]) begin
        if (origin <= miss_updates[i] && vis > miss_updates[i]) return 1;
      end
      return 0;
    endfunction

    function void prune_tags();
      for (int t = 0; t < REGS; t++) begin
        while (tag_events[t].size() > 6 && tag_events[t][0].vis + 8 < cycle - 32) begin
          bit [3:0] states;
          states = 4'b0001 << tag_base[t];
          if (!(tag_events[t][0].kind == SB_GRANT_POISON && cancelled_by_update(tag_events[t][0].origin, tag_events[t][0].vis))) states = apply_event(states, tag_events[t][0].kind);
          for (int k = 0; k < 4; k++) if (states[k]) tag_base[t] = 2'(k);
          void'(tag_events[t].pop_front());
        end
      end
    endfunction

    // credits

    function void expect_credit(int port, longint lo, longint hi);
      window_t w;
      w.lo = lo;
      w.hi = hi;
      credit_windows[port].push_back(w);
    endfunction

    // Credits of a cycle are judged a few cycles later, because an entry's credit
    // comes one cycle before its issue shows which entry left.
    function void check_credits(bit [PORTS*CREDIT_W-1:0] credit_count);
      // Rename can spend a credit from the cycle after it is at the pins, so
      // a lane in the cycle of the credit itself had none.
      for (int p = 0; p < PORTS; p++) begin
        block_credits[p] += block_arriving[p];
        block_arriving[p] = credit_count[p*CREDIT_W +: CREDIT_W];
        if (block_credits[p] + block_arriving[p] > ENTRIES) begin
          error($sformatf("port %0d: rename would hold %0d credits", p, block_credits[p] + block_arriving[p]));
          block_credits[p] = (block_arriving[p] > ENTRIES) ? 0 : ENTRIES - block_arriving[p];
        end
      end
      credit_history.push_back(credit_count);
      if (credit_history.size() > CREDIT_CHECK_LAG) judge_credits(credit_history.pop_front(), cycle - CREDIT_CHECK_LAG, 1'b1);

      // initial credits arrive in one cycle on every port
      if (expect_initial && !initial_seen && credit_count != '0) begin
        initial_seen = 1;
        for (int p = 0; p < PORTS; p++) begin
          if (credit_count[p*CREDIT_W +: CREDIT_W] != ENTRIES) error($sformatf("initial credits: port %0d returned %0d, not %0d", p, credit_count[p*CREDIT_W +: CREDIT_W], ENTRIES));
        end
      end
      if (core_held && !mbist_hold && cycle >= quiet_from && credit_count != '0) error($sformatf("credit_count %h in core reset", credit_count));
    endfunction

    // the running total of each port against the credits due and possible by cycle at
    function void judge_credits(bit [PORTS*CREDIT_W-1:0] judged, longint at, bit upper);
      for (int p = 0; p < PORTS; p++) begin
        int count;
        longint must;
        longint may;
        count = judged[p*CREDIT_W +: CREDIT_W];
        credit_seen[p] += count;
        must = credit_settled[p];
        may = credit_settled[p];
        foreach (credit_windows[p][i]) begin
          if (credit_windows[p][i].hi <= at) must++;
          if (credit_windows[p][i].lo <= at) may++;
        end
        if (credit_seen[p] < must) error($sformatf("cycle %0d port %0d: %0d credits returned, %0d were due", at, p, credit_seen[p], must));
        if (upper && credit_seen[p] > may) error($sformatf("cycle %0d port %0d: %0d credits returned, at most %0d possible (credit_count %0d)", at, p, credit_seen[p], may, count));
        if (credit_seen[p] < must || (upper && credit_seen[p] > may)) begin
          credit_seen[p] = (credit_seen[p] < must) ? must : may;
        end
        for (int i = credit_windows[p].size() - 1; i >= 0; i--) begin
          if (credit_windows[p][i].hi <= at) begin
            credit_windows[p].delete(i);
            credit_settled[p]++;
          end
        end
      end
    endfunction

    // When the core reset takes effect, the credits still waiting for judgement
    // are judged at once. The last cycle before it can return the credit of a
    // select whose issue the reset cut off, so that cycle is held only to the
    // credits that were due.
    function void judge_credits_left();
      longint at;
      at = cycle - credit_history.size();
      while (credit_history.size() > 0) begin
        judge_credits(credit_history.pop_front(), at, at < cycle - 1);
        at++;
      end
    endfunction

    // dispatch lanes at the pins, in lane order
    function int dispatch(int lane, bit [DISP_W-1:0] word, bit [PORTS-1:0] used);
      biq_op op;
      int port;
      op = new(next_id++);
      op.lane = lane;
      op.payload = word[PAYLOAD_W-1:0];
      op.src[0] = word[DW_SRC1_LSB +: TAG_W];
      op.src_valid[0] = word[DW_SRC1_VALID];
      op.src[1] = word[DW_SRC2_LSB +: TAG_W];
      op.src_valid[1] = word[DW_SRC2_VALID];
      op.port = word[DW_QUEUE_LSB +: 2];
      op.ckpt = word[DW_CKPT];
      op.lat = word[DW_LAT_LSB +: 2];
      op.dest = word[PL_DEST_LSB +: TAG_W];
      op.dest_valid = word[PL_DEST_VALID];
      op.dispatched = cycle;
      port = op.port;
      ops[op.id] = op;
      if (core_held || cycle < accept_from) begin
        op.state = OP_CANCELLED;
        return op.id;
      end

      // second lane to one sub-queue, or a lane without a credit
      if (used[port] || block_credits[port] == 0) begin
        op.state = OP_DROPPED;
        violation_events += count_enable;
        if (block_credits[port] > 0) begin
          block_credits[port]--;
          expect_credit(port, cycle + DROP_CREDIT, cycle + DROP_CREDIT);
        end
        return op.id;
      end
      block_credits[port]--;
      op.credit_open = 1;
      op.state = OP_LANE;
      foreach (restore_cycles[op.ckpt][i]) begin
        if (cycle >= restore_cycles[op.ckpt][i] && cycle <= restore_cycles[op.ckpt][i] + RESTORE_LANE_LAST) op.restored_at = restore_cycles[op.ckpt][i];
      end
      queue_ops[port].push_back(op.id);
      if (op.dest_valid) add_event(op.dest, cycle + 1, -1, 0, SB_NOT_READY);
      return op.id;
    endfunction

    function bit restore_hits(biq_op op, longint select_cycle);
      return op.restored_at >= 0 && select_cycle + SELECT_TO_ISSUE > op.restored_at + RESTORE_ISSUE_LAST;
    endfunction

    // the issue word expected for an op
    function void check_word(biq_op op, bit [ISSUE_W-1:0] word, bit reinserted, int port);
      string who;
      who = $sformatf("port %0d op %0d%s", port, op.id, reinserted ? " (re-inserted)" : "");
      if (word[PAYLOAD_W-1:0] != op.payload) error($sformatf("%s: payload %h, expected %h", who, word[PAYLOAD_W-1:0], op.payload));
      if (word[IW_LAT_LSB +: 2] != op.lat) error($sformatf("%s: latency class %0d, expected %0d", who, word[IW_LAT_LSB +: 2], op.lat));
      if (word[IW_CKPT] != op.ckpt) error($sformatf("%s: checkpoint %0d, expected %0d", who, word[IW_CKPT], op.ckpt));
      if (!reinserted) begin
        if (word[IW_SRC1_VALID] != op.src_valid[0] || (op.src_valid[0] && word[IW_SRC1_LSB +: TAG_W] != op.src[0]))
          error($sformatf("%s: source 1 %0d/%h, expected %0d/%h", who, word[IW_SRC1_VALID], word[IW_SRC1_LSB +: TAG_W], op.src_valid[0], op.src[0]));
        if (word[IW_SRC2_VALID] != op.src_valid[1] || (op.src_valid[1] && word[IW_SRC2_LSB +: TAG_W] != op.src[1]))
          error($sformatf("%s: source 2 %0d/%h, expected %0d/%h", who, word[IW_SRC2_VALID], word[IW_SRC2_LSB +: TAG_W], op.src_valid[1], op.src[1]));
        if (word[IW_USE_LSB +: 2] != USE_NONE) error($sformatf("%s: operand use %0d on a first issue", who, word[IW_USE_LSB +: 2]));
      end else begin
        bit [1:0] kind;
        bit position;
        bit [7:0] wait_tag;
        bit [OPERAND_W-1:0] operand;
        bit [1:0] use_expected;
        bit valid_expected [2];
        bit [7:0] tag_expected [2];
        kind = op.defer_word[FW_KIND_LSB +: 2];
        position = op.defer_word[FW_WAIT_POS];
        wait_tag = op.defer_word[FW_WAIT_LSB +: TAG_W];
        operand = op.defer_word[FW_OPERAND_LSB +: OPERAND_W];
        valid_expected[position] = 1;
        tag_expected[position] = wait_tag;
        valid_expected[!position] = 0;
        tag_expected[!position] = '0;
        use_expected = USE_NONE;
        if (kind == KIND_VALUE) use_expected = position ? USE_SRC1 : USE_SRC2;
        if (kind == KIND_TAG) begin
          valid_expected[!position] = 1;
          tag_expected[!position] = operand[TAG_W-1:0];
        end
        if (word[IW_SRC1_VALID] != valid_expected[0] || (valid_expected[0] && word[IW_SRC1_LSB +: TAG_W] != tag_expected[0]))
          error($sformatf("%s: source 1 %0d/%h, expected %0d/%h", who, word[IW_SRC1_VALID], word[IW_SRC1_LSB +: TAG_W], valid_expected[0], tag_expected[0]));
        if (word[IW_SRC2_VALID] != valid_expected[1] || (valid_expected[1] && word[IW_SRC2_LSB +: TAG_W] != tag_expected[1]))
          error($sformatf("%s: source 2 %0d/%h, expected %0d/%h", who, word[IW_SRC2_VALID], word[IW_SRC2_LSB +: TAG_W], valid_expected[1], tag_expected[1]));
        if (word[IW_USE_LSB +: 2] != use_expected) error($sformatf("%s: operand use %0d, expected %0d", who, word[IW_USE_LSB +: 2], use_expected));
        if (use_expected != USE_NONE && word[IW_OPERAND_LSB +: OPERAND_W] != operand)
          error($sformatf("%s: operand %h, expected %h", who, word[IW_OPERAND_LSB +: OPERAND_W], operand));
      end
    endfunction

    // a booking that a restored op may still hold for a select in this cycle
    function bit restore_booking(longint select_cycle, longint bus);
      for (int c = 0; c < CHECKPOINTS; c++) begin
        foreach (restore_cycles[c][i]) begin
          longint r;
          r = restore_cycles[c][i];
          if (select_cycle >= r + 1 && select_cycle <= r + RESTORE_ISSUE_LAST && bus >= r + 1 && bus <= select_cycle + 2) return 1;
        end
      end
      return 0;
    endfunction

    // book the grant bus and publish the destination
    function void broadcast(biq_op op, int port, longint select_cycle, bit poison);
      longint bus;
      if (!op.dest_valid) return;
      if (op.lat == LAT_LOAD && !poison) return;
      bus = select_cycle + 1 + ((op.lat == LAT_LOAD) ? 0 : op.lat);
      if (booked[port].exists(bus) && !(booked_poison[port][bus] && cancelled_by_update(booked[port][bus], bus)))
        error($sformatf("port %0d: two broadcasts on the grant bus in cycle %0d (ops selected in %0d and %0d)", port, bus, booked[port][bus], select_cycle));
      booked[port][bus] = select_cycle;
      booked_poison[port][bus] = poison;
      add_event(op.dest, bus, port, 0, poison ? SB_GRANT_POISON : SB_READY, select_cycle);
    endfunction

    // A re-inserted op takes the first free bus cycle from the one its class
    // needs up to s + 3. A booking the model cannot see (a restored op's, or a
    // re-inserted op's that was itself unsure) widens the choice, and so does a
    // rotation that the model cannot tell from a re-deferral (may_skip).
    function void reinsert_broadcast(biq_op op, int port, longint select_cycle, bit poison, bit may_skip);
      longint need;
      longint first;
      longint last;
      bit sure;
      if (!op.dest_valid) return;
      if (op.lat == LAT_LOAD && !poison) return;
      need = select_cycle + 1 + ((op.lat == LAT_LOAD) ? 0 : op.lat);
      first = -1;
      last = -1;
      sure = !may_skip;
      for (longint bus = need; bus <= select_cycle + 3; bus++) begin
        bit unsure;
        if (booked[port].exists(bus)) continue;
        unsure = booked_unsure[port].exists(bus) || restore_booking(select_cycle, bus);
        if (first < 0) first = bus;
        last = bus;
        if (!unsure) break;
        sure = 0;
      end
      if (first < 0) begin
        error($sformatf("port %0d: re-inserted op %0d selected in %0d finds every bus cycle up to %0d booked", port, op.id, select_cycle, select_cycle + 3));
        return;
      end
      if (sure) begin
        booked[port][first] = select_cycle;
        booked_poison[port][first] = poison;
        add_event(op.dest, first, port, 0, poison ? SB_GRANT_POISON : SB_READY, select_cycle);
      end else begin
        for (longint bus = first; bus <= last; bus++) if (!booked[port].exists(bus)) booked_unsure[port][bus] = select_cycle;
        add_event(op.dest, first, port, may_skip ? OPTIONAL_EVENT : int'(last - first), poison ? SB_GRANT_POISON : SB_READY, select_cycle);
      end
    endfunction

    function void first_issue(biq_op op, int port, bit [ISSUE_W-1:0] word);
      longint select_cycle;
      bit poison;
      bit can_clean;
      bit can_poison;
      select_cycle = cycle - SELECT_TO_ISSUE;
      poison = word[IW_POISON];
      if (op.port != port) error($sformatf("op %0d of sub-queue %0d issued on port %0d", op.id, op.port, port));
      if (select_cycle < op.dispatched + DISPATCH_TO_SELECT) error($sformatf("port %0d op %0d issued %0d cycles after dispatch", port, op.id, cycle - op.dispatched));
      if (restore_hits(op, select_cycle)) error($sformatf("port %0d op %0d of checkpoint %0d issued after its restore", port, op.id, op.ckpt));
      check_word(op, word, 0, port);

      // sources and poison
      can_clean = 1;
      can_poison = 0;
      for (int k = 0; k < 2; k++) begin
        bit [3:0] states;
        op.source_poisoned[k] = 0;
        if (!op.src_valid[k]) continue;
        states = tag_states(op.src[k], op.port, select_cycle);
        if (states == 4'b0001) begin
          error($sformatf("port %0d op %0d issued with source %0d (tag %h) not ready", port, op.id, k + 1, op.src[k]));
          if (errors < 4) $display("  %s", describe_tag(op.src[k]));
        end
        if (!states[SB_READY]) can_clean = 0;
        if (states[SB_LOAD_POISON] || states[SB_GRANT_POISON]) can_poison = 1;
        op.source_poisoned[k] = states[SB_LOAD_POISON] || states[SB_GRANT_POISON];
        if (poison && !states[SB_READY]) op.source_poisoned[k] = 1;
        if (!poison) op.source_poisoned[k] = 0;
      end
      if (poison && !can_poison) error($sformatf("port %0d op %0d issued poisoned with no poisoned source", port, op.id));
      if (!poison && !can_clean) error($sformatf("port %0d op %0d issued clean with a poisoned source", port, op.id));
      if (poison && defer_disable && select_cycle > mode_changed + 4) error($sformatf("port %0d op %0d issued poisoned with defer_disable set", port, op.id));

      op.selected = select_cycle;
      op.issued = cycle;
      op.poison = poison;
      op.issue_count++;
      foreach (queue_ops[op.port][i]) begin
        if (queue_ops[op.port][i] == op.id) begin
          queue_ops[op.port].delete(i);
          break;
        end
      end
      if (op.credit_open) begin
        op.credit_open = 0;
        expect_credit(op.port, cycle + CREDIT_LAG, cycle + CREDIT_LAG);
      end
      broadcast(op, port, select_cycle, poison);
      if (poison) begin
        op.state = OP_POISONED;
        poisoned_total++;
        reserve_space(port, op, cycle - 2);
        if (op.restored_at >= 0) op.state = OP_CANCELLED;
        else poisoned_ops[port].push_back(op.id);
        check_space(port);
      end else begin
        op.state = OP_DONE;
      end
    endfunction

    // covered by a miss-return update at or after its last poisoned select, or
    // by a rotation of its pair one cycle after the rotation's select
    function bit drain_covers(biq_op op, int port, longint select_cycle);
      foreach (miss_cycles[i]) begin
        if (miss_cycles[i] + MISS_UPDATE >= op.selected && select_cycle >= miss_cycles[i] + REINSERT_SELECT) return 1;
      end
      foreach (rotations[port][i]) begin
        if (rotations[port][i] + 1 >= op.selected && select_cycle >= rotations[port][i] + 1) return 1;
      end
      return 0;
    endfunction

    // Rules 1 and 2 already act on the select of the update cycle, so a
    // grant-poisoned source is not ready there.
    function bit waits_in(int tag, int port, longint select_cycle);
      bit [3:0] states;
      states = tag_states(tag, port, select_cycle);
      if (states[SB_NOT_READY]) return 1;
      if (states[SB_GRANT_POISON]) foreach (miss_updates[i]) if (miss_updates[i] == select_cycle) return 1;
      return 0;
    endfunction

    function void reissue(biq_op op, int port, bit [ISSUE_W-1:0] word);
      longint select_cycle;
      bit poison;
      bit can_clean;
      bit can_poison;
      bit can_rotate;
      bit sources_valid [2];
      bit [7:0] sources [2];
      bit [3:0] states [2];
      select_cycle = cycle - SELECT_TO_ISSUE;
      poison = word[IW_POISON];
      if (op.port != port) error($sformatf("re-inserted op %0d of port %0d issued on port %0d", op.id, op.port, port));
      check_word(op, word, 1, port);

      if (!drain_covers(op, port, select_cycle)) error($sformatf("port %0d op %0d re-inserted with no miss return or rotation after its deferral", port, op.id));
      if (op.restored_at >= 0 && select_cycle + SELECT_TO_ISSUE > op.restored_at + RESTORE_ISSUE_LAST)
        error($sformatf("port %0d op %0d re-inserted after the restore of checkpoint %0d", port, op.id, op.ckpt));

      // only the oldest slot of the pair may go
      foreach (buffer_ops[port][i]) begin
        biq_op older;
        older = ops[buffer_ops[port][i]];
        if (older.id == op.id) break;
        if (older.restored_at >= 0) continue;
        error($sformatf("port %0d op %0d re-inserted ahead of the older op %0d of its bank pair", port, op.id, older.id));
        break;
      end

      // A clean issue needs every source ready. A poisoned one needs a
      // poisoned source, or a source not ready through the four cycles of
      // waiting and the select (a rotation).
      can_clean = 1;
      can_poison = 0;
      can_rotate = 0;
      for (int k = 0; k < 2; k++) begin
        sources_valid[k] = (k == 0) ? word[IW_SRC1_VALID] : word[IW_SRC2_VALID];
        sources[k] = (k == 0) ? word[IW_SRC1_LSB +: TAG_W] : word[IW_SRC2_LSB +: TAG_W];
        op.source_poisoned[k] = 0;
        states[k] = 4'b0000;
        if (!sources_valid[k]) continue;
        states[k] = tag_states(sources[k], port, select_cycle);
        if (!states[k][SB_READY]) can_clean = 0;
        if (states[k][SB_LOAD_POISON] || states[k][SB_GRANT_POISON]) can_poison = 1;
        if (states[k][SB_NOT_READY]) begin
          bit waited;
          waited = 1;
          for (int back = 1; back <= ROTATE_WAIT; back++) if (!waits_in(sources[k], port, select_cycle - back)) waited = 0;
          if (waited) can_rotate = 1;
        end
      end
      if (!poison && !can_clean) begin
        for (int k = 0; k < 2; k++) if (sources_valid[k] && !states[k][SB_READY])
          error($sformatf("port %0d op %0d re-inserted clean with source %0d (tag %h) in state %b", port, op.id, k + 1, sources[k], states[k]));
      end
      if (poison && !can_poison && !can_rotate) begin
        error($sformatf("port %0d op %0d re-inserted poisoned with no poisoned source and no source waiting %0d cycles", port, op.id, ROTATE_WAIT + 1));
        if (errors < 6) begin
          for (int k = 0; k < 2; k++) begin
            string line;
            if (!sources_valid[k]) continue;
            line = $sformatf("  source %0d tag %h, states from select - %0d:", k + 1, sources[k], ROTATE_WAIT + 2);
            for (int back = ROTATE_WAIT + 2; back >= 0; back--) line = {line, $sformatf(" %b", tag_states(sources[k], port, select_cycle - back))};
            $display("%s", line);
            $display("  %s", describe_tag(sources[k]));
          end
          $display("  deferred in %0d, selected poisoned in %0d, re-selected in %0d", op.deferred_at, op.selected, select_cycle);
        end
      end

      op.issue_count++;
      op.reissued = cycle;
      foreach (buffer_ops[port][i]) begin
        if (buffer_ops[port][i] == op.id) begin
          buffer_ops[port].delete(i);
          break;
        end
      end
      free_slot(port, op.id, -2);
      reissues_total++;
      if (first_reissue < 0) first_reissue = cycle;
      last_reissue = cycle;

      if (!poison) begin
        op.state = (op.restored_at >= 0) ? OP_CANCELLED : OP_DONE;
        leave_span(port, op.id, cycle - 1);
        reinsert_broadcast(op, port, select_cycle, 0, 0);
        return;
      end

      // A re-deferral moves from span to reserved in one cycle. A rotation
      // books nothing and covers its pair again.
      leave_span(port, op.id, cycle - 3);
      reserve_space(port, op, cycle - 2);
      redeferrals_total++;
      op.redeferrals++;
      op.selected = select_cycle;
      op.poison = 1;
      for (int k = 0; k < 2; k++) op.source_poisoned[k] = sources_valid[k] && !states[k][SB_READY] || sources_valid[k] && (states[k][SB_LOAD_POISON] || states[k][SB_GRANT_POISON]);
      if (can_rotate) begin
        rotations[port].push_back(select_cycle);
        rotations_total++;
      end
      if (can_poison) reinsert_broadcast(op, port, select_cycle, 1, can_rotate);
      if (op.restored_at >= 0) op.state = OP_CANCELLED;
      else begin
        op.state = OP_POISONED;
        poisoned_ops[port].push_back(op.id);
      end
      check_space(port);
    endfunction

    // one cycle of outputs
    function void observe(bit [PORTS-1:0] issue_valid, bit [PORTS*ISSUE_W-1:0] issue_uop, bit [PORTS*CREDIT_W-1:0] credit_count);
      // misses whose per-tag clear can now be placed in order
      while (miss_pending.size() > 0 && miss_pending[0] + MISS_UPDATE + SELECT_TO_ISSUE <= cycle) begin
        longint m;
        m = miss_pending.pop_front();
        for (int t = 0; t < REGS; t++) add_event(t, m + MISS_UPDATE + 1, -1, 0, EV_MISS_CLEAR);
      end

      issues_per_cycle = 0;
      if (core_held && cycle >= quiet_from && issue_valid != '0) error($sformatf("issue_valid %b while the core is held", issue_valid));
      for (int p = 0; p < PORTS; p++) begin
        bit [ISSUE_W-1:0] word;
        int id;
        biq_op op;
        issue_note_t note;
        if (!issue_valid[p]) continue;
        issues_per_cycle++;
        issues_total++;
        issue_events += count_enable;
        word = issue_uop[p*ISSUE_W +: ISSUE_W];
        id = int'(word[31:0]);
        if (core_held) continue;
        if (!ops.exists(id)) begin
          error($sformatf("port %0d issued an unknown op (immediate %h)", p, word[63:0]));
          continue;
        end
        op = ops[id];
        note.id = id;
        note.port = p;
        note.cycle = cycle;
        note.reinserted = 0;
        case (op.state)
          OP_LANE: first_issue(op, p, word);
          OP_DEFERRED: begin
            reissue(op, p, word);
            note.reinserted = 1;
          end
          OP_DROPPED: begin
            error($sformatf("port %0d issued op %0d, whose lane at the pins in cycle %0d was a violation to be dropped", p, id, op.dispatched));
            continue;
          end
          default: begin
            error($sformatf("port %0d issued op %0d again (state %s)", p, id, op.state.name()));
            continue;
          end
        endcase
        note.poison = word[IW_POISON];
        notes.push_back(note);
      end
      if (check_select && !core_held) begin
        for (int p = 0; p < PORTS; p++) check_select_cycle(p, issue_valid[p], issue_uop[p*ISSUE_W +: ISSUE_W]);
      end
      check_credits(credit_count);
      if (cycle % 64 == 0) begin
        prune_tags();
        prune_space(cycle - 32);
      end
      check_stalls();
    endfunction

    // A sub-queue op at issue_valid in cycle i with poison 1, and a
    // re-deferral, count in reserved from i - 2. A restore of their checkpoint
    // at the pins in cycle r ends it after r + 2.
    function void reserve_space(int port, biq_op op, longint from);
      reserve_entry_t entry;
      entry.id = op.id;
      entry.ckpt = op.ckpt;
      entry.from = from;
      entry.last = (op.restored_at >= 0) ? op.restored_at + RESTORE_ISSUE_LAST : NEVER;
      reserve_entries[port].push_back(entry);
      space_cycle[port] = -1;
    endfunction

    // A deferral at the pins in cycle d leaves reserved after d + 1 and
    // counts in span from d + 2.
    function void write_space(int port, biq_op op);
      span_entry_t entry;
      for (int k = 0; k < reserve_entries[port].size(); k++) begin
        if (reserve_entries[port][k].id == op.id && reserve_entries[port][k].last == NEVER) begin
          reserve_entries[port][k].last = cycle + 1;
          break;
        end
      end
      entry.id = op.id;
      entry.ckpt = op.ckpt;
      entry.from = cycle + 2;
      entry.last = NEVER;
      entry.cleared = NEVER;
      entry.dropped = 0;
      entry.unread = 0;
      span_entries[port].push_back(entry);
      space_cycle[port] = -1;
    endfunction

    function void leave_span(int port, int id, longint last_cycle);
      for (int k = span_entries[port].size() - 1; k >= 0; k--) begin
        if (span_entries[port][k].id == id && span_entries[port][k].last == NEVER) begin
          span_entries[port][k].last = last_cycle;
          break;
        end
      end
      space_cycle[port] = -1;
    endfunction

    function bit span_hole(span_entry_t entry);
      return entry.cleared <= entry.last && !entry.dropped;
    endfunction

    // A restore of c at the pins in cycle r clears the slots of c from r + 3
    // and ends the reservations of c after r + 2.
    function void restore_space(int c);
      for (int p = 0; p < PORTS; p++) begin
        foreach (reserve_entries[p][k]) begin
          if (reserve_entries[p][k].ckpt == c && reserve_entries[p][k].last > cycle + RESTORE_ISSUE_LAST) reserve_entries[p][k].last = cycle + RESTORE_ISSUE_LAST;
        end
        foreach (span_entries[p][k]) begin
          if (span_entries[p][k].ckpt == c && span_entries[p][k].cleared == NEVER) span_entries[p][k].cleared = cycle + RESTORE_ISSUE_LAST + 1;
        end
        space_cycle[p] = -1;
      end
      if (space_restores.size() == 0 || space_restores[$] != cycle) space_restores.push_back(cycle);
    endfunction

    // The tail moves back over the cleared slots at its end when the restore
    // is applied, at the end of cycle r + 2, before a write of that edge. A
    // slot that no drain covered by then was never read.
    function void restore_tail();
      foreach (space_restores[i]) begin
        if (space_restores[i] + RESTORE_ISSUE_LAST != cycle) continue;
        for (int p = 0; p < PORTS; p++) begin
          foreach (span_entries[p][k]) begin
            if (span_entries[p][k].cleared != cycle + 1 || !ops.exists(span_entries[p][k].id)) continue;
            span_entries[p][k].unread = !drain_covers(ops[span_entries[p][k].id], p, cycle);
          end
          for (int k = span_entries[p].size() - 1; k >= 0; k--) begin
            if (span_entries[p][k].from >= cycle + 1) continue;
            if (!(span_entries[p][k].cleared <= cycle + 1 && span_hole(span_entries[p][k]))) break;
            span_entries[p][k].dropped = 1;
          end
          space_cycle[p] = -1;
        end
      end
    endfunction

    // span + reserved of a bank pair in cycle x, from the interface's table.
    // The low count takes the ops held and reserved and the unread cleared
    // slots between held ones. The high count takes every cleared slot that
    // the head has not surely passed, because the interface gives no cycle in
    // which the head skips them, and adds the reservations of ops selected in
    // cycle 0 or 1 of a restore of their own checkpoint, which count in cycles
    // 1 and 2 but never issue. Both are equal while no restore is near and no
    // cleared slot is left.
    function void space_counts(int port, longint x, output int low, output int high);
      int held;
      int holes;
      int between;
      int gap;
      int reserved;
      int unseen;
      bit passed;
      if (space_cycle[port] == x) begin
        low = space_low[port];
        high = space_high[port];
        return;
      end
      held = 0;
      holes = 0;
      passed = 0;
      for (int k = span_entries[port].size() - 1; k >= 0; k--) begin
        span_entry_t entry;
        entry = span_entries[port][k];
        if (entry.from > x) continue;
        if (x <= entry.last && x < entry.cleared) held++;
        else if (entry.cleared <= x && span_hole(entry) && !passed) holes++;
        if (entry.last < x && entry.last < entry.cleared) passed = 1;
      end
      between = 0;
      gap = -1;
      foreach (span_entries[port][k]) begin
        span_entry_t entry;
        entry = span_entries[port][k];
        if (entry.from > x) continue;
        if (x <= entry.last && x < entry.cleared) begin
          if (gap > 0) between += gap;
          gap = 0;
        end else if (gap >= 0 && entry.cleared <= x && span_hole(entry) && entry.unread) begin
          gap++;
        end
      end
      reserved = 0;
      foreach (reserve_entries[port][k]) begin
        if (reserve_entries[port][k].from <= x && x <= reserve_entries[port][k].last) reserved++;
      end
      unseen = 0;
      foreach (space_restores[i]) begin
        if (x == space_restores[i] + 1) unseen += 1;
        if (x == space_restores[i] + 2) unseen += 2;
      end
      low = held + between + reserved;
      high = held + holes + reserved + unseen;
      space_cycle[port] = x;
      space_low[port] = low;
      space_high[port] = high;
    endfunction

    // Entries that no longer count go, from the front of the write order for
    // slots so that the holes behind a live slot stay.
    function void prune_space(longint oldest);
      for (int p = 0; p < PORTS; p++) begin
        bit passed [$];
        bit later;
        later = 0;
        passed = {};
        for (int k = span_entries[p].size() - 1; k >= 0; k--) begin
          passed.push_front(later);
          if (span_entries[p][k].last < oldest && span_entries[p][k].last < span_entries[p][k].cleared) later = 1;
        end
        while (span_entries[p].size() > 0) begin
          span_entry_t entry;
          entry = span_entries[p][0];
          if (entry.last >= oldest && entry.cleared >= oldest) break;
          if (span_hole(entry) && !passed[0]) break;
          void'(span_entries[p].pop_front());
          void'(passed.pop_front());
        end
        for (int k = reserve_entries[p].size() - 1; k >= 0; k--) begin
          if (reserve_entries[p][k].last < oldest) reserve_entries[p].delete(k);
        end
        space_cycle[p] = -1;
      end
      while (space_restores.size() > 0 && space_restores[0] + RESTORE_ISSUE_LAST < oldest) void'(space_restores.pop_front());
    endfunction

    // an op requests in a select cycle whatever the design's choices left open
    function bit surely_requests(biq_op op, longint select_cycle);
      longint bus;
      bit poisoned;
      if (op.state != OP_LANE) return 0;
      if (select_cycle < op.dispatched + DISPATCH_TO_SELECT) return 0;
      if (op.restored_at >= 0) return 0;
      foreach (restore_cycles[op.ckpt][i]) begin
        if (restore_cycles[op.ckpt][i] >= op.dispatched - 1) return 0;
      end

      // every source in one known state, a poisoned op only with room and defer_disable surely 0
      poisoned = 0;
      for (int k = 0; k < 2; k++) begin
        bit [3:0] states;
        if (!op.src_valid[k]) continue;
        states = tag_states(op.src[k], op.port, select_cycle);
        if (states == 4'b0100 || states == 4'b1000) poisoned = 1;
        else if (states != 4'b0010) return 0;
      end
      // The RTL applies the miss-return update to the select of cycle U itself,
      // where the specification says at the end of U, so a grant-poisoned
      // source is left open in that cycle.
      for (int k = 0; k < 2; k++) begin
        if (op.src_valid[k] && tag_states(op.src[k], op.port, select_cycle) == 4'b1000) begin
          foreach (miss_updates[i]) if (miss_updates[i] == select_cycle) return 0;
        end
      end
      if (poisoned) begin
        int low;
        int high;
        if (defer_disable || mode_unsure || select_cycle <= mode_changed + 4) return 0;
        space_counts(op.port, select_cycle - 1, low, high);
        if (SLOTS - high < 2) return 0;
      end
      bus = select_cycle + 1 + ((op.lat == LAT_LOAD) ? 0 : op.lat);
      if (booked[op.port].exists(bus) && booked[op.port][bus] < select_cycle) return 0;
      if (booked[op.port].exists(select_cycle + 1) && booked[op.port][select_cycle + 1] < select_cycle) return 0;
      if (booked_unsure[op.port].exists(bus) || booked_unsure[op.port].exists(select_cycle + 1)) return 0;
      return 1;
    endfunction

    function string describe_request(biq_op op, longint select_cycle);
      string text;
      int low;
      int high;
      text = $sformatf(" (class %0d, dispatched %0d", op.lat, op.dispatched);
      for (int k = 0; k < 2; k++) if (op.src_valid[k]) text = {text, $sformatf(", source %h in %b", op.src[k], tag_states(op.src[k], op.port, select_cycle))};
      space_counts(op.port, select_cycle - 1, low, high);
      text = {text, $sformatf(", %0d free slots", SLOTS - high)};
      foreach (miss_cycles[i]) if (miss_cycles[i] > select_cycle - 16 && miss_cycles[i] < select_cycle + 4) text = {text, $sformatf(", miss return %0d", miss_cycles[i])};
      text = {text, ")"};
      return text;
    endfunction

    // ops selected and then cleared by a restore still book their grant bus
    function bit restore_near(longint select_cycle);
      for (int c = 0; c < CHECKPOINTS; c++) begin
        foreach (restore_cycles[c][i]) begin
          if (select_cycle >= restore_cycles[c][i] - 1 && select_cycle <= restore_cycles[c][i] + 6) return 1;
        end
      end
      return 0;
    endfunction

    // oldest-ready select: nothing older that surely requested was passed over
    function void check_select_cycle(int port, bit valid, bit [ISSUE_W-1:0] word);
      longint select_cycle;
      int chosen;
      bit reinserted;
      select_cycle = cycle - SELECT_TO_ISSUE;
      chosen = valid ? int'(word[31:0]) : -1;
      reinserted = valid && ops.exists(chosen) && ops[chosen].reissued == cycle;
      if (valid && !reinserted && word[IW_POISON]) begin
        int low;
        int high;
        space_counts(port, select_cycle - 1, low, high);
        if (SLOTS - low < 2)
          error($sformatf("port %0d select %0d chose poisoned op %0d with %0d free slots in cycle %0d (span + reserved %0d to %0d)", port, select_cycle, chosen, SLOTS - low, select_cycle - 1, low, high));
      end
      if (reinserted || restore_near(select_cycle)) return;
      foreach (queue_ops[port][i]) begin
        biq_op older;
        older = ops[queue_ops[port][i]];
        if (valid && ops.exists(chosen) && ops[chosen].dispatched < older.dispatched) break;
        if (valid && ops.exists(chosen) && ops[chosen].dispatched == older.dispatched && ops[chosen].lane < older.lane) break;
        if (surely_requests(older, select_cycle)) begin
          if (valid) error($sformatf("port %0d select %0d chose op %0d over the older ready op %0d%s", port, select_cycle, chosen, older.id, describe_request(older, select_cycle)));
          else error($sformatf("port %0d select %0d chose nothing while op %0d was ready%s", port, select_cycle, older.id, describe_request(older, select_cycle)));
          return;
        end
      end
    endfunction

    // deferral lanes at the pins
    function void defer(int port, bit [DEFER_W-1:0] word);
      int id;
      biq_op op;
      id = int'(word[31:0]);
      if (core_held) return;
      defer_events += count_enable;
      if (!ops.exists(id)) begin
        error($sformatf("bench: deferral of unknown op %0d", id));
        return;
      end
      op = ops[id];
      if (poisoned_ops[port].size() == 0 || poisoned_ops[port][0] != id) begin
        error($sformatf("bench: deferral of op %0d out of issue order on port %0d", id, port));
        return;
      end
      void'(poisoned_ops[port].pop_front());
      op.defer_word = word;
      op.deferred_at = cycle;
      op.state = OP_DEFERRED;
      write_space(port, op);
      buffer_ops[port].push_back(id);
      slots[port].push_back(id);
      if (slots[port].size() > SLOTS) error($sformatf("bank pair %0d: a deferral overflows the buffer (span %0d)", port, slots[port].size()));
    endfunction

    // the head skips cleared and re-inserted slots, the tail moves back over cleared ones
    function void free_slot(int port, int id, int mark);
      foreach (slots[port][i]) begin
        if (slots[port][i] == id) begin
          slots[port][i] = mark;
          break;
        end
      end
      while (slots[port].size() > 0 && slots[port][0] < 0) void'(slots[port].pop_front());
      while (slots[port].size() > 0 && slots[port][$] == -1) void'(slots[port].pop_back());
    endfunction

    // poisoned ops issued beyond the room at the tail
    function void check_space(int port);
      if (slots[port].size() + poisoned_ops[port].size() > SLOTS)
        error($sformatf("bank pair %0d: %0d slots in use and %0d poisoned ops on their way", port, slots[port].size(), poisoned_ops[port].size()));
    endfunction

    function void load_return(int lane, bit [7:0] tag, bit poison);
      if (core_held) return;
      add_event(tag, cycle + LOAD_WAKE, -1, 0, poison ? SB_LOAD_POISON : SB_READY);
    endfunction

    function void miss_return();
      if (core_held) return;
      miss_cycles.push_back(cycle);
      miss_updates.push_back(cycle + MISS_UPDATE);
      miss_pending.push_back(cycle);
    endfunction

    function void restore(bit [CHECKPOINTS-1:0] mask);
      if (core_held) return;
      for (int c = 0; c < CHECKPOINTS; c++) begin
        if (!mask[c]) continue;
        restore_cycles[c].push_back(cycle);
        restore_events += count_enable;
        restore_space(c);
        foreach (ops[id]) begin
          biq_op op;
          op = ops[id];
          if (op.ckpt != c || op.restored_at >= 0) continue;
          if (!(op.state inside {OP_LANE, OP_POISONED, OP_DEFERRED})) continue;
          op.restored_at = cycle;
        end
        for (int p = 0; p < PORTS; p++) begin
          for (int i = poisoned_ops[p].size() - 1; i >= 0; i--) begin
            if (ops[poisoned_ops[p][i]].ckpt == c) begin
              ops[poisoned_ops[p][i]].state = OP_CANCELLED;
              poisoned_ops[p].delete(i);
            end
          end
        end
      end
    endfunction

    // cleared ops leave for good once they can no longer issue
    function void settle_restores();
      foreach (ops[id]) begin
        biq_op op;
        op = ops[id];
        if (op.restored_at < 0 || op.state == OP_CANCELLED || op.state == OP_DONE) continue;
        if (cycle < op.restored_at + RESTORE_ISSUE_LAST) continue;
        if (op.state == OP_LANE) begin
          foreach (queue_ops[op.port][i]) begin
            if (queue_ops[op.port][i] == op.id) begin
              queue_ops[op.port].delete(i);
              break;
            end
          end
          // an entry selected in the restore cycle returns its credit a cycle early
          if (op.credit_open) begin
            op.credit_open = 0;
            expect_credit(op.port, op.restored_at + RESTORE_CREDIT - 1, op.restored_at + RESTORE_CREDIT);
          end
        end
        if (op.state == OP_DEFERRED) begin
          foreach (buffer_ops[op.port][i]) begin
            if (buffer_ops[op.port][i] == op.id) begin
              buffer_ops[op.port].delete(i);
              break;
            end
          end
          free_slot(op.port, op.id, -1);
        end
        op.state = OP_CANCELLED;
      end
    endfunction

    function string describe_tag(int tag);
      string text;
      text = $sformatf("tag %h base %0d:", tag, tag_base[tag]);
      foreach (tag_events[tag][i]) text = {text, $sformatf(" [%0d@%0d p%0d o%0d]", tag_events[tag][i].kind, tag_events[tag][i].vis, tag_events[tag][i].port, tag_events[tag][i].origin)};
      foreach (ops[id]) if (ops[id].dest_valid && ops[id].dest == tag) text = {text, $sformatf(" op %0d %s disp %0d issued %0d", id, ops[id].state.name(), ops[id].dispatched, ops[id].issued)};
      return text;
    endfunction

    // a pending op that waits far too long
    function void check_stalls();
      if (cycle % 256 != 0) return;
      foreach (ops[id]) begin
        biq_op op;
        op = ops[id];
        if (op.state == OP_LANE && cycle - op.dispatched > STALL_LIMIT) begin
          error($sformatf("op %0d on port %0d still waits %0d cycles after dispatch (sources %0d/%h %b, %0d/%h %b, class %0d, checkpoint %0d)", op.id, op.port, cycle - op.dispatched,
                          op.src_valid[0], op.src[0], tag_states(op.src[0], op.port, cycle), op.src_valid[1], op.src[1], tag_states(op.src[1], op.port, cycle), op.lat, op.ckpt));
          if (errors < 3) $display("  %s", describe_tag(op.src[0]));
          op.state = OP_CANCELLED;
        end
      end
    endfunction

    // end-of-cycle housekeeping, after the inputs of the cycle were noted
    function void end_cycle();
      settle_restores();
      restore_tail();
      cycle++;
      if (reset_due >= 0 && cycle >= reset_due) begin
        reset_due = -1;
        core_reset(cycle);
      end
    endfunction

    // everything that was sent has finished
    function int live_ops();
      int count;
      count = 0;
      foreach (ops[id]) if (ops[id].state inside {OP_LANE, OP_POISONED, OP_DEFERRED}) count++;
      return count;
    endfunction

    function int deferred_ops();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) count += buffer_ops[p].size() + poisoned_ops[p].size();
      return count;
    endfunction

    function bit credits_settled();
      for (int p = 0; p < PORTS; p++) if (credit_windows[p].size() != 0) return 0;
      return 1;
    endfunction

    // drop finished ops so the tables stay small
    function void forget_finished();
      int gone [$];
      foreach (ops[id]) begin
        if (ops[id].state inside {OP_DONE, OP_DROPPED, OP_CANCELLED} && cycle - ops[id].dispatched > 64 && !ops[id].credit_open) gone.push_back(id);
      end
      foreach (gone[i]) ops.delete(gone[i]);
    endfunction

    // A deferral dropped at the pins in cycle d sets the flag from d + 1.
    // Deferrals in core reset or an MBIST session are ignored, not dropped.
    function void defer_dropped(longint d);
      drop_cycles.push_back(d);
    endfunction

    // A clear served at the edge that starts cycle e, or a core reset seen
    // there, takes the flag to 0 at the next edge. A drop in cycle e itself
    // comes after the clear and is kept.
    function void drop_flag_clear(longint e);
      drop_clears.push_back(e);
    endfunction

    // the flag as a read served at the edge that starts cycle x returns it
    function bit drop_flag(longint x);
      longint since;
      since = -NEVER;
      foreach (drop_clears[i]) if (drop_clears[i] + 1 <= x && drop_clears[i] > since) since = drop_clears[i];
      foreach (drop_cycles[i]) if (drop_cycles[i] + 1 <= x && drop_cycles[i] >= since) return 1;
      return 0;
    endfunction

    // register values that the model knows exactly when the block is idle
    function logic [31:0] idle_register(logic [11:0] address, bit busy);
      case (address)
        REG_ID:         return ID_VALUE;
        REG_CONTROL:    return {30'b0, defer_disable, count_enable};
        REG_STATUS:     return status_value({19'b0, busy, 4'b0000, 4'b1111, 4'b1111}, NEVER);
        REG_ISSUES:     return 32'(issue_events);
        REG_DEFERRALS:  return 32'(defer_events);
        REG_VIOLATIONS: return 32'(violation_events);
        REG_RESTORES:   return 32'(restore_events);
        REG_CLEAR:      return 32'h0;
        default:        return 32'hx;
      endcase
    endfunction

    // STATUS with the flag of a read served in cycle x, the other bits as given
    function logic [31:0] status_value(logic [31:0] others, longint x);
      logic [31:0] value;
      value = others;
      value[STATUS_DEFER_DROP] = drop_flag(x);
      return value;
    endfunction
  endclass

endpackage
