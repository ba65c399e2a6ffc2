// One window slot of the centroid unit. The allocator stages a star into the
// slot during the line before its window, and the window opens at the next line
// start. The first rank tests each pixel against the window and the second adds
// it to S0 and Sx. Instead of Sy the slot keeps the sum of S0 taken at the start
// of every row after the first, so Sy = 15*S0 - prefix_sum and no second
// multiplier is needed.
module rse_cent_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pixel_valid,
  input  logic        pixel_sol,
  input  logic        pixel_sof,
  input  logic [12:0] pixel_column,
  input  logic [15:0] pixel_weight,
  input  logic [11:0] row,
  input  logic        stage,
  input  logic [63:0] entry,
  input  logic        clear,
  output logic        free,
  output logic        close,
  output logic [23:0] close_sum0,
  output logic [27:0] close_sumx,
  output logic [27:0] close_prefix,
  output logic [15:0] open_u,
  output logic [15:0] open_v,
  output logic [11:0] open_x0,
  output logic [11:0] open_y0
);

  logic        staged;
  logic        open;
  logic        stale;
  logic [3:0]  line;
  logic [11:0] staged_x0;
  logic [15:0] staged_u;
  logic [15:0] staged_v;

  logic        opening;
  logic        advance;
  logic        active;
  logic [11:0] x0;
  logic [12:0] offset;
  logic        hit;
  logic        last;

  logic        event_q;
  logic        hit_q;
  logic        sol_q;
  (* keep *) logic clear_sum0_q;
  (* keep *) logic clear_sumx_q;
  (* keep *) logic clear_prefix_q;
  logic [3:0]  lx_q;

  logic [23:0] sum0;
  logic [27:0] sumx;
  logic [27:0] prefix;
  logic [23:0] base_sum0;
  logic [27:0] base_sumx;
  logic [27:0] base_prefix;
  logic [19:0] moment;

  logic        staged_clock;
  logic        open_clock;
  logic        sum_clock;

  // row events
  assign opening = pixel_valid & pixel_sol & staged;
  assign advance = pixel_valid & pixel_sol & ~pixel_sof & ~staged & open & ~stale;
  assign active = opening | (open & ~stale & ~(pixel_sol & (pixel_sof | (line == 4'd15))));

  // window test
  assign x0 = opening ? staged_x0 : open_x0;
  assign offset = pixel_column - {1'b0, x0};
  assign hit = pixel_valid & active & (offset[12:4] == 9'd0);
  assign last = hit & (offset[3:0] == 4'd15) & (line == 4'd15) & ~pixel_sol;

  assign free = ~staged & (~open | (~stale & (line == 4'd15)));

  // slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
      open <= 1'b0;
      stale <= 1'b0;
      line <= '0;
    end else if (clear) begin
      staged <= 1'b0;
      open <= 1'b0;
      stale <= 1'b0;
    end else begin
      if (stage) begin
        staged <= 1'b1;
      end else if (opening) begin
        staged <= 1'b0;
      end

      if (opening) begin
        open <= 1'b1;
        stale <= 1'b0;
        line <= '0;
      end else if (pixel_valid & pixel_sof) begin
        open <= 1'b0;
        stale <= 1'b0;
      end else if (advance) begin
        if (line == 4'd15) begin
          stale <= 1'b1;
        end else begin
          line <= line + 4'd1;
        end
      end else if (last) begin
        open <= 1'b0;
      end
    end
  end

  // first rank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= 1'b0;
      hit_q <= 1'b0;
      sol_q <= 1'b0;
      clear_sum0_q <= 1'b0;
      clear_sumx_q <= 1'b0;
      clear_prefix_q <= 1'b0;
      close <= 1'b0;
      lx_q <= '0;
    end else begin
      event_q <= hit | opening | (advance & (line != 4'd15));
      hit_q <= hit;
      sol_q <= opening | advance;
      clear_sum0_q <= opening;
      clear_sumx_q <= opening;
      clear_prefix_q <= opening;
      close <= last;
      lx_q <= hit ? offset[3:0] : 4'd0;
    end
  end

  // staged star
  rse_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (stage),
    .test_enable (scan_en),
    .gclk        (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_x0 <= entry[43:32];
    staged_u <= entry[15:0];
    staged_v <= entry[31:16];
  end

  // open window
  rse_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (opening),
    .test_enable (scan_en),
    .gclk        (open_clock)
  );

  always_ff @(posedge open_clock) begin
    open_x0 <= staged_x0;
    open_y0 <= row;
    open_u <= staged_u;
    open_v <= staged_v;
  end

  // second rank, moment sums
  // Each sum has its own copy of the clear, which would otherwise load some
  // 80 gates on the carry path.
  assign base_sum0 = clear_sum0_q ? 24'd0 : sum0;
  assign base_sumx = clear_sumx_q ? 28'd0 : sumx;
  assign base_prefix = clear_prefix_q ? 28'd0 : prefix;

  assign moment = pixel_weight * lx_q;
  assign close_sum0 = base_sum0 + (hit_q ? {8'd0, pixel_weight} : 24'd0);
  assign close_sumx = base_sumx + {8'd0, moment};
  assign close_prefix = base_prefix + (sol_q ? {4'd0, base_sum0} : 28'd0);

  rse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (event_q),
    .test_enable (scan_en),
    .gclk        (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum0 <= close_sum0;
    sumx <= close_sumx;
    prefix <= close_prefix;
  end

endmodule
