// Record update: S + p and Q + p^2, then the new record by the keep decision
module rse_stack_update (
  input  logic [79:0]      w7_record,
  input  logic             w7_keep,
  input  logic [2:0][15:0] w7_pixel,
  output logic [79:0]      updated
);

  logic [7:0]  count;
  logic [7:0]  rejected;

  logic [8:0][31:0] pixel_square;
  logic [9:0][39:0] square_rows;
  logic [39:0]      square_sum;
  logic [39:0]      square_carry;
  logic [23:0]      sum_next;
  logic [39:0]      square_next;

  assign count = w7_record[71:64];
  assign rejected = w7_record[79:72];

  // new sums
  rse_stack_square #(.WIDTH(16), .COPIES(3)) u_pixel_square (
    .value (w7_pixel),
    .rows  (pixel_square)
  );

  for (genvar k = 0; k < 9; k++) begin : g_square_row
    assign square_rows[k] = {8'd0, pixel_square[k]};
  end

  assign square_rows[9] = w7_record[63:24];

  rse_warp_compressor #(.ROWS(10), .WIDTH(40)) u_square_sum (
    .rows  (square_rows),
    .sum   (square_sum),
    .carry (square_carry)
  );

  assign square_next = square_sum + square_carry;
  assign sum_next = w7_record[23:0] + {8'd0, w7_pixel[0]};

  // A kept sample at n = 255 leaves the record as it is, because adding to S and Q without
  // counting would make n*Q - S^2 negative and reject every later sample of the pixel.
  always_comb begin
    if (w7_keep) begin
      if (count == 8'd255) begin
        updated = w7_record;
      end else begin
        updated = {rejected, count + 8'd1, square_next, sum_next};
      end
    end else begin
      updated = w7_record;
      if (rejected != 8'd255) begin
        updated[79:72] = rejected + 8'd1;
      end
    end
  end

endmodule
