// Sub-queue of one issue port: entries, wakeup, select, payload and issue register.
// Each entry compares its two source tags against the port's six wakeup buses
// every cycle, and the oldest entry whose sources are ready and whose broadcast
// cycle is free wins the select, unless a re-inserted op of the port takes it.
// The winner's payload is read from the two payload macros, and the op reaches
// the issue register three cycles after its select.
module biq_subqueue
  import biq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  mbist_bus_t                        bist,
  input  logic [CHECKPOINTS-1:0]            restore_apply,
  input  logic                              miss_apply,
  input  logic                              defer_disable,
  input  logic                              space_ok,

  // entry write from dispatch
  input  logic                              write_valid,
  input  logic [PAYLOAD_W-1:0]              write_payload,
  input  logic [1:0][TAG_W-1:0]             write_source_tag,
  input  logic [1:0]                        write_source_valid,
  input  logic [1:0][1:0]                   write_source_state,
  input  logic                              write_ckpt,
  input  logic [1:0]                        write_latency,

  // wakeup buses: this port's own grant bus and the copies of the others
  input  logic [PORTS-1:0]                  wake_grant_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]       wake_grant_tag,
  input  logic [PORTS-1:0]                  wake_grant_poison,
  input  logic [LOAD_LANES-1:0]             wake_load_valid,
  input  logic [LOAD_LANES-1:0][TAG_W-1:0]  wake_load_tag,
  input  logic [LOAD_LANES-1:0]             wake_load_poison,

  // re-insertion queue
  input  logic                              reinsert_request,
  input  logic [TAG_W-1:0]                  reinsert_dest,
  input  logic                              reinsert_poison,
  input  logic                              reinsert_ckpt,
  input  logic [1:0]                        reinsert_wait,
  input  logic [ISSUE_W-1:0]                reinsert_word,
  output logic                              booked_one,
  output logic                              booked_two,

  // grant register and bus
  output logic                              grant_valid,
  output logic                              grant_poison,
  output logic                              grant_ckpt,
  output logic                              bus_valid,
  output logic [TAG_W-1:0]                  bus_tag,
  output logic                              bus_poison,
  output logic                              bus_ckpt,

  // credits and state
  output logic [CREDIT_W-1:0]               freed_count,
  output logic                              queue_empty,
  output logic                              pipeline_busy,
  output logic [1:0]                        reinsert_pending,

  // issue port
  output logic                              issue_valid,
  output logic [ISSUE_W-1:0]                issue_word,
  output logic [1:0]                        payload_fail
);

  localparam int INDEX_W = $clog2(ENTRIES);

  // entry state
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0]               selected;
  logic [ENTRIES-1:0][1:0][1:0]     source_state;
  logic [ENTRIES-1:0]               entry_ckpt;
  logic [ENTRIES-1:0][1:0]          entry_latency;
  logic [ENTRIES-1:0][TAG_W-1:0]    entry_dest;
  logic [ENTRIES-1:0]               entry_dest_valid;
  logic [ENTRIES-1:0][1:0][TAG_W-1:0] source_tag;
  logic [ENTRIES-1:0][1:0]          source_valid;

  // allocation: lowest free entry
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] allocate;

  assign free     = ~entry_valid;
  assign allocate = write_valid ? (free & (~free + 1'b1)) : '0;

  // fields written once, clocked only on allocation
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             entry_clk;
    logic             ckpt_q;
    logic [1:0]       latency_q;
    logic [TAG_W-1:0] dest_q;
    logic             dest_valid_q;
    logic [1:0][TAG_W-1:0] source_tag_q;
    logic [1:0]       source_valid_q;

    biq_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ckpt_q         <= write_ckpt;
      latency_q      <= write_latency;
      dest_q         <= write_payload[PL_DEST_LSB +: TAG_W];
      dest_valid_q   <= write_payload[PL_DEST_VALID];
      source_tag_q   <= write_source_tag;
      source_valid_q <= write_source_valid;
    end

    assign entry_ckpt[e]       = ckpt_q;
    assign entry_latency[e]    = latency_q;
    assign entry_dest[e]       = dest_q;
    assign entry_dest_valid[e] = dest_valid_q;
    assign source_tag[e]       = source_tag_q;
    assign source_valid[e]     = source_valid_q;
  end

  // write path sees this port's own grant bus of the same cycle
  logic [1:0][1:0] write_state;

  for (genvar s = 0; s < 2; s++) begin : g_write_wake
    biq_source_wakeup u_wake (
      .tag          (write_source_tag[s]),
      .state        (write_source_state[s]),
      .grant_valid  ({{(PORTS-1){1'b0}}, bus_valid}),
      .grant_tag    ({{(PORTS-1){{TAG_W{1'b0}}}}, bus_tag}),
      .grant_poison ({{(PORTS-1){1'b0}}, bus_poison}),
      .load_valid   ('0),
      .load_tag     ('0),
      .load_poison  ('0),
      .miss_apply   (miss_apply),
      .state_next   (write_state[s])
    );
  end

  // wakeup
  logic [ENTRIES-1:0][1:0][1:0] woken_state;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_wake
    for (genvar s = 0; s < 2; s++) begin : g_source
      biq_source_wakeup u_wake (
        .tag          (source_tag[e][s]),
        .state        (source_state[e][s]),
        .grant_valid  (wake_grant_valid),
        .grant_tag    (wake_grant_tag),
        .grant_poison (wake_grant_poison),
        .load_valid   (wake_load_valid),
        .load_tag     (wake_load_tag),
        .load_poison  (wake_load_poison),
        .miss_apply   (miss_apply),
        .state_next   (woken_state[e][s])
      );
    end
  end

  // requests
  logic [ENTRIES-1:0]      entry_ready;
  logic [ENTRIES-1:0]      entry_poison;
  logic [ENTRIES-1:0][1:0] entry_wait;
  logic [ENTRIES-1:0]      request;
  logic [ENTRIES-1:0]      restore_hit;
  logic [ENTRIES-1:0]      entry_sends;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_ready[e]  = 1'b1;
      entry_poison[e] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        entry_ready[e]  = entry_ready[e] & (~source_valid[e][s] | (woken_state[e][s] != SB_NOT_READY));
        entry_poison[e] = entry_poison[e] | (source_valid[e][s] & woken_state[e][s][1]);
      end

      // cycles from select to broadcast, 0 for none
      if (!entry_dest_valid[e]) begin
        entry_wait[e] = 2'd0;
      end else if (entry_latency[e] == LAT_LOAD) begin
        entry_wait[e] = {1'b0, entry_poison[e]};
      end else begin
        entry_wait[e] = entry_latency[e] + 2'd1;
      end

      restore_hit[e] = restore_apply[entry_ckpt[e]];

      // broadcasts in the cycle after its select, unless cancelled or silenced
      entry_sends[e] = (entry_wait[e] == 2'd1) & ~restore_hit[e] & ~(entry_poison[e] & miss_apply);

      request[e] = entry_valid[e] & ~selected[e] & entry_ready[e]
                 & ~((entry_wait[e] == 2'd1) & booked_one)
                 & ~((entry_wait[e] == 2'd2) & booked_two)
                 & ~(entry_poison[e] & (~space_ok | defer_disable));
    end
  end

  // oldest request
  logic [ENTRIES-1:0] oldest;

  biq_age_matrix #(
    .N (ENTRIES)
  ) u_age (
    .clk      (clk),
    .allocate (allocate),
    .request  (request),
    .grant    (oldest)
  );

  // A ready re-inserted op takes the select ahead of every entry.
  logic [ENTRIES-1:0] queue_select;
  logic               queue_wins;
  logic [TAG_W-1:0]   oldest_dest;
  logic               oldest_poison;
  logic               oldest_ckpt;
  logic [1:0]         oldest_wait;

  assign queue_select = reinsert_request ? '0 : oldest;
  assign queue_wins   = |request & ~reinsert_request;

  always_comb begin
    oldest_dest   = '0;
    oldest_poison = 1'b0;
    oldest_ckpt   = 1'b0;
    oldest_wait   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      oldest_dest   = oldest_dest | ({TAG_W{oldest[e]}} & entry_dest[e]);
      oldest_poison = oldest_poison | (oldest[e] & entry_poison[e]);
      oldest_ckpt   = oldest_ckpt | (oldest[e] & entry_ckpt[e]);
      oldest_wait   = oldest_wait | ({2{oldest[e]}} & entry_wait[e]);
    end
  end

  // Broadcast of the next cycle when the winner is a one-cycle op. The send
  // bit is folded into the winner mux, so the grant bus register gets it no
  // later than the grant register gets the destination.
  logic [TAG_W-1:0] oldest_bus_tag;
  logic             oldest_bus_poison;
  logic             oldest_bus_ckpt;
  logic             oldest_sends;
  logic             reinsert_sends;

  always_comb begin
    oldest_bus_tag    = '0;
    oldest_bus_poison = 1'b0;
    oldest_bus_ckpt   = 1'b0;
    oldest_sends      = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      oldest_bus_tag    = oldest_bus_tag | ({TAG_W{oldest[e] & entry_sends[e]}} & entry_dest[e]);
      oldest_bus_poison = oldest_bus_poison | (oldest[e] & entry_sends[e] & entry_poison[e]);
      oldest_bus_ckpt   = oldest_bus_ckpt | (oldest[e] & entry_sends[e] & entry_ckpt[e]);
      oldest_sends      = oldest_sends | (oldest[e] & entry_sends[e]);
    end
  end

  assign reinsert_sends = (reinsert_wait == 2'd1) & ~restore_apply[reinsert_ckpt] & ~(reinsert_poison & miss_apply);

  // grant register and broadcasts
  biq_booking u_booking (
    .clk           (clk),
    .reset         (reset),
    .restore_apply (restore_apply),
    .miss_apply    (miss_apply),
    .select_valid  (reinsert_request | queue_wins),
    .select_dest   (reinsert_request ? reinsert_dest : oldest_dest),
    .select_poison (reinsert_request ? reinsert_poison : oldest_poison),
    .select_ckpt   (reinsert_request ? reinsert_ckpt : oldest_ckpt),
    .select_wait   (reinsert_request ? reinsert_wait : oldest_wait),
    .send_valid    (reinsert_request ? reinsert_sends : oldest_sends),
    .send_tag      (reinsert_request ? ({TAG_W{reinsert_sends}} & reinsert_dest) : oldest_bus_tag),
    .send_poison   (reinsert_request ? (reinsert_sends & reinsert_poison) : oldest_bus_poison),
    .send_ckpt     (reinsert_request ? (reinsert_sends & reinsert_ckpt) : oldest_bus_ckpt),
    .grant_valid   (grant_valid),
    .grant_poison  (grant_poison),
    .grant_ckpt    (grant_ckpt),
    .booked_one    (booked_one),
    .booked_two    (booked_two),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_poison    (bus_poison),
    .bus_ckpt      (bus_ckpt)
  );

  logic grant_reinsert;

  always_ff @(posedge clk) begin
    grant_reinsert <= reinsert_request;
  end

  // entry valid bits: freed one cycle after select, or by a restore
  logic [ENTRIES-1:0] freed;

  assign freed = entry_valid & (selected | restore_hit);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      selected    <= '0;
    end else begin
      entry_valid <= allocate | (entry_valid & ~freed);
      selected    <= queue_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < 2; s++) begin
        source_state[e][s] <= allocate[e] ? write_state[s] : woken_state[e][s];
      end
    end
  end

  always_comb begin
    freed_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      freed_count = freed_count + CREDIT_W'(freed[e]);
    end
  end

  assign queue_empty = ~|entry_valid;

  // payload macros
  function automatic logic [INDEX_W-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index = index | ({INDEX_W{onehot[e]}} & INDEX_W'(e));
    end
    return index;
  endfunction

  logic [1:0][45:0] payload_read;

  for (genvar h = 0; h < 2; h++) begin : g_payload
    biq_payload_ram #(
      .DEPTH (ENTRIES)
    ) u_payload (
      .clk   (clk),
      .bist  (bist),
      .wen   (write_valid),
      .waddr (encode(allocate)),
      .wdata (write_payload[46*h +: 46]),
      .ren   (queue_wins),
      .raddr (encode(queue_select)),
      .rdata (payload_read[h]),
      .fail  (payload_fail[h])
    );
  end

  // side fields of the granted entry, one cycle after select
  logic                  side_valid;
  logic                  side_reinsert;
  logic [1:0][TAG_W-1:0] side_source_tag;
  logic [1:0]            side_source_valid;
  logic                  side_poison;
  logic [1:0]            side_latency;
  logic                  side_ckpt;
  logic [1:0][TAG_W-1:0] granted_source_tag;
  logic [1:0]            granted_source_valid;
  logic [1:0]            granted_latency;
  logic                  side_clk;

  always_comb begin
    granted_source_tag   = '0;
    granted_source_valid = '0;
    granted_latency      = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      granted_source_tag   = granted_source_tag | ({2*TAG_W{selected[e]}} & source_tag[e]);
      granted_source_valid = granted_source_valid | ({2{selected[e]}} & source_valid[e]);
      granted_latency      = granted_latency | ({2{selected[e]}} & entry_latency[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      side_valid <= 1'b0;
    end else begin
      side_valid <= grant_valid & ~restore_apply[grant_ckpt];
    end
  end

  biq_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_reinsert     <= grant_reinsert;
    side_source_tag   <= granted_source_tag;
    side_source_valid <= granted_source_valid;
    side_poison       <= grant_poison;
    side_latency      <= granted_latency;
    side_ckpt         <= grant_ckpt;
  end

  // issue register
  logic               issue_load;
  logic [ISSUE_W-1:0] queue_word;
  logic               issue_clk;

  assign issue_load = side_valid & ~restore_apply[side_ckpt];

  always_comb begin
    queue_word = '0;
    queue_word[PAYLOAD_W-1:0]           = {payload_read[1], payload_read[0]};
    queue_word[IW_SRC1_LSB +: TAG_W]    = side_source_tag[0];
    queue_word[IW_SRC1_VALID]           = side_source_valid[0];
    queue_word[IW_SRC2_LSB +: TAG_W]    = side_source_tag[1];
    queue_word[IW_SRC2_VALID]           = side_source_valid[1];
    queue_word[IW_LAT_LSB +: 2]         = side_latency;
    queue_word[IW_CKPT]                 = side_ckpt;
    queue_word[IW_USE_LSB +: 2]         = USE_NONE;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_load;
    end
  end

  biq_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // a re-inserted op takes its poison from the select, like a sub-queue op
  logic [ISSUE_W-1:0] issue_next;

  always_comb begin
    issue_next            = side_reinsert ? reinsert_word : queue_word;
    issue_next[IW_POISON] = side_poison;
  end

  always_ff @(posedge issue_clk) begin
    issue_word <= issue_next;
  end

  assign pipeline_busy = grant_valid | side_valid | issue_valid;

  // Re-inserted ops selected clean and not yet at the issue register. One
  // selected poisoned is counted by its reservation instead.
  logic grant_pending;
  logic side_pending;

  assign grant_pending    = grant_valid & grant_reinsert & ~grant_poison;
  assign side_pending     = side_valid & side_reinsert & ~side_poison;
  assign reinsert_pending = 2'(grant_pending) + 2'(side_pending);

  // an accepted lane always finds a free entry
  a_entry_free: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !write_valid || (free != '0));

endmodule
