// Bilinear interpolation in two carry-save passes with a single rounding.
// The weights are steered to the banks by the parity of the window index, so bank (r, c) gets
// 256 - fx when c equals the parity of ix and fx otherwise, and likewise for rows. The first pass
// forms each row's sum of weighted pixels exactly, the second weights the two row sums and adds
// the rounding constant and keeps the top 16 bits, which equals the single-step form exactly.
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

  output logic [15:0]           w5_pixel
);

  logic [7:0]  w2_fraction_x;
  logic [7:0]  w2_fraction_y;
  (* keep *) logic [1:0] w2_parity_x;
  (* keep *) logic [1:0] w2_parity_y;
  logic [8:0]  inverse_x;
  logic [8:0]  inverse_y;

  // Weight copies are registers of their own with a keep attribute, each serving six bits of the
  // pixel or row sum, so no weight bit drives more than 24 loads.
  (* keep *) logic [1:0][1:0][2:0][8:0] w3_weight_x;
  logic [1:0][8:0]                      w3_weight_y;
  (* keep *) logic [3:0][1:0][8:0]      w4_weight_y;
  logic [1:0][8:0]                      weight_x;
  logic [1:0][23:0]     row_sum;
  logic [1:0][23:0]     w4_row;
  logic [31:0]          total;

  // W2
  always_ff @(posedge gclk_w2) begin
    w2_fraction_x <= w1_fraction_x;
    w2_fraction_y <= w1_fraction_y;
  end

  for (genvar i = 0; i < 2; i++) begin : g_parity_copy
    (* keep *)
    always_ff @(posedge gclk_w2) begin
      w2_parity_x[i] <= w1_parity_x;
      w2_parity_y[i] <= w1_parity_y;
    end
  end

  // W3: weights steered to the banks
  assign inverse_x = 9'd256 - {1'b0, w2_fraction_x};
  assign inverse_y = 9'd256 - {1'b0, w2_fraction_y};

  assign weight_x[0] = w2_parity_x[0] ? {1'b0, w2_fraction_x} : inverse_x;
  assign weight_x[1] = w2_parity_x[1] ? inverse_x : {1'b0, w2_fraction_x};

  for (genvar r = 0; r < 2; r++) begin : g_weight_x_row
    for (genvar c = 0; c < 2; c++) begin : g_weight_x_column
      for (genvar i = 0; i < 3; i++) begin : g_copy
        (* keep *)
        always_ff @(posedge gclk_w3) begin
          w3_weight_x[r][c][i] <= weight_x[c];
        end
      end
    end
  end

  always_ff @(posedge gclk_w3) begin
    w3_weight_y[0] <= w2_parity_y[0] ? {1'b0, w2_fraction_y} : inverse_y;
    w3_weight_y[1] <= w2_parity_y[1] ? inverse_y : {1'b0, w2_fraction_y};
  end

  // W4: row sums
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic [17:0][23:0] rows;
    logic [23:0]       sum;
    logic [23:0]       carry;

    for (genvar c = 0; c < 2; c++) begin : g_column
      for (genvar k = 0; k < 9; k++) begin : g_bit
        logic [15:0] masked;
        for (genvar b = 0; b < 16; b++) begin : g_pixel_bit
          assign masked[b] = w3_pixel[2*r+c][b] & w3_weight_x[r][c][b/6][k];
        end
        assign rows[9*c+k] = {8'd0, masked} << k;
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
  end

  for (genvar i = 0; i < 4; i++) begin : g_weight_y_copy
    (* keep *)
    always_ff @(posedge gclk_w4) begin
      w4_weight_y[i] <= w3_weight_y;
    end
  end

  // W5: column sum and rounding
  logic [18:0][31:0] column_rows;
  logic [31:0]       column_sum;
  logic [31:0]       column_carry;

  for (genvar r = 0; r < 2; r++) begin : g_weight
    for (genvar k = 0; k < 9; k++) begin : g_bit
      logic [23:0] masked;
      for (genvar i = 0; i < 4; i++) begin : g_slice
        assign masked[6*i+5:6*i] = w4_row[r][6*i+5:6*i] & {6{w4_weight_y[i][r][k]}};
      end
      assign column_rows[9*r+k] = {8'd0, masked} << k;
    end
  end

  assign column_rows[18] = 32'h0000_8000;

  rse_warp_compressor #(.ROWS(19), .WIDTH(32)) u_compress (
    .rows  (column_rows),
    .sum   (column_sum),
    .carry (column_carry)
  );

  assign total = column_sum + column_carry;

  always_ff @(posedge gclk_w5) begin
    w5_pixel <= total[31:16];
  end

endmodule
