// Neighbours of bellatrix_iq for the testbench: rename, execution and retire
package biq_tb_pkg;
  import biq_pkg::*;
  import biq_ref_pkg::*;

  // one op for rename to send
  typedef struct {
    int        port;
    bit [1:0]  lat;
    bit        src_valid [2];
    bit [7:0]  src [2];
    bit        dest_valid;
    bit [7:0]  dest;
    bit        ckpt;
    bit        fixed_ckpt;
    bit        force_send;    // send even without a credit
  } op_spec_t;

  // tags that stay ready from reset on and are never written
  localparam int CONSTANT_TAGS = 20;

  typedef class execution_agent;

  class rename_agent;
    biq_model model;
    biq_rng   rng;
    execution_agent execution;   // its load returns still to come hold their tags

    // the credits rename holds, usable from the cycle after they arrive
    int  credits [PORTS];
    int  arriving [PORTS];

    // knobs
    bit  enabled;
    int  lanes_per_cycle;    // upper bound of lanes in a cycle
    int  lane_percent;       // chance of each lane
    int  dep_percent;        // chance of a source taken from recent results
    int  two_source_percent;
    int  store_percent;      // no destination
    int  load_percent;
    int  multi_percent;      // two- and three-cycle ops
    int  all_ports;          // send to every port each cycle when possible
    int  port_mask;          // ports that random traffic may use

    // registers
    int  pool [$];           // results that new ops may read
    int  recent [$];         // destinations of the latest ops
    int  free_tags [$];
    longint quarantine [int];
    bit  ckpt;
    longint ckpt_blocked [CHECKPOINTS];
    op_spec_t directed [$];
    int  sent_ids [$];

    function new(biq_model model, biq_rng rng);
      this.model = model;
      this.rng = rng;
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < PORTS; p++) begin
        credits[p] = 0;
        arriving[p] = 0;
      end
      enabled = 0;
      lanes_per_cycle = 4;
      lane_percent = 100;
      dep_percent = 0;
      two_source_percent = 50;
      store_percent = 0;
      load_percent = 0;
      multi_percent = 0;
      all_ports = 1;
      port_mask = 4'b1111;
      pool.delete();
      recent.delete();
      free_tags.delete();
      quarantine.delete();
      directed.delete();
      for (int t = CONSTANT_TAGS; t < 32; t++) pool.push_back(t);
      for (int t = 32; t < REGS; t++) free_tags.push_back(t);
      ckpt = 0;
      for (int c = 0; c < CHECKPOINTS; c++) ckpt_blocked[c] = -1000;
    endfunction

    function void take_credits(bit [PORTS*CREDIT_W-1:0] credit_count);
      for (int p = 0; p < PORTS; p++) begin
        credits[p] += arriving[p];
        arriving[p] = credit_count[p*CREDIT_W +: CREDIT_W];
      end
    endfunction

    function int total_credits(int port);
      return credits[port] + arriving[port];
    endfunction

    // A tag whose old load return is still to come, or was at the pins in the
    // last few cycles, waits at the back of the list, so that the return cannot
    // meet the dispatch of its new producer.
    function bit load_pending(int tag);
      if (execution == null) return 0;
      if (execution.returned_at.exists(tag) && execution.returned_at[tag] > model.cycle - 4) return 1;
      foreach (execution.loads[i]) if (execution.loads[i].tag == tag) return 1;
      return 0;
    endfunction

    function int new_tag();
      int tag;
      for (int tries = free_tags.size(); tries > 0; tries--) begin
        tag = free_tags.pop_front();
        if (!load_pending(tag)) return tag;
        free_tags.push_back(tag);
      end
      return -1;
    endfunction

    // results of ops that a restore or a reset took back must not be read
    function void forget_tag(int tag);
      foreach (pool[i]) if (pool[i] == tag) begin
        pool.delete(i);
        break;
      end
      foreach (recent[i]) if (recent[i] == tag) begin
        recent.delete(i);
        break;
      end
      quarantine[tag] = model.cycle + 24;
    endfunction

    // a tag is free again once nothing live names it
    function void sweep_tags();
      bit named [REGS];
      foreach (pool[i]) named[pool[i]] = 1;
      foreach (recent[i]) named[recent[i]] = 1;
      foreach (free_tags[i]) named[free_tags[i]] = 1;
      foreach (model.ops[id]) begin
        biq_op op;
        op = model.ops[id];
        if (op.dispatched > model.cycle - 40 && op.state inside {OP_DONE, OP_CANCELLED, OP_DROPPED}) begin
          if (op.dest_valid) named[op.dest] = 1;
        end
        if (!(op.state inside {OP_LANE, OP_POISONED, OP_DEFERRED})) continue;
        if (op.dest_valid) named[op.dest] = 1;
        for (int k = 0; k < 2; k++) if (op.src_valid[k]) named[op.src[k]] = 1;
      end
      foreach (quarantine[t]) if (quarantine[t] > model.cycle) named[t] = 1;
      if (execution != null) foreach (execution.loads[i]) named[execution.loads[i].tag] = 1;
      for (int t = CONSTANT_TAGS; t < REGS; t++) begin
        if (!named[t]) free_tags.push_back(t);
        if (!named[t] && quarantine.exists(t)) quarantine.delete(t);
      end
    endfunction

    function void retire_results();
      while (recent.size() > 8) begin
        int tag;
        tag = recent.pop_front();
        pool.push_back(tag);
      end
      while (pool.size() > 40) void'(pool.pop_front());
    endfunction

    function bit [7:0] pick_source();
      if (recent.size() > 0 && rng.chance(dep_percent)) return 8'(recent[rng.below(recent.size())]);
      if (pool.size() == 0 || rng.chance(10)) return 8'(rng.below(CONSTANT_TAGS));
      return 8'(pool[rng.below(pool.size())]);
    endfunction

    function op_spec_t random_op(int port);
      op_spec_t s;
      int tag;
      s.port = port;
      s.lat = LAT_ONE;
      if (rng.chance(multi_percent)) s.lat = rng.chance(50) ? LAT_TWO : LAT_THREE;
      if (rng.chance(load_percent)) s.lat = LAT_LOAD;
      s.src_valid[0] = 1;
      s.src[0] = pick_source();
      s.src_valid[1] = rng.chance(two_source_percent);
      s.src[1] = s.src_valid[1] ? pick_source() : 8'(rng.below(256));
      s.dest_valid = !rng.chance(store_percent);
      tag = s.dest_valid ? new_tag() : -1;
      if (tag < 0) s.dest_valid = 0;
      s.dest = (tag < 0) ? 8'(rng.below(256)) : 8'(tag);
      s.fixed_ckpt = 0;
      s.force_send = 0;
      return s;
    endfunction

    function bit [DISP_W-1:0] build_word(op_spec_t s, int id);
      bit [DISP_W-1:0] word;
      word = '0;
      word[31:0] = id;
      word[63:32] = 32'(rng.next());
      word[PL_OPCODE_LSB +: PL_OPCODE_W] = 11'(rng.next());
      word[PL_DEST_LSB +: TAG_W] = s.dest;
      word[PL_DEST_VALID] = s.dest_valid;
      word[PL_ROB_LSB +: PL_ROB_W] = 8'(id);
      word[DW_SRC1_LSB +: TAG_W] = s.src[0];
      word[DW_SRC1_VALID] = s.src_valid[0];
      word[DW_SRC2_LSB +: TAG_W] = s.src[1];
      word[DW_SRC2_VALID] = s.src_valid[1];
      word[DW_QUEUE_LSB +: 2] = 2'(s.port);
      word[DW_CKPT] = s.fixed_ckpt ? s.ckpt : ckpt;
      word[DW_LAT_LSB +: 2] = s.lat;
      // reserved bits carry noise, since the block must not read them
      word[DISP_W-1:DW_USED_W] = {rng.next(), rng.next()};
      return word;
    endfunction

    // the lanes of one cycle
    function void step(output bit [LANES-1:0] valid, output bit [LANES*DISP_W-1:0] uop);
      bit [PORTS-1:0] used;
      int lane;
      valid = '0;
      uop = '0;
      used = '0;
      lane = 0;
      sent_ids.delete();
      if (model.cycle % 16 == 0) sweep_tags();

      // directed ops first, in order
      while (directed.size() > 0 && lane < LANES) begin
        op_spec_t s;
        bit [DISP_W-1:0] word;
        bit c;
        s = directed[0];
        c = s.fixed_ckpt ? s.ckpt : ckpt;
        if (!s.force_send && (used[s.port] || credits[s.port] == 0)) break;
        if (model.cycle < ckpt_blocked[c] + 2) break;
        void'(directed.pop_front());
        word = build_word(s, model.next_id + lane);
        valid[lane] = 1;
        uop[lane*DISP_W +: DISP_W] = word;
        if (credits[s.port] > 0) credits[s.port]--;
        used[s.port] = 1;
        if (s.dest_valid) recent.push_back(s.dest);
        lane++;
      end

      // random traffic
      if (enabled && model.cycle >= ckpt_blocked[ckpt] + 2) begin
        int start;
        start = rng.below(PORTS);
        for (int i = 0; i < PORTS && lane < lanes_per_cycle; i++) begin
          int port;
          op_spec_t s;
          port = (start + i) % PORTS;
          if (!port_mask[port] || used[port] || credits[port] == 0) continue;
          if (!rng.chance(lane_percent)) continue;
          s = random_op(port);
          valid[lane] = 1;
          uop[lane*DISP_W +: DISP_W] = build_word(s, model.next_id + lane);
          credits[port]--;
          used[port] = 1;
          if (s.dest_valid) recent.push_back(s.dest);
          lane++;
        end
      end
      retire_results();
    endfunction

    // after a restore the results of that checkpoint are gone, issued loads included,
    // because execution drops their returns
    function void restored(bit [CHECKPOINTS-1:0] mask);
      foreach (model.ops[id]) begin
        biq_op op;
        op = model.ops[id];
        if (mask[op.ckpt] && op.dest_valid && op.state != OP_DROPPED) forget_tag(op.dest);
      end
      for (int c = 0; c < CHECKPOINTS; c++) if (mask[c]) ckpt_blocked[c] = model.cycle;
    endfunction

    function bit ckpt_live(bit c);
      foreach (model.ops[id]) begin
        if (model.ops[id].ckpt == c && model.ops[id].state inside {OP_LANE, OP_POISONED, OP_DEFERRED}) return 1;
      end
      return 0;
    endfunction

    // a new checkpoint starts when the older one has nothing left in flight
    function void maybe_switch();
      if (!ckpt_live(!ckpt) && model.cycle >= ckpt_blocked[!ckpt] + 2) ckpt = !ckpt;
    endfunction
  endclass

  // load returns waiting for a lane
  typedef struct {
    longint due;
    int     id;
    bit     ckpt;
    bit [7:0] tag;
    bit     poison;
  } load_return_t;

  typedef struct {
    longint due;
    int     id;
  } deferral_t;

  class execution_agent;
    biq_model model;
    biq_rng   rng;
    int  miss_percent;
    int  load_delay_min;
    int  load_delay_max;
    int  clean_delay_min;
    int  clean_delay_max;
    int  defer_delay_min;
    int  defer_delay_max;
    bit  hold_clean;          // keep missed loads outstanding until released
    load_return_t loads [$];
    deferral_t deferrals [PORTS][$];
    int  missed [int];        // missed loads that still owe their clean return: id -> checkpoint
    bit [7:0] missed_tags [$];
    longint returned_at [int];   // last load return of each tag at the pins
    longint last_clean;
    int  deferrals_sent;

    function new(biq_model model, biq_rng rng);
      this.model = model;
      this.rng = rng;
      reset();
    endfunction

    function void reset();
      miss_percent = 0;
      load_delay_min = 2;
      load_delay_max = 5;
      clean_delay_min = 10;
      clean_delay_max = 40;
      defer_delay_min = 2;
      defer_delay_max = 5;
      hold_clean = 0;
      loads.delete();
      for (int p = 0; p < PORTS; p++) deferrals[p].delete();
      missed.delete();
      last_clean = -1000;
      deferrals_sent = 0;
    endfunction

    // what the issue port showed this cycle
    function void issued(issue_note_t note);
      biq_op op;
      if (!model.ops.exists(note.id)) return;
      op = model.ops[note.id];
      if (note.poison) begin
        deferral_t d;
        longint earliest;
        earliest = model.cycle + rng.range(defer_delay_min, defer_delay_max);
        if (deferrals[note.port].size() > 0 && deferrals[note.port][$].due >= earliest) earliest = deferrals[note.port][$].due + 1;
        d.due = earliest;
        d.id = note.id;
        deferrals[note.port].push_back(d);
        return;
      end
      if (op.lat == LAT_LOAD && op.dest_valid) begin
        load_return_t l;
        l.due = model.cycle + rng.range(load_delay_min, load_delay_max);
        l.id = note.id;
        l.ckpt = op.ckpt;
        l.tag = op.dest;
        l.poison = rng.chance(miss_percent);
        loads.push_back(l);
        if (l.poison) missed[note.id] = op.ckpt;
      end
    endfunction

    function bit [DEFER_W-1:0] deferral_word(biq_op op);
      bit [DEFER_W-1:0] word;
      bit position;
      bit other;
      if (op.redeferrals > 0) return redeferral_word(op);
      word = '0;
      word[PAYLOAD_W-1:0] = op.payload;
      word[FW_CKPT] = op.ckpt;
      word[FW_LAT_LSB +: 2] = op.lat;
      position = (op.src_valid[0] && op.source_poisoned[0]) ? 1'b0 : 1'b1;
      if (!op.source_poisoned[0] && !op.source_poisoned[1]) position = op.src_valid[0] ? 1'b0 : 1'b1;
      other = !position;
      word[FW_WAIT_POS] = position;
      word[FW_WAIT_LSB +: TAG_W] = op.src[position];
      if (!op.src_valid[other]) begin
        word[FW_KIND_LSB +: 2] = KIND_NONE;
        word[FW_OPERAND_LSB +: OPERAND_W] = {rng.next()};
      end else if (op.source_poisoned[other]) begin
        word[FW_KIND_LSB +: 2] = KIND_TAG;
        word[FW_OPERAND_LSB +: OPERAND_W] = {56'(rng.next()), op.src[other]};
      end else begin
        word[FW_KIND_LSB +: 2] = KIND_VALUE;
        word[FW_OPERAND_LSB +: OPERAND_W] = rng.next();
      end
      return word;
    endfunction

    // A re-deferred op goes back with the word it came out with, except that
    // a second tag whose source is now clean is captured as a value. A source
    // that the model may see poisoned is kept as a tag.
    function bit [DEFER_W-1:0] redeferral_word(biq_op op);
      bit [DEFER_W-1:0] word;
      bit position;
      bit other;
      word = op.defer_word;
      if (word[FW_KIND_LSB +: 2] != KIND_TAG) return word;
      position = word[FW_WAIT_POS];
      other = !position;
      if (op.source_poisoned[position] && op.source_poisoned[other]) return word;
      if (!op.source_poisoned[position] && !op.source_poisoned[other]) return word;
      if (!op.source_poisoned[position]) begin
        word[FW_WAIT_POS] = other;
        word[FW_WAIT_LSB +: TAG_W] = word[FW_OPERAND_LSB +: TAG_W];
      end
      word[FW_KIND_LSB +: 2] = KIND_VALUE;
      word[FW_OPERAND_LSB +: OPERAND_W] = rng.next();
      return word;
    endfunction

    // drop what a restore cancelled, from the cycle it is presented on
    function void restored(bit [CHECKPOINTS-1:0] mask);
      int gone [$];
      for (int i = loads.size() - 1; i >= 0; i--) begin
        if (mask[loads[i].ckpt]) loads.delete(i);
      end
      foreach (missed[id]) if (mask[missed[id]]) gone.push_back(id);
      foreach (gone[i]) missed.delete(gone[i]);
    endfunction

    function int outstanding_misses();
      return missed.size();
    endfunction

    // the lanes of one cycle
    function void step(output bit [LOAD_LANES-1:0] load_valid, output bit [LOAD_LANES*TAG_W-1:0] load_tag, output bit [LOAD_LANES-1:0] load_poison,
                       output bit [PORTS-1:0] defer_valid, output bit [PORTS*DEFER_W-1:0] defer_uop);
      int lane;
      load_valid = '0;
      load_tag = '0;
      load_poison = '0;
      defer_valid = '0;
      defer_uop = '0;

      // deferrals in issue order, one a port
      for (int p = 0; p < PORTS; p++) begin
        while (deferrals[p].size() > 0 && (!model.ops.exists(deferrals[p][0].id) || model.ops[deferrals[p][0].id].state != OP_POISONED)) void'(deferrals[p].pop_front());
        if (deferrals[p].size() > 0 && deferrals[p][0].due <= model.cycle) begin
          biq_op op;
          op = model.ops[deferrals[p][0].id];
          void'(deferrals[p].pop_front());
          defer_valid[p] = 1;
          defer_uop[p*DEFER_W +: DEFER_W] = deferral_word(op);
          deferrals_sent++;
        end
      end

      // load returns, the oldest due first
      lane = 0;
      for (int i = 0; i < loads.size() && lane < LOAD_LANES; i++) begin
        if (loads[i].due > model.cycle) continue;
        load_valid[lane] = 1;
        load_tag[lane*TAG_W +: TAG_W] = loads[i].tag;
        returned_at[loads[i].tag] = model.cycle;
        load_poison[lane] = loads[i].poison;
        if (loads[i].poison) begin
          load_return_t l;
          l = loads[i];
          l.poison = 0;
          l.due = hold_clean ? 64'h7FFF_FFFF_FFFF_FFFF : model.cycle + rng.range(clean_delay_min, clean_delay_max);
          loads.push_back(l);
        end else begin
          if (missed.exists(loads[i].id)) missed.delete(loads[i].id);
          last_clean = model.cycle;
        end
        loads.delete(i);
        i--;
        lane++;
      end
    endfunction

    // send the held clean return of one load now
    function void release_clean_of(int id);
      foreach (loads[i]) if (loads[i].id == id && !loads[i].poison && loads[i].due > model.cycle + 1000) loads[i].due = model.cycle + rng.range(1, 4);
    endfunction

    // put the held clean return of one load at the pins in exactly one cycle
    function bit release_clean_at(int id, longint due);
      foreach (loads[i]) begin
        if (loads[i].id == id && !loads[i].poison && loads[i].due > model.cycle + 1000) begin
          loads[i].due = due;
          return 1;
        end
      end
      return 0;
    endfunction

    // send every held clean return now
    function void release_clean();
      hold_clean = 0;
      foreach (loads[i]) if (!loads[i].poison && loads[i].due > model.cycle + 1000) loads[i].due = model.cycle + rng.range(1, 4);
    endfunction
  endclass

  class retire_agent;
    biq_model model;
    biq_rng   rng;
    execution_agent execution;
    bit  auto_miss;
    int  miss_gap_min;
    int  miss_gap_max;
    int  restore_percent_x10;    // restores per thousand cycles
    int  both_percent;
    longint next_miss;
    bit [CHECKPOINTS-1:0] directed_restore;
    bit  directed_miss;
    bit  allow_outstanding;   // a miss return that leaves another miss outstanding

    function new(biq_model model, biq_rng rng, execution_agent execution);
      this.model = model;
      this.rng = rng;
      this.execution = execution;
      reset();
    endfunction

    function void reset();
      auto_miss = 0;
      miss_gap_min = 4;
      miss_gap_max = 30;
      restore_percent_x10 = 0;
      both_percent = 20;
      next_miss = -1;
      directed_restore = '0;
      directed_miss = 0;
      allow_outstanding = 0;
    endfunction

    function void step(bit current_ckpt, output bit [CHECKPOINTS-1:0] restore, output bit miss);
      restore = directed_restore;
      miss = directed_miss;
      directed_restore = '0;
      directed_miss = 0;

      // a miss return only after every missed load was broadcast clean
      if (auto_miss && model.deferred_ops() > 0 && execution.outstanding_misses() == 0 && execution.last_clean < model.cycle) begin
        if (next_miss < 0) next_miss = model.cycle + rng.range(miss_gap_min, miss_gap_max);
        if (model.cycle >= next_miss) begin
          miss = 1;
          next_miss = -1;
        end
      end
      if (miss && execution.outstanding_misses() != 0 && !allow_outstanding) begin
        $display("ERROR cycle %0d: bench: miss return with a missed load outstanding", model.cycle);
        model.errors++;
      end
      if (restore_percent_x10 > 0 && rng.below(1000) < restore_percent_x10) begin
        restore[current_ckpt] = 1;
        if (rng.chance(both_percent)) restore = '1;
      end
    endfunction
  endclass

endpackage
