// Scan shift through every chain of a layout netlist
//
// Random bits go into every scan input on each cycle. For each chain the
// bench finds the shift, in cycles, after which the scan output repeats its
// input (true or inverted) and prints it as CHAIN c SHIFT n INVERTED b, or
// SHIFT -1 when no shift up to LONGEST fits.
`timescale 1ns/1ps

module scan_shift_tb;
  parameter int CHAINS = 32;
  parameter int LONGEST = 1000;
  parameter int COMPARED = 256;
  localparam int CYCLES = LONGEST + COMPARED;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // shift mode: tester clock on both clock pins, resets inactive
  bellatrix_iq dut (
    .core_clk   (clock),
    .axi_clk    (clock),
    .core_rst_n (1'b1),
    .axi_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clock = ~clock;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[cycle][chain] = 1'($urandom);
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int shift = -1;
      automatic int inverted = 0;
      for (int candidate = 1; candidate <= LONGEST && shift < 0; candidate++) begin
        for (int flip = 0; flip < 2 && shift < 0; flip++) begin
          automatic bit fits = 1'b1;
          for (int cycle = candidate; cycle < CYCLES && fits; cycle++)
            if (seen[cycle][chain] !== (sent[cycle - candidate][chain] ^ 1'(flip)))
              fits = 1'b0;
          if (fits) begin
            shift = candidate;
            inverted = flip;
          end
        end
      end
      $display("CHAIN %0d SHIFT %0d INVERTED %0d", chain, shift, inverted);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
