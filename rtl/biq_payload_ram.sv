// Payload half of a sub-queue with its MBIST collar
module biq_payload_ram
  import biq_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                     clk,
  input  mbist_bus_t               bist,
  input  logic                     wen,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [45:0]              wdata,
  input  logic                     ren,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [45:0]              rdata,
  output logic                     fail
);

  // Up to 32 entries use the 32x46 regfile, above that the 64x64 one with
  // its upper 18 bits unused. MBIST tests every word of the macro.
  localparam int MACRO_AW = (DEPTH > 32) ? 6 : 5;

  // MBIST pattern and address range
  logic        bist_in_range;
  logic [45:0] bist_pattern;

  assign bist_in_range = (bist.addr >> MACRO_AW) == '0;

  always_comb begin
    for (int i = 0; i < 46; i++) begin
      bist_pattern[i] = bist.data ^ (bist.checkerboard & (bist.addr[0] ^ i[0]));
    end
  end

  // pin registers, MBIST mux ahead of them
  logic                wen_pin;
  logic [MACRO_AW-1:0] waddr_pin;
  logic [45:0]         wdata_pin;
  logic                ren_pin;
  logic [MACRO_AW-1:0] raddr_pin;

  always_ff @(posedge clk) begin
    if (bist.sel) begin
      wen_pin   <= bist.ce & bist.we & bist_in_range;
      waddr_pin <= bist.addr[MACRO_AW-1:0];
      wdata_pin <= bist_pattern;
      ren_pin   <= bist.ce & ~bist.we & bist_in_range;
      raddr_pin <= bist.addr[MACRO_AW-1:0];
    end else begin
      wen_pin   <= wen;
      waddr_pin <= MACRO_AW'(waddr);
      wdata_pin <= wdata;
      ren_pin   <= ren;
      raddr_pin <= MACRO_AW'(raddr);
    end
  end

  if (DEPTH > 32) begin : ram
    logic [17:0] rdata_unused;

    fakeregfile_64x64 u_macro (
      .wclk      (clk),
      .wen_in    (wen_pin),
      .waddr_in  (waddr_pin),
      .wdata_in  ({18'b0, wdata_pin}),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (ren_pin),
      .raddr_in  (raddr_pin),
      .rdata_out ({rdata_unused, rdata})
    );
  end else begin : ram
    fakeregfile_32x46 u_macro (
      .wclk      (clk),
      .wen_in    (wen_pin),
      .waddr_in  (waddr_pin),
      .wdata_in  (wdata_pin),
      .wmask_in  ({46{1'b1}}),
      .rclk      (clk),
      .ren_in    (ren_pin),
      .raddr_in  (raddr_pin),
      .rdata_out (rdata)
    );
  end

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
    parity_check <= raddr_pin[0];
    read_check   <= bist.sel & ren_pin;
  end

  logic [45:0] expected;

  always_comb begin
    for (int i = 0; i < 46; i++) begin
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
