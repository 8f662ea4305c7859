// Reset synchronizer: two flops on the clock, so the reset both asserts and
// releases on the second rising clock edge after the pin changes. Nothing
// downstream sees the raw pin outside test mode, so every synchronous-reset
// flop of the domain takes its reset at a clock edge, never between edges.
module biq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // In test mode the pin drives the reset directly, so scan shift controls it.
  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
