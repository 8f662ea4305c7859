// Next state of one source tag from the grant and load-return buses
module biq_source_wakeup
  import biq_pkg::*;
(
  input  logic [TAG_W-1:0]                 tag,
  input  logic [1:0]                       state,
  input  logic [PORTS-1:0]                 grant_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]      grant_tag,
  input  logic [PORTS-1:0]                 grant_poison,
  input  logic [LOAD_LANES-1:0]            load_valid,
  input  logic [LOAD_LANES-1:0][TAG_W-1:0] load_tag,
  input  logic [LOAD_LANES-1:0]            load_poison,
  input  logic                             miss_apply,
  output logic [1:0]                       state_next
);

  logic [PORTS-1:0]      grant_hit;
  logic [LOAD_LANES-1:0] load_hit;
  logic                  clean_hit;
  logic                  load_poison_hit;
  logic                  grant_poison_hit;

  // tag compares
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      grant_hit[i] = grant_valid[i] & (grant_tag[i] == tag);
    end
    for (int i = 0; i < LOAD_LANES; i++) begin
      load_hit[i] = load_valid[i] & (load_tag[i] == tag);
    end
  end

  assign clean_hit        = |(grant_hit & ~grant_poison) | |(load_hit & ~load_poison);
  assign load_poison_hit  = |(load_hit & load_poison);
  assign grant_poison_hit = |(grant_hit & grant_poison);

  // The miss-return update turns grant poison into not ready, also for a
  // broadcast seen in the same cycle.
  always_comb begin
    if (clean_hit) begin
      state_next = SB_READY;
    end else if (load_poison_hit) begin
      state_next = SB_LOAD_POISON;
    end else if (grant_poison_hit) begin
      state_next = miss_apply ? SB_NOT_READY : SB_GRANT_POISON;
    end else if (miss_apply && state == SB_GRANT_POISON) begin
      state_next = SB_NOT_READY;
    end else begin
      state_next = state;
    end
  end

endmodule
