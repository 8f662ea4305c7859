// Four-state check: no control output is unknown once reset has acted
`timescale 1ns/1ps

module bellatrix_iq_xprop_tb;
  import biq_pkg::*;

  localparam real CORE_PERIOD = 0.952;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  RUN_CYCLES = 300;

  logic                        core_clk = 1'b0;
  logic                        axi_clk = 1'b0;
  logic                        core_rst_n = 1'b0;
  logic                        axi_rst_n = 1'b0;
  logic [LANES-1:0]            disp_valid = '0;
  logic [LANES*DISP_W-1:0]     disp_uop = '0;
  logic [PORTS*CREDIT_W-1:0]   credit_count;
  logic [PORTS-1:0]            issue_valid;
  logic [PORTS*ISSUE_W-1:0]    issue_uop;
  logic [PORTS-1:0]            defer_valid = '0;
  logic [PORTS*DEFER_W-1:0]    defer_uop = '0;
  logic [LOAD_LANES-1:0]       load_valid = '0;
  logic [LOAD_LANES*TAG_W-1:0] load_tag = '0;
  logic [LOAD_LANES-1:0]       load_poison = '0;
  logic [CHECKPOINTS-1:0]      ret_restore = '0;
  logic                        ret_miss = 1'b0;
  logic                        s_axi_awvalid = 1'b0;
  logic                        s_axi_awready;
  logic [11:0]                 s_axi_awaddr = '0;
  logic [2:0]                  s_axi_awprot = '0;
  logic                        s_axi_wvalid = 1'b0;
  logic                        s_axi_wready;
  logic [31:0]                 s_axi_wdata = '0;
  logic [3:0]                  s_axi_wstrb = '0;
  logic                        s_axi_bvalid;
  logic                        s_axi_bready = 1'b1;
  logic [1:0]                  s_axi_bresp;
  logic                        s_axi_arvalid = 1'b0;
  logic                        s_axi_arready;
  logic [11:0]                 s_axi_araddr = '0;
  logic [2:0]                  s_axi_arprot = '0;
  logic                        s_axi_rvalid;
  logic                        s_axi_rready = 1'b1;
  logic [31:0]                 s_axi_rdata;
  logic [1:0]                  s_axi_rresp;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [31:0]                 scan_in = '0;
  logic [31:0]                 scan_out;
  logic                        mbist_done;
  logic                        mbist_fail;

  bellatrix_iq dut (.*);

  // clocks: axi_clk is core_clk divided by two, edge aligned
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always @(posedge core_clk) axi_clk <= ~axi_clk;

  // control outputs, sampled on every core_clk edge once checking starts
  logic checking = 1'b0;
  int   unknown = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(issue_valid))   report_unknown("issue_valid");
      if ($isunknown(credit_count))  report_unknown("credit_count");
      if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready");
      if ($isunknown(s_axi_wready))  report_unknown("s_axi_wready");
      if ($isunknown(s_axi_bvalid))  report_unknown("s_axi_bvalid");
      if ($isunknown(s_axi_bresp))   report_unknown("s_axi_bresp");
      if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready");
      if ($isunknown(s_axi_rvalid))  report_unknown("s_axi_rvalid");
      if ($isunknown(s_axi_rresp))   report_unknown("s_axi_rresp");
      if ($isunknown(mbist_done))    report_unknown("mbist_done");
      if ($isunknown(mbist_fail))    report_unknown("mbist_fail");
    end
  end

  function automatic void report_unknown(string name);
    unknown++;
    if (unknown <= 20)
      $error("%s is unknown at %0.3f ns", name, $realtime);
  endfunction

  // AXI accesses
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= address;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hf;
    fork
      begin
        do @(posedge axi_clk); while (!s_axi_awready);
        s_axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge axi_clk); while (!s_axi_wready);
        s_axi_wvalid <= 1'b0;
      end
    join
    do @(posedge axi_clk); while (!s_axi_bvalid);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(posedge axi_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    do @(posedge axi_clk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do @(posedge axi_clk); while (!s_axi_rvalid);
  endtask

  // both resets from time zero, then idle traffic and a few register accesses
  initial begin
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    axi_rst_n  <= 1'b1;
    repeat (40) @(posedge core_clk);
    axi_read(12'h000);
    axi_write(12'h004, 32'h1);
    axi_read(12'h008);
    axi_read(12'h100);
    axi_read(12'hffc);
    repeat (RUN_CYCLES) @(posedge core_clk);
    if (unknown == 0)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL: %0d unknown control outputs", unknown);
    $finish;
  end

  // watchdog
  initial begin
    #(CORE_PERIOD * 20000);
    $error("XPROP FAIL: watchdog");
    $finish;
  end
endmodule
