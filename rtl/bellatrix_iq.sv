module bellatrix_iq
  import biq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  // north: clock, reset, dispatch and credits
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [LANES-1:0]              disp_valid,
  input  logic [LANES*DISP_W-1:0]       disp_uop,
  output logic [PORTS*CREDIT_W-1:0]     credit_count,

  // south: issue, deferral return and load tags
  output logic [PORTS-1:0]              issue_valid,
  output logic [PORTS*ISSUE_W-1:0]      issue_uop,
  input  logic [PORTS-1:0]              defer_valid,
  input  logic [PORTS*DEFER_W-1:0]      defer_uop,
  input  logic [LOAD_LANES-1:0]         load_valid,
  input  logic [LOAD_LANES*TAG_W-1:0]   load_tag,
  input  logic [LOAD_LANES-1:0]         load_poison,

  // east: retire unit
  input  logic [CHECKPOINTS-1:0]        ret_restore,
  input  logic                          ret_miss,

  // west: AXI4-Lite on axi_clk
  input  logic                          axi_clk,
  input  logic                          axi_rst_n,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic [2:0]                    s_axi_awprot,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [11:0]                   s_axi_araddr,
  input  logic [2:0]                    s_axi_arprot,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  // west: scan and MBIST status
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [31:0]                   scan_in,
  output logic [31:0]                   scan_out,
  output logic                          mbist_done,
  output logic                          mbist_fail
);

endmodule
