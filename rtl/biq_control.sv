// AXI4-Lite slave, register file and MBIST controller
module biq_control
  import biq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                   core_clk,
  input  logic                   axi_clk,
  input  logic                   core_rst_n_sync,
  input  logic                   axi_rst_n_sync,
  input  logic                   axi_rst_n_pin,

  // AXI4-Lite
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // status and events from the functional core
  input  logic [PORTS-1:0]       queue_empty,
  input  logic [PORTS-1:0]       pair_empty,
  input  logic [PORTS-1:0]       drain_active,
  input  logic                   block_empty,
  input  logic [PORTS-1:0]       issue_event,
  input  logic [PORTS-1:0]       defer_event,
  input  logic [PORTS-1:0]       defer_drop,
  input  logic [LANES-1:0]       violation_event,
  input  logic [CHECKPOINTS-1:0] restore_event,
  input  logic [MACROS-1:0]      macro_fail,

  // controls to the functional core
  output logic                   defer_disable,
  output logic                   mbist_active,
  output mbist_bus_t             bist,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [1:0]  write_data;
  logic        write_strobe;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] read_data;
  logic        address_mapped;
  logic        address_core;

  biq_axi_slave u_axi_slave (
    .clk             (axi_clk),
    .rst_n           (axi_rst_n_sync),
    .rst_n_pin       (axi_rst_n_pin),
    .core_rst_n      (core_rst_n_sync),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .read_data       (read_data),
    .address_mapped  (address_mapped),
    .address_core    (address_core)
  );

  logic              mbist_start;
  logic              mbist_busy;
  logic [MACROS-1:0] mbist_fail_map;
  logic [15:0]       mbist_cycles;

  biq_regs #(
    .ENTRIES (ENTRIES)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .axi_rst_n        (axi_rst_n_sync),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .write_data       (write_data),
    .write_strobe     (write_strobe),
    .acknowledge      (acknowledge),
    .response_error   (response_error),
    .read_data        (read_data),
    .address_mapped   (address_mapped),
    .address_core     (address_core),
    .queue_empty      (queue_empty),
    .pair_empty       (pair_empty),
    .drain_active     (drain_active),
    .block_empty      (block_empty),
    .issue_event      (issue_event),
    .defer_event      (defer_event),
    .defer_drop       (defer_drop),
    .violation_event  (violation_event),
    .restore_event    (restore_event),
    .defer_disable    (defer_disable),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_map   (mbist_fail_map),
    .mbist_cycles     (mbist_cycles)
  );

  biq_mbist u_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .start      (mbist_start),
    .macro_fail (macro_fail),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .fail_map   (mbist_fail_map),
    .cycles     (mbist_cycles),
    .bist       (bist)
  );

  assign mbist_active = mbist_busy;

endmodule
