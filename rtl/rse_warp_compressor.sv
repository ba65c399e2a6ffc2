// Carry-save reduction of a stack of rows to a sum row and a carry row
module rse_warp_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int count, int levels);
    int remaining;
    remaining = count;
    for (int l = 0; l < levels; l++) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(int count);
    int remaining;
    int levels;
    remaining = count;
    levels = 0;
    while (remaining > 2) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [WIDTH-1:0] stack [LEVELS+1][ROWS];

  for (genvar i = 0; i < ROWS; i++) begin : g_input
    assign stack[0][i] = rows[i];
  end

  // Every level turns each group of three rows into two, and passes the rest on. The carry row
  // loses its top bit, so the result is exact modulo 2^WIDTH.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(ROWS, l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = stack[l][3*g];
      assign b = stack[l][3*g+1];
      assign c = stack[l][3*g+2];
      assign stack[l+1][2*g] = a ^ b ^ c;
      assign stack[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar k = 0; k < COUNT % 3; k++) begin : g_pass
      assign stack[l+1][2*GROUPS+k] = stack[l][3*GROUPS+k];
    end

    for (genvar k = 2 * GROUPS + COUNT % 3; k < ROWS; k++) begin : g_unused
      assign stack[l+1][k] = '0;
    end
  end

  assign sum = stack[LEVELS][0];

  if (rows_after(ROWS, LEVELS) > 1) begin : g_two
    assign carry = stack[LEVELS][1];
  end else begin : g_one
    assign carry = '0;
  end

endmodule
