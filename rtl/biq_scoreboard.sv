// Scoreboard: the state of every physical register tag.
// Each tag holds not ready, ready, load poison or grant poison. The state is
// updated from a registered copy of every grant bus and from the load lanes
// as registered at the pins, and a dispatch that writes a tag sets it not
// ready ahead of any broadcast in the same cycle. Dispatch look-ups see the
// broadcasts that the array has not taken yet. The re-insertion look-ups, two
// for each port after the dispatch ones, see only their own port's copy,
// because their entries compare the other copies and the load bus themselves.
module biq_scoreboard
  import biq_pkg::*;
#(
  parameter int LOOKUPS          = 16,
  parameter int DISPATCH_LOOKUPS = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic [CHECKPOINTS-1:0]            restore_apply,
  input  logic                              miss_apply,

  // grant buses and load lanes
  input  logic [PORTS-1:0]                  grant_bus_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]       grant_bus_tag,
  input  logic [PORTS-1:0]                  grant_bus_poison,
  input  logic [PORTS-1:0]                  grant_bus_ckpt,
  input  logic [LOAD_LANES-1:0]             load_pin_valid,
  input  logic [LOAD_LANES-1:0][TAG_W-1:0]  load_pin_tag,
  input  logic [LOAD_LANES-1:0]             load_pin_poison,

  // destinations of this cycle's dispatch
  input  logic [LANES-1:0]                  mark_valid,
  input  logic [LANES-1:0][TAG_W-1:0]       mark_tag,

  // look-ups
  input  logic [LOOKUPS-1:0][TAG_W-1:0]     lookup_tag,
  output logic [LOOKUPS-1:0][1:0]           lookup_state
);

  // grant bus copies next to the array
  logic [PORTS-1:0]            copy_valid;
  logic [PORTS-1:0][TAG_W-1:0] copy_tag;
  logic [PORTS-1:0]            copy_poison;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_valid <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        copy_valid[i] <= grant_bus_valid[i] & ~restore_apply[grant_bus_ckpt[i]] & ~(miss_apply & grant_bus_poison[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_tag    <= grant_bus_tag;
    copy_poison <= grant_bus_poison;
  end

  // state array
  logic [REGS-1:0][1:0] tag_state;

  // one-hot decode of every update
  logic [REGS-1:0] clean_hot;
  logic [REGS-1:0] load_poison_hot;
  logic [REGS-1:0] grant_poison_hot;
  logic [REGS-1:0] mark_hot;

  always_comb begin
    clean_hot        = '0;
    load_poison_hot  = '0;
    grant_poison_hot = '0;
    mark_hot         = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (copy_valid[i] && !copy_poison[i]) begin
        clean_hot[copy_tag[i]] = 1'b1;
      end
      if (copy_valid[i] && copy_poison[i]) begin
        grant_poison_hot[copy_tag[i]] = 1'b1;
      end
    end
    for (int i = 0; i < LOAD_LANES; i++) begin
      if (load_pin_valid[i] && !load_pin_poison[i]) begin
        clean_hot[load_pin_tag[i]] = 1'b1;
      end
      if (load_pin_valid[i] && load_pin_poison[i]) begin
        load_poison_hot[load_pin_tag[i]] = 1'b1;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (mark_valid[i]) begin
        mark_hot[mark_tag[i]] = 1'b1;
      end
    end
  end

  // Broadcasts first, then the miss-return update, then dispatch.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < REGS; t++) begin
        tag_state[t] <= SB_READY;
      end
    end else begin
      for (int t = 0; t < REGS; t++) begin
        if (mark_hot[t]) begin
          tag_state[t] <= SB_NOT_READY;
        end else if (clean_hot[t]) begin
          tag_state[t] <= SB_READY;
        end else if (load_poison_hot[t]) begin
          tag_state[t] <= SB_LOAD_POISON;
        end else if (grant_poison_hot[t]) begin
          tag_state[t] <= miss_apply ? SB_NOT_READY : SB_GRANT_POISON;
        end else if (miss_apply && tag_state[t] == SB_GRANT_POISON) begin
          tag_state[t] <= SB_NOT_READY;
        end
      end
    end
  end

  // dispatch look-ups with the copies and load lanes of this cycle
  for (genvar k = 0; k < DISPATCH_LOOKUPS; k++) begin : g_lookup
    biq_source_wakeup u_bypass (
      .tag          (lookup_tag[k]),
      .state        (tag_state[lookup_tag[k]]),
      .grant_valid  (copy_valid),
      .grant_tag    (copy_tag),
      .grant_poison (copy_poison),
      .load_valid   (load_pin_valid),
      .load_tag     (load_pin_tag),
      .load_poison  (load_pin_poison),
      .miss_apply   (miss_apply),
      .state_next   (lookup_state[k])
    );
  end

  // The copy of a port's own grant bus carries the broadcast of the cycle in
  // which the entry was filled, which nothing else shows the entry.
  for (genvar k = DISPATCH_LOOKUPS; k < LOOKUPS; k++) begin : g_reinsert_lookup
    localparam int OWN = (k - DISPATCH_LOOKUPS) / 2;

    biq_source_wakeup u_bypass (
      .tag          (lookup_tag[k]),
      .state        (tag_state[lookup_tag[k]]),
      .grant_valid  (PORTS'(copy_valid[OWN]) << OWN),
      .grant_tag    (copy_tag),
      .grant_poison (copy_poison),
      .load_valid   ('0),
      .load_tag     ('0),
      .load_poison  ('0),
      .miss_apply   (miss_apply),
      .state_next   (lookup_state[k])
    );
  end

endmodule
