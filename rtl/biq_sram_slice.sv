// Slice-buffer macro with its MBIST collar
module biq_sram_slice
  import biq_pkg::*;
(
  input  logic        clk,
  input  mbist_bus_t  bist,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        fail
);

  // pin registers, MBIST mux ahead of them
  logic       ce_pin;
  logic       we_pin;
  logic [6:0] addr_pin;

  always_ff @(posedge clk) begin
    ce_pin   <= bist.sel ? bist.ce : ce;
    we_pin   <= bist.sel ? bist.we : we;
    addr_pin <= bist.sel ? bist.addr : addr;
  end

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_pin),
    .we_in   (we_pin),
    .addr_in (addr_pin),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Expected word. The background bit is carried along with the access, while
  // the checkerboard bit is taken from the bus at compare time: the controller holds
  // it and bist.sel for three cycles after the last read of a pass.
  logic data_pin;
  logic data_check;
  logic parity_check;
  logic read_check;

  always_ff @(posedge clk) begin
    data_pin     <= bist.data;
    data_check   <= data_pin;
    parity_check <= addr_pin[0];
    read_check   <= bist.sel & ce_pin & ~we_pin;
  end

  logic [63:0] expected;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      expected[i] = data_check ^ (bist.checkerboard & (parity_check ^ i[0]));
    end
  end

  // compare in parallel with the functional capture of rdata
  always_ff @(posedge clk) begin
    if (bist.clear) begin
      fail <= 1'b0;
    end else if (read_check && (rdata != expected)) begin
      fail <= 1'b1;
    end
  end

endmodule
