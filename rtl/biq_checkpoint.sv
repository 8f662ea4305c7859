// Restore and miss-return registers at the east pins, and their copy next to dispatch
module biq_checkpoint
  import biq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [CHECKPOINTS-1:0] ret_restore,
  input  logic                   ret_miss,
  output logic [CHECKPOINTS-1:0] restore_east,
  output logic                   miss_east,
  output logic [CHECKPOINTS-1:0] restore_apply,
  output logic                   miss_apply
);

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      restore_east <= '0;
      miss_east    <= 1'b0;
    end else begin
      restore_east <= ret_restore;
      miss_east    <= ret_miss;
    end
  end

  // The slices register these again. This copy serves dispatch, the
  // scoreboard and the restore counter in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      restore_apply <= '0;
      miss_apply    <= 1'b0;
    end else begin
      restore_apply <= restore_east;
      miss_apply    <= miss_east;
    end
  end

endmodule
