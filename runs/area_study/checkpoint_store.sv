// Checkpoint bits of one bank pair's 256 slots on their own: the write at
// the tail and the two rows of 16 that a search reads (the head's group and
// the picked group). Synthesized alone to price the storage; not simulated.
module checkpoint_store (
  input  logic        clk,
  input  logic [7:0]  tail,
  input  logic        write,
  input  logic        checkpoint,
  input  logic [3:0]  head_group,
  input  logic [15:0] picked_group,
  output logic [15:0] head_row,
  output logic [15:0] picked_row
);

  logic [255:0] slot_checkpoint;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      if (write && tail == 8'(s)) begin
        slot_checkpoint[s] <= checkpoint;
      end
    end
  end

  always_comb begin
    head_row   = '0;
    picked_row = '0;
    for (int g = 0; g < 16; g++) begin
      head_row   = head_row | ({16{head_group == 4'(g)}} & slot_checkpoint[g*16 +: 16]);
      picked_row = picked_row | ({16{picked_group[g]}} & slot_checkpoint[g*16 +: 16]);
    end
  end

endmodule
