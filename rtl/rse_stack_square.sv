// Partial products of an unsigned square, packed into WIDTH/2 + 1 rows
module rse_stack_square #(
  parameter int WIDTH = 24,
  parameter int COPIES = 1,
  parameter int HEIGHT = WIDTH / 2 + 1
) (
  input  logic [COPIES-1:0][WIDTH-1:0]     value,
  output logic [HEIGHT-1:0][2*WIDTH-1:0]   rows
);

  // Column c holds x_i at c = 2i, and x_i*x_j for i < j at c = i+j+1, because the two equal cross
  // products fold into one term of twice the weight. Term k of column c is returned as i*256 + j,
  // or -1 where the column has fewer terms.
  function automatic int term(int column, int k);
    int found;
    found = 0;
    if (column % 2 == 0 && column / 2 < WIDTH) begin
      if (k == 0) begin
        return (column / 2) * 256 + column / 2;
      end
      found = 1;
    end
    for (int i = 0; i < WIDTH; i++) begin
      int j;
      j = column - 1 - i;
      if (i < j && j < WIDTH) begin
        if (found == k) begin
          return i * 256 + j;
        end
        found++;
      end
    end
    return -1;
  endfunction

  // Term x_i*x_j takes bit i from copy j mod COPIES and bit j from copy i mod COPIES, which spreads
  // the loads of every bit evenly over the copies.
  for (genvar c = 0; c < 2 * WIDTH; c++) begin : g_column
    for (genvar k = 0; k < HEIGHT; k++) begin : g_row
      localparam int T = term(c, k);
      if (T < 0) begin : g_empty
        assign rows[k][c] = 1'b0;
      end else if (T / 256 == T % 256) begin : g_diagonal
        assign rows[k][c] = value[(T/256)%COPIES][T/256];
      end else begin : g_cross
        assign rows[k][c] = value[(T%256)%COPIES][T/256] & value[(T/256)%COPIES][T%256];
      end
    end
  end

endmodule
