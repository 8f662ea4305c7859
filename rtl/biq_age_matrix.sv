// Oldest-first select over a set of entries allocated one at a time
module biq_age_matrix #(
  parameter int N = 32
) (
  input  logic         clk,
  input  logic [N-1:0] allocate,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  localparam int PAIRS = N * (N - 1) / 2;

  function automatic int pair_index(int row, int column);
    return row * N - (row * (row + 1)) / 2 + (column - row - 1);
  endfunction

  // older[pair_index(i, j)] is 1 while entry i is older than entry j (i < j)
  logic [PAIRS-1:0] older;

  for (genvar i = 0; i < N; i++) begin : g_row
    for (genvar j = i + 1; j < N; j++) begin : g_column
      always_ff @(posedge clk) begin
        if (allocate[j]) begin
          older[pair_index(i, j)] <= 1'b1;
        end else if (allocate[i]) begin
          older[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // an entry wins when no older entry requests
  logic [N-1:0][N-1:0] beaten_by;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          beaten_by[i][j] = request[j] & older[pair_index(j, i)];
        end else if (j > i) begin
          beaten_by[i][j] = request[j] & ~older[pair_index(i, j)];
        end else begin
          beaten_by[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      grant[i] = request[i] & ~|beaten_by[i];
    end
  end

endmodule
