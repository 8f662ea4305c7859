// Re-insertion queue of one bank pair: the oldest buffer slots, held in flops.
// An entry filled from the banks looks up its waiting tag, and its second tag
// for operand kind 2, in the scoreboard in the next cycle, and from then on
// tracks both sources like a sub-queue entry. Only the oldest entry may go, so
// the buffer's slots are freed in FIFO order. It requests its port's select
// once the running drain covers it and its sources are ready, poisoned or not,
// and a poisoned one goes back to the buffer through execution. An oldest entry
// that has waited four cycles for a source goes round the same way, silently,
// and the drain covers everything in the pair again. The winner's word goes
// through two stages so that it meets the issue register in the same cycle as a
// payload read would.
module biq_reinsert_queue
  import biq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [CHECKPOINTS-1:0]            restore_apply,
  input  logic                              miss_apply,
  input  logic                              cover_apply,

  // slot read from the banks
  input  logic                              land_valid,
  input  logic                              land_covered,
  input  logic                              land_cleared,
  input  logic [DEFER_W-1:0]                land_word,

  // scoreboard look-ups of the entry filled in the previous cycle
  output logic [1:0][TAG_W-1:0]             lookup_tag,
  input  logic [1:0][1:0]                   lookup_state,

  // wakeup buses
  input  logic [PORTS-1:0]                  wake_grant_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]       wake_grant_tag,
  input  logic [PORTS-1:0]                  wake_grant_poison,
  input  logic [LOAD_LANES-1:0]             wake_load_valid,
  input  logic [LOAD_LANES-1:0][TAG_W-1:0]  wake_load_tag,
  input  logic [LOAD_LANES-1:0]             wake_load_poison,
  input  logic                              booked_one,
  input  logic                              booked_two,

  // select
  output logic                              request,
  output logic [TAG_W-1:0]                  select_dest,
  output logic                              select_poison,
  output logic                              select_ckpt,
  output logic [1:0]                        select_wait,
  output logic                              rotated,
  output logic [ISSUE_W-1:0]                issue_word,

  // occupancy for the bank reads
  output logic [2:0]                        entry_count,
  output logic [2:0]                        pop_count,
  output logic                              covered_any,
  output logic                              occupied,
  output logic                              holds_live
);

  localparam int N = 4;

  logic [N-1:0]              entry_valid;
  logic [N-1:0]              fresh;
  logic [N-1:0]              covered;
  logic [N-1:0]              cleared;
  logic [N-1:0][1:0][1:0]    state;
  logic [N-1:0][DEFER_W-1:0] entry_word;

  // fill the lowest free entry
  logic [N-1:0] free;
  logic [N-1:0] allocate;

  assign free     = ~entry_valid;
  assign allocate = land_valid ? (free & (~free + 1'b1)) : '0;

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic               entry_clk;
    logic [DEFER_W-1:0] word_q;

    biq_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= land_word;
    end

    assign entry_word[e] = word_q;
  end

  // look-up of the fresh entry
  always_comb begin
    lookup_tag = '0;
    for (int e = 0; e < N; e++) begin
      lookup_tag[0] = lookup_tag[0] | ({TAG_W{fresh[e]}} & entry_word[e][FW_WAIT_LSB +: TAG_W]);
      lookup_tag[1] = lookup_tag[1] | ({TAG_W{fresh[e]}} & entry_word[e][FW_OPERAND_LSB +: TAG_W]);
    end
  end

  // Wakeup: source 0 is the waiting tag, source 1 the second tag of kind 2.
  // Requests take the held state only, which keeps the look-up of a fresh
  // entry out of the select path.
  logic [N-1:0][1:0][TAG_W-1:0] wake_tag;
  logic [N-1:0][1:0][1:0]       wake_state;
  logic [N-1:0][1:0][1:0]       woken_state;
  logic [N-1:0][1:0][1:0]       request_state;
  logic [N-1:0][1:0]            source_valid;

  for (genvar e = 0; e < N; e++) begin : g_wake
    assign wake_tag[e][0] = entry_word[e][FW_WAIT_LSB +: TAG_W];
    assign wake_tag[e][1] = entry_word[e][FW_OPERAND_LSB +: TAG_W];

    assign source_valid[e][0] = 1'b1;
    assign source_valid[e][1] = entry_word[e][FW_KIND_LSB +: 2] == KIND_TAG;

    for (genvar s = 0; s < 2; s++) begin : g_source
      assign wake_state[e][s] = fresh[e] ? lookup_state[s] : state[e][s];

      biq_source_wakeup u_wake (
        .tag          (wake_tag[e][s]),
        .state        (wake_state[e][s]),
        .grant_valid  (wake_grant_valid),
        .grant_tag    (wake_grant_tag),
        .grant_poison (wake_grant_poison),
        .load_valid   (wake_load_valid),
        .load_tag     (wake_load_tag),
        .load_poison  (wake_load_poison),
        .miss_apply   (miss_apply),
        .state_next   (woken_state[e][s])
      );

      biq_source_wakeup u_request_wake (
        .tag          (wake_tag[e][s]),
        .state        (state[e][s]),
        .grant_valid  (wake_grant_valid),
        .grant_tag    (wake_grant_tag),
        .grant_poison (wake_grant_poison),
        .load_valid   (wake_load_valid),
        .load_tag     (wake_load_tag),
        .load_poison  (wake_load_poison),
        .miss_apply   (miss_apply),
        .state_next   (request_state[e][s])
      );
    end
  end

  // Only the oldest entry may go, so the buffer frees its slots in order and
  // the space count needs no record of holes.
  logic [N-1:0] oldest;

  biq_age_matrix #(
    .N (N)
  ) u_age (
    .clk      (clk),
    .allocate (allocate),
    .request  (entry_valid),
    .grant    (oldest)
  );

  // Age order for the cleared entries. A cleared entry leaves together with
  // every other cleared entry that no live entry is older than, so the
  // cleared slots between two live ops stay in the span as before.
  logic [N-1:0][N-1:0] older_than;
  logic [N-1:0]        clearing;
  logic [N-1:0]        live;

  for (genvar e = 0; e < N; e++) begin : g_older
    for (genvar j = 0; j < N; j++) begin : g_other
      if (j == e) begin : g_self
        assign older_than[e][j] = 1'b0;
      end else begin : g_pair
        always_ff @(posedge clk) begin
          if (allocate[e]) begin
            older_than[e][j] <= entry_valid[j];
          end else if (allocate[j]) begin
            older_than[e][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      clearing[e] = entry_valid[e] & (cleared[e] | restore_apply[entry_word[e][FW_CKPT]]);
      live[e]     = entry_valid[e] & ~clearing[e];
    end
  end

  // requests
  logic [N-1:0]      entry_covered;
  logic [N-1:0]      entry_ready;
  logic [N-1:0]      entry_poison;
  logic [N-1:0]      held_ready;
  logic [N-1:0]      held_grant_poison;
  logic [N-1:0][1:0] entry_wait;
  logic [N-1:0]      restore_hit;
  logic [N-1:0]      requesting;
  logic [N-1:0]      rotate;
  logic [N-1:0]      sure;
  logic [N-1:0]      leaving;
  logic              rotation_due;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      entry_covered[e]     = covered[e] | cover_apply;
      entry_ready[e]       = 1'b1;
      entry_poison[e]      = 1'b0;
      held_ready[e]        = 1'b1;
      held_grant_poison[e] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        entry_ready[e]       = entry_ready[e] & (~source_valid[e][s] | (request_state[e][s] != SB_NOT_READY));
        entry_poison[e]      = entry_poison[e] | (source_valid[e][s] & request_state[e][s][1]);
        held_ready[e]        = held_ready[e] & (~source_valid[e][s] | (state[e][s] != SB_NOT_READY));
        held_grant_poison[e] = held_grant_poison[e] | (source_valid[e][s] & (state[e][s] == SB_GRANT_POISON));
      end

      // cycles from select to the broadcast its class needs, 0 for none
      if (!entry_word[e][PL_DEST_VALID]) begin
        entry_wait[e] = 2'd0;
      end else if (entry_word[e][FW_LAT_LSB +: 2] == LAT_LOAD) begin
        entry_wait[e] = {1'b0, entry_poison[e]};
      end else begin
        entry_wait[e] = entry_word[e][FW_LAT_LSB +: 2] + 2'd1;
      end

      restore_hit[e] = restore_apply[entry_word[e][FW_CKPT]];
      rotate[e]      = oldest[e] & ~fresh[e] & ~cleared[e] & ~restore_hit[e] & entry_covered[e]
                     & ~entry_ready[e] & rotation_due;
      requesting[e]  = (oldest[e] & ~fresh[e] & ~cleared[e] & ~restore_hit[e] & entry_covered[e]
                     & entry_ready[e]) | rotate[e];
      leaving[e]     = clearing[e] & ~|(live & older_than[e]);

      // Ready at the start of the cycle stays ready, except grant poison under
      // the miss-return update. Once a rotation is due, the entry goes whatever
      // its sources do. CONTROL.defer_disable does not hold these entries,
      // because a head held for a clean source can wait for a producer that
      // was re-deferred behind it.
      sure[e] = oldest[e] & ~fresh[e] & ~cleared[e] & ~restore_hit[e] & entry_covered[e]
              & ((held_ready[e] & ~(held_grant_poison[e] & miss_apply)) | rotation_due);
    end
  end

  // Cycles the covered oldest entry has waited for a source. Four cover a
  // producer selected just before it, whose broadcast may slide to three
  // cycles after its select and reach another port one cycle later.
  localparam int ROTATE_AFTER = 4;

  logic       head_waits;
  logic [2:0] head_wait_count;

  assign head_waits   = |(oldest & ~fresh & ~cleared & ~restore_hit & entry_covered & ~entry_ready) & ~|rotate;
  assign rotation_due = head_wait_count == 3'(ROTATE_AFTER);

  always_ff @(posedge clk) begin
    if (reset || !head_waits) begin
      head_wait_count <= '0;
    end else if (!rotation_due) begin
      head_wait_count <= head_wait_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotated <= 1'b0;
    end else begin
      rotated <= |rotate;
    end
  end

  assign request = |requesting;

  // The oldest entry books the first free bus cycle from the one its class
  // needs. Cycle three is never booked, so a re-inserted op never waits for
  // the bus.
  logic [1:0] needed_wait;

  always_comb begin
    select_dest   = '0;
    select_poison = 1'b0;
    select_ckpt   = 1'b0;
    needed_wait   = '0;
    for (int e = 0; e < N; e++) begin
      select_dest   = select_dest | ({TAG_W{oldest[e]}} & entry_word[e][PL_DEST_LSB +: TAG_W]);
      select_poison = select_poison | (oldest[e] & (entry_poison[e] | rotate[e]));
      select_ckpt   = select_ckpt | (oldest[e] & entry_word[e][FW_CKPT]);
      needed_wait   = needed_wait | ({2{oldest[e]}} & entry_wait[e]);
    end
  end

  // a rotation broadcasts nothing
  always_comb begin
    select_wait = needed_wait;
    if (|rotate) begin
      select_wait = 2'd0;
    end else if (needed_wait == 2'd1 && booked_one) begin
      select_wait = booked_two ? 2'd3 : 2'd2;
    end else if (needed_wait == 2'd2 && booked_two) begin
      select_wait = 2'd3;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      fresh       <= '0;
    end else begin
      entry_valid <= allocate | (entry_valid & ~requesting & ~leaving);
      fresh       <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      covered[e] <= allocate[e] ? (land_covered | cover_apply) : entry_covered[e];
      cleared[e] <= allocate[e] ? land_cleared : (cleared[e] | restore_hit[e]);
      state[e]   <= woken_state[e];
    end
  end

  // Places freed for sure in this cycle. Every cleared entry leaves at once,
  // not only the oldest, so cleared slots never queue behind each other.
  always_comb begin
    pop_count = 3'(|sure);
    for (int e = 0; e < N; e++) begin
      pop_count = pop_count + 3'(leaving[e]);
    end
  end

  a_pop_sure: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(|sure) || request);

  always_comb begin
    entry_count = '0;
    for (int e = 0; e < N; e++) begin
      entry_count = entry_count + 3'(entry_valid[e]);
    end
  end

  assign covered_any = |(entry_valid & covered & ~cleared);
  assign occupied    = |entry_valid;
  assign holds_live  = |live;

  // winner's word, timed like a payload read
  logic               stage1_loaded;
  logic [DEFER_W-1:0] stage1_word;
  logic [DEFER_W-1:0] stage2_word;
  logic [DEFER_W-1:0] winner_word;
  logic               stage1_clk;
  logic               stage2_clk;

  always_comb begin
    winner_word = '0;
    for (int e = 0; e < N; e++) begin
      winner_word = winner_word | ({DEFER_W{requesting[e]}} & entry_word[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_loaded <= 1'b0;
    end else begin
      stage1_loaded <= request;
    end
  end

  biq_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  biq_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_loaded),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_word <= winner_word;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_word <= stage1_word;
  end

  // rebuilt issue word
  logic [1:0]         kind;
  logic               position;
  logic [TAG_W-1:0]   waiting_tag;
  logic [TAG_W-1:0]   other_tag;
  logic               other_valid;
  logic [1:0][TAG_W-1:0] rebuilt_tag;
  logic [1:0]         rebuilt_valid;

  assign kind        = stage2_word[FW_KIND_LSB +: 2];
  assign position    = stage2_word[FW_WAIT_POS];
  assign waiting_tag = stage2_word[FW_WAIT_LSB +: TAG_W];
  assign other_valid = (kind == KIND_TAG);
  assign other_tag   = other_valid ? stage2_word[FW_OPERAND_LSB +: TAG_W] : '0;

  assign rebuilt_tag[0]   = position ? other_tag : waiting_tag;
  assign rebuilt_tag[1]   = position ? waiting_tag : other_tag;
  assign rebuilt_valid[0] = position ? other_valid : 1'b1;
  assign rebuilt_valid[1] = position ? 1'b1 : other_valid;

  always_comb begin
    issue_word = '0;
    issue_word[PAYLOAD_W-1:0]        = stage2_word[PAYLOAD_W-1:0];
    issue_word[IW_SRC1_LSB +: TAG_W] = rebuilt_tag[0];
    issue_word[IW_SRC1_VALID]        = rebuilt_valid[0];
    issue_word[IW_SRC2_LSB +: TAG_W] = rebuilt_tag[1];
    issue_word[IW_SRC2_VALID]        = rebuilt_valid[1];
    issue_word[IW_LAT_LSB +: 2]      = stage2_word[FW_LAT_LSB +: 2];
    issue_word[IW_CKPT]              = stage2_word[FW_CKPT];
    if (kind == KIND_VALUE) begin
      issue_word[IW_OPERAND_LSB +: OPERAND_W] = stage2_word[FW_OPERAND_LSB +: OPERAND_W];
      issue_word[IW_USE_LSB +: 2]             = position ? USE_SRC1 : USE_SRC2;
    end
  end

endmodule
