// Behavioural model of the fakeram7_128x64 single-port macro
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:127];

  // fault selection
  string path;
  string key_seen;
  bit    chosen;

  initial begin
    path = $sformatf("%m");
    key_seen = "";
    chosen = 1'b0;
  end

  function automatic logic [63:0] read_word(input logic [6:0] address);
    logic [63:0] word;
    word = memory[address];
    if (chosen && biq_macro_fault_pkg::fault_bit >= 0 && biq_macro_fault_pkg::fault_bit < 64) begin
      if (biq_macro_fault_pkg::fault_address < 0 || biq_macro_fault_pkg::fault_address == int'(address)) begin
        word[biq_macro_fault_pkg::fault_bit] = biq_macro_fault_pkg::fault_value;
      end
    end
    return word;
  endfunction

  // One access a cycle. A write leaves rd_out as it was, and an access with an
  // unknown ce_in or we_in makes rd_out unknown.
  always @(posedge clk) begin
    if (biq_macro_fault_pkg::fault_instance != key_seen) begin
      key_seen <= biq_macro_fault_pkg::fault_instance;
      chosen <= biq_macro_fault_pkg::selects(path);
    end

    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in && !we_in) begin
      rd_out <= read_word(addr_in);
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
