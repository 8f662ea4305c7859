// Behavioural model of the fakeregfile_32x46 two-port macro
module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  logic [45:0] memory [0:31];

  // fault selection
  string path;
  string key_seen;
  bit    chosen;

  initial begin
    path = $sformatf("%m");
    key_seen = "";
    chosen = 1'b0;
  end

  function automatic logic [45:0] read_word(input logic [4:0] address);
    logic [45:0] word;
    word = memory[address];
    if (chosen && biq_macro_fault_pkg::fault_bit >= 0 && biq_macro_fault_pkg::fault_bit < 46) begin
      if (biq_macro_fault_pkg::fault_address < 0 || biq_macro_fault_pkg::fault_address == int'(address)) begin
        word[biq_macro_fault_pkg::fault_bit] = biq_macro_fault_pkg::fault_value;
      end
    end
    return word;
  endfunction

  // bit-masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written at the same edge returns the old word. rdata_out
  // holds between reads, and a read with an unknown ren_in makes it unknown.
  always @(posedge rclk) begin
    if (biq_macro_fault_pkg::fault_instance != key_seen) begin
      key_seen <= biq_macro_fault_pkg::fault_instance;
      chosen <= biq_macro_fault_pkg::selects(path);
    end

    if (ren_in) begin
      rdata_out <= read_word(raddr_in);
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
