// Parallel-prefix adder (Sklansky) for the solve's wide additions
module rse_solve_adder #(
  parameter int WIDTH = 51
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // position 0 holds the carry in, position i+1 operand bit i
  localparam int SPAN = WIDTH + 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [WIDTH-1:0] propagate;
  logic [SPAN-1:0]  generate_in;
  logic [SPAN-1:0]  propagate_in;

  assign propagate = a ^ b;
  assign generate_in = {a & b, carry_in};
  assign propagate_in = {propagate, 1'b0};

  // The levels are kept as nets because logic optimization otherwise folds the prefix tree back
  // into a ripple chain, which is smaller but far too slow.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    (* keep *) logic [SPAN-1:0] group_generate;
    (* keep *) logic [SPAN-1:0] group_propagate;

    for (genvar i = 0; i < SPAN; i++) begin : g_bit
      localparam int J = ((i >> l) << l) - 1;
      logic generate_prior;
      logic propagate_prior;

      if (l == 0) begin : g_first
        assign generate_prior = generate_in[i];
        assign propagate_prior = propagate_in[i];
      end else begin : g_next
        assign generate_prior = g_level[l-1].group_generate[i];
        assign propagate_prior = g_level[l-1].group_propagate[i];
      end

      if (((i >> l) & 1) == 1) begin : g_combine
        logic generate_low;
        logic propagate_low;
        if (l == 0) begin : g_first_low
          assign generate_low = generate_in[J];
          assign propagate_low = propagate_in[J];
        end else begin : g_next_low
          assign generate_low = g_level[l-1].group_generate[J];
          assign propagate_low = g_level[l-1].group_propagate[J];
        end
        assign group_generate[i] = generate_prior | (propagate_prior & generate_low);
        assign group_propagate[i] = propagate_prior & propagate_low;
      end else begin : g_pass
        assign group_generate[i] = generate_prior;
        assign group_propagate[i] = propagate_prior;
      end
    end
  end

  logic [SPAN-1:0] carry;

  assign carry = g_level[LEVELS-1].group_generate;
  assign sum = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
