// Normal-equation sums of the frame's centroids and their held copy.
// Each centroid is captured, its four first-order terms are added at once, and its seven
// products go one per cycle through a 16 by 16 carry-save multiplier into the running sums.
// At frame end we wait for the last products to land, copy the running sums into the held set
// and clear them, so the held set stays readable for a whole frame.
module rse_solve_sums (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cent_valid,
  input  logic [15:0] cent_u,
  input  logic [15:0] cent_v,
  input  logic [15:0] cent_x,
  input  logic [15:0] cent_y,
  input  logic        cent_frame_start,
  input  logic        cent_frame_end,
  output logic        sums_ready,
  output logic [6:0]  sum_n,
  output logic [21:0] sum_u,
  output logic [21:0] sum_v,
  output logic [21:0] sum_x,
  output logic [21:0] sum_y,
  output logic [37:0] sum_uu,
  output logic [37:0] sum_vv,
  output logic [37:0] sum_uv,
  output logic [37:0] sum_ux,
  output logic [37:0] sum_vx,
  output logic [37:0] sum_uy,
  output logic [37:0] sum_vy
);

  // phase 1 to 7 selects the factors of product phase-1, which are multiplied on the next
  // cycle and added on the one after
  logic [2:0] phase;
  logic       multiply_valid;
  logic [2:0] multiply_index;
  logic       add_valid;
  logic [2:0] add_index;
  logic       end_pending;
  logic       latch;
  logic       clear;
  logic       running_enable;
  logic       running_clk;
  logic       held_clk;

  assign latch = end_pending & (phase == 3'd0) & ~multiply_valid & ~add_valid & ~cent_valid;
  assign clear = cent_frame_start | latch;
  assign running_enable = cent_valid | (phase != 3'd0) | multiply_valid | add_valid | clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (cent_valid) begin
      phase <= 3'd1;
    end else if (phase == 3'd7) begin
      phase <= 3'd0;
    end else if (phase != 3'd0) begin
      phase <= phase + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_index <= 3'd0;
      add_valid <= 1'b0;
      add_index <= 3'd0;
    end else begin
      multiply_valid <= (phase != 3'd0);
      multiply_index <= phase - 3'd1;
      add_valid <= multiply_valid;
      add_index <= multiply_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      if (cent_frame_end) begin
        end_pending <= 1'b1;
      end else if (latch) begin
        end_pending <= 1'b0;
      end
      sums_ready <= latch;
    end
  end

  rse_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (running_enable),
    .test_enable (scan_en),
    .gclk        (running_clk)
  );

  rse_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (latch),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  // centroid capture
  logic [15:0] u;
  logic [15:0] v;
  logic [15:0] x;
  logic [15:0] y;

  always_ff @(posedge running_clk) begin
    if (cent_valid) begin
      u <= cent_u;
      v <= cent_v;
      x <= cent_x;
      y <= cent_y;
    end
  end

  // first-order sums
  logic [6:0]  count;
  logic [21:0] total_u;
  logic [21:0] total_v;
  logic [21:0] total_x;
  logic [21:0] total_y;

  always_ff @(posedge running_clk) begin
    if (clear) begin
      count <= '0;
      total_u <= '0;
      total_v <= '0;
      total_x <= '0;
      total_y <= '0;
    end else if (phase == 3'd1) begin
      count <= count + 7'd1;
      total_u <= total_u + {6'd0, u};
      total_v <= total_v + {6'd0, v};
      total_x <= total_x + {6'd0, x};
      total_y <= total_y + {6'd0, y};
    end
  end

  // product operands, uu vv uv ux vx uy vy
  logic [15:0] factor_a;
  logic [15:0] factor_b;

  always_ff @(posedge running_clk) begin
    case (phase)
      3'd1:    begin factor_a <= u; factor_b <= u; end
      3'd2:    begin factor_a <= v; factor_b <= v; end
      3'd3:    begin factor_a <= u; factor_b <= v; end
      3'd4:    begin factor_a <= u; factor_b <= x; end
      3'd5:    begin factor_a <= v; factor_b <= x; end
      3'd6:    begin factor_a <= u; factor_b <= y; end
      default: begin factor_a <= v; factor_b <= y; end
    endcase
  end

  logic [15:0][31:0] partial;

  for (genvar i = 0; i < 16; i++) begin : g_partial
    assign partial[i] = factor_b[i] ? ({16'd0, factor_a} << i) : 32'd0;
  end

  logic [31:0] product_sum_next;
  logic [31:0] product_carry_next;

  rse_solve_compress #(
    .ROWS  (16),
    .WIDTH (32)
  ) u_multiplier (
    .rows  (partial),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  logic [31:0] product_sum;
  logic [31:0] product_carry;

  always_ff @(posedge running_clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  // second-order sums
  logic [6:0][37:0] moment;
  logic [37:0]      addend_sum;
  logic [37:0]      addend_carry;
  logic [37:0]      moment_next;

  rse_solve_compress #(
    .ROWS  (3),
    .WIDTH (38)
  ) u_accumulate (
    .rows  ({moment[add_index], 6'd0, product_carry, 6'd0, product_sum}),
    .sum   (addend_sum),
    .carry (addend_carry)
  );

  logic moment_carry;

  rse_solve_adder #(
    .WIDTH (38)
  ) u_moment_adder (
    .a         (addend_sum),
    .b         (addend_carry),
    .carry_in  (1'b0),
    .sum       (moment_next),
    .carry_out (moment_carry)
  );

  for (genvar k = 0; k < 7; k++) begin : g_moment
    always_ff @(posedge running_clk) begin
      if (clear) begin
        moment[k] <= '0;
      end else if (add_valid & (add_index == 3'(k))) begin
        moment[k] <= moment_next;
      end
    end
  end

  // held copy for the solve and the register file
  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_n <= '0;
      sum_u <= '0;
      sum_v <= '0;
      sum_x <= '0;
      sum_y <= '0;
      sum_uu <= '0;
      sum_vv <= '0;
      sum_uv <= '0;
      sum_ux <= '0;
      sum_vx <= '0;
      sum_uy <= '0;
      sum_vy <= '0;
    end else begin
      sum_n <= count;
      sum_u <= total_u;
      sum_v <= total_v;
      sum_x <= total_x;
      sum_y <= total_y;
      sum_uu <= moment[0];
      sum_vv <= moment[1];
      sum_uv <= moment[2];
      sum_ux <= moment[3];
      sum_vx <= moment[4];
      sum_uy <= moment[5];
      sum_vy <= moment[6];
    end
  end

endmodule
