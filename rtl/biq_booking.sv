// Grant register and the delayed broadcasts of one grant bus.
// The grant register takes the winner of each select. Its destination goes out
// on the bus in the next cycle for a one-cycle op, or one or two cycles later
// for longer ops, so the bus carries at most one tag a cycle.
// The booked flags tell select which of the next two bus cycles are taken.
module biq_booking
  import biq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [CHECKPOINTS-1:0] restore_apply,
  input  logic                   miss_apply,

  // winner of this cycle's select
  input  logic                   select_valid,
  input  logic [TAG_W-1:0]       select_dest,
  input  logic                   select_poison,
  input  logic                   select_ckpt,
  input  logic [1:0]             select_wait,      // 0 no broadcast, else cycles to the broadcast

  // the winner's broadcast in the next cycle, already masked by its send bit
  input  logic                   send_valid,
  input  logic [TAG_W-1:0]       send_tag,
  input  logic                   send_poison,
  input  logic                   send_ckpt,

  // grant register
  output logic                   grant_valid,
  output logic                   grant_poison,
  output logic                   grant_ckpt,

  // bus cycles already taken, for the next select
  output logic                   booked_one,
  output logic                   booked_two,

  // grant bus
  output logic                   bus_valid,
  output logic [TAG_W-1:0]       bus_tag,
  output logic                   bus_poison,
  output logic                   bus_ckpt
);

  logic [TAG_W-1:0] grant_dest;
  logic [1:0]       grant_wait;
  logic             grant_silent;

  logic             delay1_valid;
  logic [TAG_W-1:0] delay1_dest;
  logic             delay1_poison;
  logic             delay1_ckpt;
  logic             delay1_three;
  logic             delay1_silent;

  logic             grant_cancelled;
  logic             delay1_cancelled;

  assign grant_cancelled  = restore_apply[grant_ckpt];
  assign delay1_cancelled = restore_apply[delay1_ckpt];

  // grant register
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= select_valid & ~restore_apply[select_ckpt];
    end
  end

  always_ff @(posedge clk) begin
    grant_dest   <= select_dest;
    grant_poison <= select_poison;
    grant_ckpt   <= select_ckpt;
    grant_wait   <= select_wait;
    grant_silent <= select_poison & miss_apply;
  end

  // The miss-return update silences every poisoned broadcast still to come.
  // The bus cycle stays booked.
  always_ff @(posedge clk) begin
    if (reset) begin
      delay1_valid <= 1'b0;
    end else begin
      delay1_valid <= grant_valid & grant_wait[1] & ~grant_cancelled;
    end
  end

  always_ff @(posedge clk) begin
    delay1_dest   <= grant_dest;
    delay1_poison <= grant_poison;
    delay1_ckpt   <= grant_ckpt;
    delay1_three  <= grant_wait[0];
    delay1_silent <= grant_silent | (grant_poison & miss_apply);
  end

  // bus
  // The bus is a register of its own, loaded with the broadcast of the next
  // cycle. This keeps the send decision and the three-way tag mux out of the
  // wakeup and select loop, which starts at the bus in the next cycle.
  logic grant_sends_next;
  logic delay1_sends_next;

  assign grant_sends_next  = grant_valid & (grant_wait == 2'd2) & ~grant_cancelled & ~grant_silent & ~(grant_poison & miss_apply);
  assign delay1_sends_next = delay1_valid & delay1_three & ~delay1_cancelled & ~delay1_silent & ~(delay1_poison & miss_apply);

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= send_valid | grant_sends_next | delay1_sends_next;
    end
  end

  always_ff @(posedge clk) begin
    bus_tag    <= send_tag | ({TAG_W{grant_sends_next}} & grant_dest) | ({TAG_W{delay1_sends_next}} & delay1_dest);
    bus_poison <= send_poison | (grant_sends_next & grant_poison) | (delay1_sends_next & delay1_poison);
    bus_ckpt   <= send_ckpt | (grant_sends_next & grant_ckpt) | (delay1_sends_next & delay1_ckpt);
  end

  // the send bits agree with the winner's own fields
  a_send_bit: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    send_valid == (select_valid & ~restore_apply[select_ckpt] & (select_wait == 2'd1) & ~(select_poison & miss_apply)));

  // booking
  assign booked_one = (grant_valid & (grant_wait == 2'd2)) | (delay1_valid & delay1_three);
  assign booked_two = grant_valid & (grant_wait == 2'd3);

  // one broadcast a cycle
  a_one_broadcast: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0({send_valid, grant_sends_next, delay1_sends_next}));

endmodule
