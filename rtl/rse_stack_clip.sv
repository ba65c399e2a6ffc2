// Clip test terms, carried beside the warp from issue to the last rank.
// The record-only bound X = -K*(n*Q - S^2) - 1 is formed while the pixel is still being fetched
// and interpolated: S^2 - n*Q is compressed at W2 with the low part of its final add, W3 finishes
// the add and multiplies by K, and W4 resolves X. Once p arrives, W6 resolves d = n*p - S and
// W7 forms the sign of U = 16*d^2 + X, which is negative exactly when
// 16*(n*p - S)^2 <= K*(n*Q - S^2), and registers the keep decision.
module rse_stack_clip (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gclk_w1,
  input  logic                  gclk_w2,
  input  logic                  gclk_w3,
  input  logic                  gclk_w4,
  input  logic                  gclk_w5,
  input  logic                  gclk_w6,
  input  logic                  gclk_w7,

  input  logic [7:0]            clip_k2,
  input  logic [79:0]           record,
  input  logic                  w1_frame_last,
  input  logic [15:0]           w5_pixel,

  output logic [79:0]           w7_record,
  output logic                  w7_frame_last,
  output logic                  w7_keep,
  output logic [2:0][15:0]      w7_pixel
);

  // Every copy below is its own register with a keep attribute, because synthesis merges equal
  // registers. Each copy serves one slice of a wide product, so none drives more than 24 loads.
  (* keep *) logic [9:0][7:0]  k2_copy;

  logic [79:0]                 w1_record;
  (* keep *) logic [7:0][7:0]  w1_count;
  (* keep *) logic [2:0][23:0] w1_sum;

  logic [79:0] w2_record;
  logic        w2_frame_last;
  logic [19:0] w2_negative_low;
  logic        w2_negative_low_carry;
  logic [29:0] w2_negative_high_sum;
  logic [29:0] w2_negative_high_carry;

  logic [79:0] w3_record;
  logic        w3_frame_last;
  logic [28:0] w3_bound_low;
  logic        w3_bound_low_carry;
  logic [28:0] w3_bound_high_sum;
  logic [28:0] w3_bound_high_carry;

  logic [79:0] w4_record;
  logic        w4_frame_last;
  logic [57:0] w4_bound;

  logic [79:0]                w5_record;
  logic                       w5_frame_last;
  logic [57:0]                w5_bound;
  (* keep *) logic [1:0][7:0] w5_count;

  logic [79:0]                 w6_record;
  logic                        w6_frame_last;
  logic [57:0]                 w6_bound;
  logic [15:0]                 w6_pixel;
  (* keep *) logic [3:0][23:0] w6_difference;
  (* keep *) logic [14:0]      w6_sign;

  // local copies of K
  for (genvar i = 0; i < 10; i++) begin : g_k2_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        k2_copy[i] <= '0;
      end else begin
        k2_copy[i] <= clip_k2;
      end
    end
  end

  // W1: the issued record, with copies of n and S for the wide products
  always_ff @(posedge gclk_w1) begin
    w1_record <= record;
  end

  for (genvar i = 0; i < 8; i++) begin : g_w1_count
    (* keep *)
    always_ff @(posedge gclk_w1) begin
      w1_count[i] <= record[71:64];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_w1_sum
    (* keep *)
    always_ff @(posedge gclk_w1) begin
      w1_sum[i] <= record[23:0];
    end
  end

  // W2: S^2 - n*Q in carry-save form. The n*Q rows are inverted and the count of inverted rows
  // is added back, which negates them modulo 2^50.
  logic [12:0][47:0] sum_square;
  logic [21:0][49:0] negative_rows;
  logic [49:0]       negative_sum;
  logic [49:0]       negative_carry;
  logic [20:0]       negative_low;

  rse_stack_square #(.WIDTH(24), .COPIES(3)) u_sum_square (
    .value (w1_sum),
    .rows  (sum_square)
  );

  for (genvar k = 0; k < 13; k++) begin : g_square_row
    assign negative_rows[k] = {2'b00, sum_square[k]};
  end

  for (genvar k = 0; k < 8; k++) begin : g_product_row
    logic [39:0] masked;
    for (genvar i = 0; i < 8; i++) begin : g_slice
      assign masked[5*i+4:5*i] = w1_record[24+5*i+4:24+5*i] & {5{w1_count[i][k]}};
    end
    assign negative_rows[13+k] = ~({10'd0, masked} << k);
  end

  assign negative_rows[21] = 50'd8;

  rse_warp_compressor #(.ROWS(22), .WIDTH(50)) u_negative (
    .rows  (negative_rows),
    .sum   (negative_sum),
    .carry (negative_carry)
  );

  // The final add is cut after its low 20 bits, so W2 and W3 each carry about half of the
  // record terms.
  assign negative_low = {1'b0, negative_sum[19:0]} + {1'b0, negative_carry[19:0]};

  always_ff @(posedge gclk_w2) begin
    w2_record <= w1_record;
    w2_frame_last <= w1_frame_last;
    w2_negative_low <= negative_low[19:0];
    w2_negative_low_carry <= negative_low[20];
    w2_negative_high_sum <= negative_sum[49:20];
    w2_negative_high_carry <= negative_carry[49:20];
  end

  // W3: K*(S^2 - n*Q) - 1, resolved in its low 29 bits
  logic [49:0]      negative;
  logic [8:0][57:0] bound_rows;
  logic [57:0]      bound_sum;
  logic [57:0]      bound_carry;
  logic [29:0]      bound_low;

  assign negative[19:0] = w2_negative_low;
  assign negative[49:20] = w2_negative_high_sum + w2_negative_high_carry + {29'd0, w2_negative_low_carry};

  for (genvar k = 0; k < 8; k++) begin : g_bound_row
    logic [49:0] masked;
    for (genvar i = 0; i < 10; i++) begin : g_slice
      assign masked[5*i+4:5*i] = negative[5*i+4:5*i] & {5{k2_copy[i][k]}};
    end
    assign bound_rows[k] = {{8{masked[49]}}, masked} << k;
  end

  assign bound_rows[8] = '1;

  rse_warp_compressor #(.ROWS(9), .WIDTH(58)) u_bound (
    .rows  (bound_rows),
    .sum   (bound_sum),
    .carry (bound_carry)
  );

  assign bound_low = {1'b0, bound_sum[28:0]} + {1'b0, bound_carry[28:0]};

  always_ff @(posedge gclk_w3) begin
    w3_record <= w2_record;
    w3_frame_last <= w2_frame_last;
    w3_bound_low <= bound_low[28:0];
    w3_bound_low_carry <= bound_low[29];
    w3_bound_high_sum <= bound_sum[57:29];
    w3_bound_high_carry <= bound_carry[57:29];
  end

  // W4: bound resolved
  always_ff @(posedge gclk_w4) begin
    w4_record <= w3_record;
    w4_frame_last <= w3_frame_last;
    w4_bound[28:0] <= w3_bound_low;
    w4_bound[57:29] <= w3_bound_high_sum + w3_bound_high_carry + {28'd0, w3_bound_low_carry};
  end

  // W5: carried, with copies of n for n*p
  always_ff @(posedge gclk_w5) begin
    w5_record <= w4_record;
    w5_frame_last <= w4_frame_last;
    w5_bound <= w4_bound;
  end

  for (genvar i = 0; i < 2; i++) begin : g_w5_count
    (* keep *)
    always_ff @(posedge gclk_w5) begin
      w5_count[i] <= w4_record[71:64];
    end
  end

  // W6: d = n*p - S
  logic [9:0][24:0] difference_rows;
  logic [24:0]      difference_sum;
  logic [24:0]      difference_carry;
  logic [24:0]      difference;

  for (genvar k = 0; k < 8; k++) begin : g_difference_row
    logic [15:0] masked;
    assign masked[7:0] = w5_pixel[7:0] & {8{w5_count[0][k]}};
    assign masked[15:8] = w5_pixel[15:8] & {8{w5_count[1][k]}};
    assign difference_rows[k] = {9'd0, masked} << k;
  end

  assign difference_rows[8] = ~{1'b0, w5_record[23:0]};
  assign difference_rows[9] = 25'd1;

  rse_warp_compressor #(.ROWS(10), .WIDTH(25)) u_difference (
    .rows  (difference_rows),
    .sum   (difference_sum),
    .carry (difference_carry)
  );

  assign difference = difference_sum + difference_carry;

  always_ff @(posedge gclk_w6) begin
    w6_record <= w5_record;
    w6_frame_last <= w5_frame_last;
    w6_bound <= w5_bound;
    w6_pixel <= w5_pixel;
  end

  for (genvar i = 0; i < 4; i++) begin : g_w6_difference
    (* keep *)
    always_ff @(posedge gclk_w6) begin
      w6_difference[i] <= difference[23:0];
    end
  end

  // one sign copy for every eight bits that it inverts or masks
  for (genvar i = 0; i < 15; i++) begin : g_w6_sign
    (* keep *)
    always_ff @(posedge gclk_w6) begin
      w6_sign[i] <= difference[24];
    end
  end

  // W7: sign of U = 16*d^2 + X, with d^2 = e^2 + s*(2e + 1) for e = |d| - s taken by inverting
  logic [3:0][23:0]  magnitude;
  logic [24:0]       correction;
  logic [12:0][47:0] difference_square;
  logic [14:0][57:0] test_rows;
  logic [57:0]       test_sum;
  logic [57:0]       test_carry;
  logic [57:0]       test;

  for (genvar i = 0; i < 4; i++) begin : g_magnitude
    for (genvar b = 0; b < 24; b++) begin : g_bit
      assign magnitude[i][b] = w6_difference[i][b] ^ w6_sign[3*i+b/8];
    end
  end

  assign correction[7:0] = {magnitude[3][6:0], 1'b1} & {8{w6_sign[12]}};
  assign correction[16:8] = magnitude[3][15:7] & {9{w6_sign[13]}};
  assign correction[24:17] = magnitude[3][23:16] & {8{w6_sign[14]}};

  rse_stack_square #(.WIDTH(24), .COPIES(3)) u_difference_square (
    .value (magnitude[2:0]),
    .rows  (difference_square)
  );

  for (genvar k = 0; k < 13; k++) begin : g_test_row
    assign test_rows[k] = {6'd0, difference_square[k], 4'd0};
  end

  assign test_rows[13] = {29'd0, correction, 4'd0};
  assign test_rows[14] = w6_bound;

  rse_warp_compressor #(.ROWS(15), .WIDTH(58)) u_test (
    .rows  (test_rows),
    .sum   (test_sum),
    .carry (test_carry)
  );

  assign test = test_sum + test_carry;

  always_ff @(posedge gclk_w7) begin
    w7_record <= w6_record;
    w7_frame_last <= w6_frame_last;
    w7_keep <= (w6_record[71:64] < 8'd3) || test[57];
  end

  for (genvar i = 0; i < 3; i++) begin : g_w7_pixel
    (* keep *)
    always_ff @(posedge gclk_w7) begin
      w7_pixel[i] <= w6_pixel;
    end
  end

endmodule
