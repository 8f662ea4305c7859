// Reset synchronizer: two flops on the clock, so the reset both asserts and
// releases at the second rising clock edge after the pin changes. Outside test
// mode the domain reset comes from the stages alone, so every synchronous-reset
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

  // In test mode the pin also asserts the reset directly, so the tester holds
  // the domain in reset from the pin; release still comes through the stages.
  // Written as an AND rather than a mux: the pin enters once, unate, so
  // synthesis adds no consensus term that would carry it past test_mode 0.
  assign rst_n_sync = stage2 & (rst_n | !test_mode);

endmodule
