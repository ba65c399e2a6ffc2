// Bilinear interpolation in two carry-save passes with a single rounding.
// The weights are steered to the banks by the parity of the window index, so bank (r, c) gets
// 256 - fx when c equals the parity of ix and fx otherwise, and likewise for rows. The first pass
// forms each row's sum of weighted pixels exactly, the second weights the two row sums and adds
// the rounding constant. The result is its top 16 bits, of which this rank resolves the low byte,
// and the high byte leaves in carry-save form with its carry in for the next rank.
module rse_warp_interp (
  input  logic                  gclk_w2,
  input  logic                  gclk_w3,
  input  logic                  gclk_w4,
  input  logic                  gclk_w5,

  input  logic [7:0]            w1_fraction_x,
  input  logic [7:0]            w1_fraction_y,
  input  logic                  w1_parity_x,
  input  logic                  w1_parity_y,
  input  logic [3:0][15:0]      w3_pixel,

  output logic [7:0]            w5_pixel_low,
  output logic [7:0]            w5_pixel_high_sum,
  output logic [7:0]            w5_pixel_high_carry,
  output logic                  w5_pixel_round
);

  logic [7:0]  w2_fraction_x;
  logic [7:0]  w2_fraction_y;
  logic        w2_parity_x;
  logic        w2_parity_y;
  logic [8:0]  inverse_x;
  logic [8:0]  inverse_y;

  (* keep *) logic [1:0][1:0][8:0] w3_weight_x;
  logic [1:0][8:0]      w3_weight_y;
  (* keep *) logic [1:0][1:0][8:0] w4_weight_y;
  logic [1:0][23:0]     row_sum;
  logic [1:0][23:0]     w4_row;
  logic [24:0]          low_part;

  // W2
  always_ff @(posedge gclk_w2) begin
    w2_fraction_x <= w1_fraction_x;
    w2_fraction_y <= w1_fraction_y;
    w2_parity_x <= w1_parity_x;
    w2_parity_y <= w1_parity_y;
  end

  // W3: weights, one copy for each pixel that uses them
  assign inverse_x = 9'd256 - {1'b0, w2_fraction_x};
  assign inverse_y = 9'd256 - {1'b0, w2_fraction_y};

  always_ff @(posedge gclk_w3) begin
    for (int r = 0; r < 2; r++) begin
      w3_weight_x[r][0] <= w2_parity_x ? {1'b0, w2_fraction_x} : inverse_x;
      w3_weight_x[r][1] <= w2_parity_x ? inverse_x : {1'b0, w2_fraction_x};
    end
    w3_weight_y[0] <= w2_parity_y ? {1'b0, w2_fraction_y} : inverse_y;
    w3_weight_y[1] <= w2_parity_y ? inverse_y : {1'b0, w2_fraction_y};
  end

  // W4: row sums
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic [17:0][23:0] rows;
    logic [23:0]       sum;
    logic [23:0]       carry;

    for (genvar c = 0; c < 2; c++) begin : g_column
      for (genvar k = 0; k < 9; k++) begin : g_bit
        assign rows[9*c+k] = w3_weight_x[r][c][k] ? ({8'd0, w3_pixel[2*r+c]} << k) : 24'd0;
      end
    end

    rse_warp_compressor #(.ROWS(18), .WIDTH(24)) u_compress (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    assign row_sum[r] = sum + carry;
  end

  always_ff @(posedge gclk_w4) begin
    w4_row <= row_sum;
    w4_weight_y[0] <= w3_weight_y;
    w4_weight_y[1] <= w3_weight_y;
  end

  // W5: column sum and rounding; each weight copy serves half of the row-sum bits
  logic [18:0][31:0] column_rows;
  logic [31:0]       column_sum;
  logic [31:0]       column_carry;

  for (genvar r = 0; r < 2; r++) begin : g_weight
    for (genvar k = 0; k < 9; k++) begin : g_bit
      logic [23:0] masked;
      assign masked[11:0] = w4_row[r][11:0] & {12{w4_weight_y[0][r][k]}};
      assign masked[23:12] = w4_row[r][23:12] & {12{w4_weight_y[1][r][k]}};
      assign column_rows[9*r+k] = {8'd0, masked} << k;
    end
  end

  assign column_rows[18] = 32'h0000_8000;

  rse_warp_compressor #(.ROWS(19), .WIDTH(32)) u_compress (
    .rows  (column_rows),
    .sum   (column_sum),
    .carry (column_carry)
  );

  assign low_part = {1'b0, column_sum[23:0]} + {1'b0, column_carry[23:0]};

  always_ff @(posedge gclk_w5) begin
    w5_pixel_low <= low_part[23:16];
    w5_pixel_high_sum <= column_sum[31:24];
    w5_pixel_high_carry <= column_carry[31:24];
    w5_pixel_round <= low_part[24];
  end

endmodule
