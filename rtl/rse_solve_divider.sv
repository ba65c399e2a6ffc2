// Non-restoring divider of a numerator magnitude by the determinant, one quotient bit per cycle.
// The load step keeps the dividend's top bits as the partial remainder, and the first iteration
// compares them with the determinant, since they must stay below it for the quotient to fit its
// format. Each iteration adds or subtracts the determinant by the sign of the last remainder, so
// no multiplexer follows the adder, and the quotient bit is the sign of the new remainder.
module rse_solve_divider (
  input  logic         clk,
  input  logic         load,
  input  logic         compare,
  input  logic         iterate,
  input  logic         offset,
  input  logic [100:0] dividend,
  input  logic [81:0]  divisor,
  output logic         out_of_range,
  output logic [28:0]  quotient
);

  logic signed [82:0] remainder;
  logic               positive;
  logic [17:0]        feed;
  logic [99:0]        top;
  logic               top_overflow;
  logic [83:0]        addend;
  logic [83:0]        difference;
  logic               carry;

  // Linear terms keep one bit of the dividend below the divisor and offsets seventeen,
  // so the quotient holds 23 or 29 bits.
  assign top = offset ? {16'd0, dividend[100:17]} : dividend[100:1];

  assign addend = {2'b00, divisor} ^ {84{positive}};

  rse_solve_adder #(
    .WIDTH (84)
  ) u_adder (
    .a         ({remainder, feed[17]}),
    .b         (addend),
    .carry_in  (positive),
    .sum       (difference),
    .carry_out (carry)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      top_overflow <= |top[99:82];
      remainder <= {2'b00, top[81:1]};
      positive <= 1'b1;
      feed <= offset ? dividend[17:0] : {dividend[1:0], 16'd0};
      quotient <= '0;
    end else if (iterate) begin
      remainder <= difference[82:0];
      positive <= ~difference[83];
      feed <= feed << 1;
      quotient <= {quotient[27:0], ~difference[83]};
    end
    if (compare) begin
      out_of_range <= top_overflow | ~difference[83];
    end
  end

endmodule
