// Sequential multiply-accumulate of the solve, four multiplier bits per cycle.
// The signed multiplicand shifts left and the unsigned multiplier right, and each step adds
// four AND rows into a 101-bit carry-save accumulator. A two-cycle carry-propagate add
// resolves the accumulator, or takes the magnitude of the last result, into the result register.
module rse_solve_mac (
  input  logic         clk,
  input  logic         load,
  input  logic [100:0] multiplicand,
  input  logic [37:0]  multiplier,
  input  logic         step,
  input  logic         clear,
  input  logic         add_correction,
  input  logic [100:0] initial_value,
  input  logic         resolve_low,
  input  logic         resolve_high,
  input  logic         absolute,
  output logic [100:0] result
);

  logic [100:0] a_reg;
  logic [37:0]  b_reg;
  logic [100:0] acc_sum;
  logic [100:0] acc_carry;
  logic         carry_low;

  // operand shift
  always_ff @(posedge clk) begin
    if (load) begin
      a_reg <= multiplicand;
      b_reg <= multiplier;
    end else if (step) begin
      a_reg <= a_reg << 4;
      b_reg <= b_reg >> 4;
    end
  end

  // accumulate
  logic [5:0][100:0] rows;
  logic [100:0]      start_value;
  logic [100:0]      step_sum;
  logic [100:0]      step_carry;

  // The correction completes the negated product of an inverted multiplicand, whose
  // multiplier sits unshifted in b_reg on the first step.
  assign start_value = add_correction ? {63'd0, b_reg} : initial_value;

  for (genvar i = 0; i < 4; i++) begin : g_row
    assign rows[i] = b_reg[i] ? (a_reg << i) : '0;
  end
  assign rows[4] = clear ? start_value : acc_sum;
  assign rows[5] = clear ? '0 : acc_carry;

  rse_solve_compress #(
    .ROWS  (6),
    .WIDTH (101)
  ) u_compress (
    .rows  (rows),
    .sum   (step_sum),
    .carry (step_carry)
  );

  always_ff @(posedge clk) begin
    if (step) begin
      acc_sum <= step_sum;
      acc_carry <= step_carry;
    end
  end

  // carry-propagate add in two halves
  logic [100:0] addend_x;
  logic [100:0] addend_y;
  logic         carry_in;
  logic [50:0]  low_total;
  logic         low_carry;
  logic [49:0]  high_total;
  logic         high_carry;

  assign addend_x = absolute ? (result ^ {101{result[100]}}) : acc_sum;
  assign addend_y = absolute ? '0 : acc_carry;
  assign carry_in = absolute & result[100];
  rse_solve_adder #(
    .WIDTH (51)
  ) u_low_adder (
    .a         (addend_x[50:0]),
    .b         (addend_y[50:0]),
    .carry_in  (carry_in),
    .sum       (low_total),
    .carry_out (low_carry)
  );

  rse_solve_adder #(
    .WIDTH (50)
  ) u_high_adder (
    .a         (addend_x[100:51]),
    .b         (addend_y[100:51]),
    .carry_in  (carry_low),
    .sum       (high_total),
    .carry_out (high_carry)
  );

  always_ff @(posedge clk) begin
    if (resolve_low) begin
      result[50:0] <= low_total;
      carry_low <= low_carry;
    end
    if (resolve_high) begin
      result[100:51] <= high_total;
    end
  end

endmodule
