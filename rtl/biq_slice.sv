// One port of the block: sub-queue, bank pair and re-insertion queue
module biq_slice
  import biq_pkg::*;
#(
  parameter int PORT    = 0,
  parameter int ENTRIES = 32
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  mbist_bus_t                        bist_in,
  input  logic [CHECKPOINTS-1:0]            restore_east,
  input  logic                              miss_east,
  input  logic                              defer_disable_in,

  // every port's grant bus, and the load lanes as registered at the pins
  input  logic [PORTS-1:0]                  grant_bus_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]       grant_bus_tag,
  input  logic [PORTS-1:0]                  grant_bus_poison,
  input  logic [PORTS-1:0]                  grant_bus_ckpt,
  input  logic [LOAD_LANES-1:0]             load_pin_valid,
  input  logic [LOAD_LANES-1:0][TAG_W-1:0]  load_pin_tag,
  input  logic [LOAD_LANES-1:0]             load_pin_poison,

  // entry write from dispatch
  input  logic                              write_valid,
  input  logic [PAYLOAD_W-1:0]              write_payload,
  input  logic [1:0][TAG_W-1:0]             write_source_tag,
  input  logic [1:0]                        write_source_valid,
  input  logic [1:0][1:0]                   write_source_state,
  input  logic                              write_ckpt,
  input  logic [1:0]                        write_latency,

  // deferral lane
  input  logic                              defer_valid,
  input  logic [DEFER_W-1:0]                defer_word,

  // scoreboard look-ups for the re-insertion queue
  output logic [1:0][TAG_W-1:0]             lookup_tag,
  input  logic [1:0][1:0]                   lookup_state,

  // this port's grant bus
  output logic                              bus_valid,
  output logic [TAG_W-1:0]                  bus_tag,
  output logic                              bus_poison,
  output logic                              bus_ckpt,

  // issue port
  output logic                              issue_valid,
  output logic [ISSUE_W-1:0]                issue_word,

  // credits, state and events
  output logic [CREDIT_W-1:0]               freed_count,
  output logic                              queue_empty,
  output logic                              pair_empty,
  output logic                              drain_active,
  output logic                              slice_idle,
  output logic                              defer_event,
  output logic                              defer_drop,
  output logic [5:0]                        bank_fail,
  output logic [1:0]                        payload_fail
);

  // slice registers: MBIST bus, restore, miss return, mode bit
  mbist_bus_t             bist;
  logic [CHECKPOINTS-1:0] restore_apply;
  logic                   miss_apply;
  logic                   defer_disable;

  always_ff @(posedge clk) begin
    bist <= bist_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      restore_apply <= '0;
      miss_apply    <= 1'b0;
      defer_disable <= 1'b0;
    end else begin
      restore_apply <= restore_east;
      miss_apply    <= miss_east;
      defer_disable <= defer_disable_in;
    end
  end

  // Copies of the other ports' grant buses. A restore clears the broadcasts of
  // its checkpoint, and the miss-return update the poisoned ones.
  logic [PORTS-1:0]            grant_copy_valid;
  logic [PORTS-1:0][TAG_W-1:0] grant_copy_tag;
  logic [PORTS-1:0]            grant_copy_poison;

  for (genvar i = 0; i < PORTS; i++) begin : g_copy
    if (i == PORT) begin : g_own
      assign grant_copy_valid[i]  = 1'b0;
      assign grant_copy_tag[i]    = '0;
      assign grant_copy_poison[i] = 1'b0;
    end else begin : g_other
      always_ff @(posedge clk) begin
        if (reset) begin
          grant_copy_valid[i] <= 1'b0;
        end else begin
          grant_copy_valid[i] <= grant_bus_valid[i] & ~restore_apply[grant_bus_ckpt[i]] & ~(miss_apply & grant_bus_poison[i]);
        end
      end

      always_ff @(posedge clk) begin
        grant_copy_tag[i]    <= grant_bus_tag[i];
        grant_copy_poison[i] <= grant_bus_poison[i];
      end
    end
  end

  // load buses, registered again next to the slice
  logic [LOAD_LANES-1:0]            load_bus_valid;
  logic [LOAD_LANES-1:0][TAG_W-1:0] load_bus_tag;
  logic [LOAD_LANES-1:0]            load_bus_poison;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_bus_valid <= '0;
    end else begin
      load_bus_valid <= load_pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_bus_tag    <= load_pin_tag;
    load_bus_poison <= load_pin_poison;
  end

  // the six wakeup buses
  logic [PORTS-1:0]            wake_grant_valid;
  logic [PORTS-1:0][TAG_W-1:0] wake_grant_tag;
  logic [PORTS-1:0]            wake_grant_poison;

  always_comb begin
    wake_grant_valid        = grant_copy_valid;
    wake_grant_tag          = grant_copy_tag;
    wake_grant_poison       = grant_copy_poison;
    wake_grant_valid[PORT]  = bus_valid;
    wake_grant_tag[PORT]    = bus_tag;
    wake_grant_poison[PORT] = bus_poison;
  end

  // sub-queue
  logic               reinsert_request;
  logic [TAG_W-1:0]   reinsert_dest;
  logic               reinsert_poison;
  logic               reinsert_ckpt;
  logic [1:0]         reinsert_wait;
  logic [ISSUE_W-1:0] reinsert_word;
  logic               booked_one;
  logic               booked_two;
  logic               grant_valid;
  logic               grant_poison;
  logic               grant_ckpt;
  logic               space_ok;
  logic               queue_empty_now;
  logic               pipeline_busy;
  logic [1:0]         reinsert_pending;

  biq_subqueue #(
    .ENTRIES (ENTRIES)
  ) u_subqueue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .bist               (bist),
    .restore_apply      (restore_apply),
    .miss_apply         (miss_apply),
    .defer_disable      (defer_disable),
    .space_ok           (space_ok),
    .write_valid        (write_valid),
    .write_payload      (write_payload),
    .write_source_tag   (write_source_tag),
    .write_source_valid (write_source_valid),
    .write_source_state (write_source_state),
    .write_ckpt         (write_ckpt),
    .write_latency      (write_latency),
    .wake_grant_valid   (wake_grant_valid),
    .wake_grant_tag     (wake_grant_tag),
    .wake_grant_poison  (wake_grant_poison),
    .wake_load_valid    (load_bus_valid),
    .wake_load_tag      (load_bus_tag),
    .wake_load_poison   (load_bus_poison),
    .reinsert_request   (reinsert_request),
    .reinsert_dest      (reinsert_dest),
    .reinsert_poison    (reinsert_poison),
    .reinsert_ckpt      (reinsert_ckpt),
    .reinsert_wait      (reinsert_wait),
    .reinsert_word      (reinsert_word),
    .booked_one         (booked_one),
    .booked_two         (booked_two),
    .grant_valid        (grant_valid),
    .grant_poison       (grant_poison),
    .grant_ckpt         (grant_ckpt),
    .bus_valid          (bus_valid),
    .bus_tag            (bus_tag),
    .bus_poison         (bus_poison),
    .bus_ckpt           (bus_ckpt),
    .freed_count        (freed_count),
    .queue_empty        (queue_empty_now),
    .pipeline_busy      (pipeline_busy),
    .reinsert_pending   (reinsert_pending),
    .issue_valid        (issue_valid),
    .issue_word         (issue_word),
    .payload_fail       (payload_fail)
  );

  // The drain covers the whole pair again after a rotation, as after a miss
  // return, because the rotated op is written behind ops it did not cover.
  logic               rotated;
  logic               cover_apply;

  assign cover_apply = miss_apply | rotated;

  // re-insertion queue
  logic               land_valid;
  logic               land_covered;
  logic               land_cleared;
  logic [DEFER_W-1:0] land_word;
  logic [2:0]         queue_count;
  logic [2:0]         queue_pop_count;
  logic               queue_covered_any;
  logic               queue_occupied;
  logic               queue_live;

  biq_reinsert_queue u_reinsert (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .restore_apply     (restore_apply),
    .miss_apply        (miss_apply),
    .cover_apply       (cover_apply),
    .land_valid        (land_valid),
    .land_covered      (land_covered),
    .land_cleared      (land_cleared),
    .land_word         (land_word),
    .lookup_tag        (lookup_tag),
    .lookup_state      (lookup_state),
    .wake_grant_valid  (wake_grant_valid),
    .wake_grant_tag    (wake_grant_tag),
    .wake_grant_poison (wake_grant_poison),
    .wake_load_valid   (load_bus_valid),
    .wake_load_tag     (load_bus_tag),
    .wake_load_poison  (load_bus_poison),
    .booked_one        (booked_one),
    .booked_two        (booked_two),
    .request           (reinsert_request),
    .select_dest       (reinsert_dest),
    .select_poison     (reinsert_poison),
    .select_ckpt       (reinsert_ckpt),
    .select_wait       (reinsert_wait),
    .rotated           (rotated),
    .issue_word        (reinsert_word),
    .entry_count       (queue_count),
    .pop_count         (queue_pop_count),
    .covered_any       (queue_covered_any),
    .occupied          (queue_occupied),
    .holds_live        (queue_live)
  );

  // bank pair
  logic pair_empty_now;

  biq_bank_pair u_bank_pair (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .bist              (bist),
    .restore_apply     (restore_apply),
    .cover_apply       (cover_apply),
    .rotated           (rotated),
    .miss_apply        (miss_apply),
    .defer_valid       (defer_valid),
    .defer_word        (defer_word),
    .grant_valid       (grant_valid),
    .grant_poison      (grant_poison),
    .grant_ckpt        (grant_ckpt),
    .queue_count       (queue_count),
    .queue_pop_count   (queue_pop_count),
    .queue_covered_any (queue_covered_any),
    .queue_occupied    (queue_occupied),
    .queue_live        (queue_live),
    .reinsert_pending  (reinsert_pending),
    .land_valid        (land_valid),
    .land_covered      (land_covered),
    .land_cleared      (land_cleared),
    .land_word         (land_word),
    .space_ok          (space_ok),
    .pair_empty        (pair_empty_now),
    .drain_active      (drain_active),
    .defer_event       (defer_event),
    .defer_drop        (defer_drop),
    .bank_fail         (bank_fail)
  );

  // state for the register file
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_empty <= 1'b1;
      pair_empty  <= 1'b1;
      slice_idle  <= 1'b1;
    end else begin
      queue_empty <= queue_empty_now;
      pair_empty  <= pair_empty_now;
      slice_idle  <= queue_empty_now & pair_empty_now & ~pipeline_busy;
    end
  end

endmodule
