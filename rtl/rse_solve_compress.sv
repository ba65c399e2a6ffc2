// Carry-save reduction of a row set to one sum and one carry row
module rse_solve_compress #(
  parameter int ROWS  = 6,
  parameter int WIDTH = 101
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Wallace levels of 3:2 counters, each level kept as nets so that logic optimization cannot
  // fold the tree into a slower chain
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_after(l);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_after(l + 1);

    logic [ROWS-1:0][WIDTH-1:0] in_rows;
    (* keep *) logic [ROWS-1:0][WIDTH-1:0] out_rows;

    if (l == 0) begin : g_first
      assign in_rows = rows;
    end else begin : g_next
      assign in_rows = g_level[l-1].out_rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;
      assign x = in_rows[3*g];
      assign y = in_rows[3*g+1];
      assign z = in_rows[3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign out_rows[2*g] = x ^ y ^ z;
      assign out_rows[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < INPUTS % 3; r++) begin : g_pass
      assign out_rows[2*GROUPS+r] = in_rows[3*GROUPS+r];
    end

    for (genvar r = OUTPUTS; r < ROWS; r++) begin : g_unused
      assign out_rows[r] = '0;
    end
  end

  assign sum = g_level[LEVELS-1].out_rows[0];
  assign carry = g_level[LEVELS-1].out_rows[1];

endmodule
