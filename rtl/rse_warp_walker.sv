// Tile walker and address generator, the first rank of the pipeline.
// The walker steps the source position of each output pixel in raster order inside the tile with
// exact accumulators (plus a along a row, plus b from row to row). The loader gives the first
// position relative to the window origin, so the integer part is the window index directly. A
// pixel is issued whenever its window is loaded, its record is waiting and the pipeline is not
// held, and in that cycle its index is clamped to the window and turned into one word address
// for each of the four banks.
module rse_warp_walker (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  gclk_issue,
  input  logic                  hold,

  input  logic [1:0]            half_started,
  input  logic [1:0]            half_loaded,
  input  logic [1:0]            half_first,
  input  logic [1:0]            half_last,
  input  logic [1:0][39:0]      half_start_x,
  input  logic [1:0][39:0]      half_start_y,
  input  logic [23:0]           pending_a,
  input  logic [23:0]           pending_b,
  input  logic [23:0]           pending_d,
  input  logic [23:0]           pending_e,

  input  logic                  record_valid,
  output logic                  issue,
  output logic                  tile_done,
  output logic                  tile_done_half,
  output logic                  frame_begin,
  output logic                  clamp,

  output logic [3:0][8:0]       w1_address,
  output logic                  w1_select_even,
  output logic                  w1_select_odd,
  output logic [7:0]            w1_fraction_x,
  output logic [7:0]            w1_fraction_y,
  output logic                  w1_parity_x,
  output logic                  w1_parity_y,
  output logic                  w1_half,
  output logic                  w1_tile_last,
  output logic                  w1_frame_last
);

  logic        current;
  logic        other;
  logic        need_start;
  logic [4:0]  column;
  logic [4:0]  row;
  logic        row_end;
  logic        tile_end;

  logic        start_current;
  logic        start_other;
  logic        start;
  logic        start_half;
  logic        start_first;
  logic [39:0] start_x;
  logic [39:0] start_y;
  logic [23:0] start_b;
  logic [23:0] start_e;

  logic [23:0] active_a;
  logic [23:0] active_b;
  logic [23:0] active_d;
  logic [23:0] active_e;
  (* keep *) logic [3:0][1:0] active_sign;
  logic [39:0] step_a;
  logic [39:0] step_b;
  logic [39:0] step_d;
  logic [39:0] step_e;
  logic [39:0] w1_position_x;
  logic [39:0] w1_position_y;
  logic [39:0] w1_line_x;
  logic [39:0] w1_line_y;
  logic        in_reset;
  logic        line_load;
  logic        gclk_active;
  logic        gclk_line;

  logic [17:0] offset_x;
  logic [17:0] offset_y;
  logic        below_x;
  logic        above_x;
  logic        below_y;
  logic        above_y;
  logic [5:0]  index_x;
  logic [5:0]  index_y;
  logic [7:0]  fraction_x;
  logic [7:0]  fraction_y;
  logic [3:0]  column_word [2];
  logic [4:0]  row_pair [2];
  logic [3:0][8:0] address;

  // issue
  assign other = !current;
  assign row_end = (column == 5'd31);
  assign tile_end = row_end && (row == 5'd31);
  assign issue = !need_start && half_loaded[current] && record_valid && !hold;

  assign tile_done = issue && tile_end;
  assign tile_done_half = current;

  // The next tile's first position is loaded with the current tile's last issue when its header
  // has been seen, so a loaded window follows without a gap.
  assign start_current = need_start && half_started[current];
  assign start_other = issue && tile_end && half_started[other];
  assign start = start_current || start_other;
  assign start_half = need_start ? current : other;
  assign start_first = half_first[start_half];
  assign start_x = half_start_x[start_half];
  assign start_y = half_start_y[start_half];
  assign start_b = start_first ? pending_b : active_b;
  assign start_e = start_first ? pending_e : active_e;
  assign frame_begin = start && start_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 1'b0;
      need_start <= 1'b1;
      column <= '0;
      row <= '0;
    end else begin
      if (issue) begin
        if (tile_end) begin
          current <= other;
          need_start <= !half_started[other];
          column <= '0;
          row <= '0;
        end else if (row_end) begin
          column <= '0;
          row <= row + 5'd1;
        end else begin
          column <= column + 5'd1;
        end
      end else if (start_current) begin
        need_start <= 1'b0;
      end
    end
  end

  // Stepping coefficients load only at a frame's first tile. Their gate also opens during the
  // reset, because a simulation that starts with the reset already low gives the reset no edge.
  assign in_reset = !rst_n;

  rse_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (frame_begin || in_reset),
    .test_enable (scan_en),
    .gclk        (gclk_active)
  );

  always_ff @(posedge gclk_active or negedge rst_n) begin
    if (!rst_n) begin
      active_a <= rse_pkg::COEF_ONE;
      active_b <= '0;
      active_d <= '0;
      active_e <= rse_pkg::COEF_ONE;
    end else begin
      active_a <= pending_a;
      active_b <= pending_b;
      active_d <= pending_d;
      active_e <= pending_e;
    end
  end

  // The sign of each coefficient has copies of its own, each extending it over eight bits.
  for (genvar i = 0; i < 2; i++) begin : g_sign_copy
    (* keep *)
    always_ff @(posedge gclk_active or negedge rst_n) begin
      if (!rst_n) begin
        active_sign[0][i] <= 1'b0;
        active_sign[1][i] <= 1'b0;
        active_sign[2][i] <= 1'b0;
        active_sign[3][i] <= 1'b0;
      end else begin
        active_sign[0][i] <= pending_a[23];
        active_sign[1][i] <= pending_b[23];
        active_sign[2][i] <= pending_d[23];
        active_sign[3][i] <= pending_e[23];
      end
    end
  end

  assign step_a = {{8{active_sign[0][1]}}, {8{active_sign[0][0]}}, active_a};
  assign step_b = {{8{active_sign[1][1]}}, {8{active_sign[1][0]}}, active_b};
  assign step_d = {{8{active_sign[2][1]}}, {8{active_sign[2][0]}}, active_d};
  assign step_e = {{8{active_sign[3][1]}}, {8{active_sign[3][0]}}, active_e};

  always_ff @(posedge clk) begin
    if (start) begin
      w1_position_x <= start_x;
      w1_position_y <= start_y;
    end else if (issue) begin
      if (row_end) begin
        w1_position_x <= w1_line_x;
        w1_position_y <= w1_line_y;
      end else begin
        w1_position_x <= w1_position_x + step_a;
        w1_position_y <= w1_position_y + step_d;
      end
    end
  end

  // Line start loads only at a tile start or a row end
  assign line_load = start || (issue && row_end);

  rse_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gclk        (gclk_line)
  );

  always_ff @(posedge gclk_line) begin
    if (start) begin
      w1_line_x <= start_x + {{16{start_b[23]}}, start_b};
      w1_line_y <= start_y + {{16{start_e[23]}}, start_e};
    end else begin
      w1_line_x <= w1_line_x + step_b;
      w1_line_y <= w1_line_y + step_e;
    end
  end

  // window position and clamp
  assign offset_x = w1_position_x[39:22];
  assign offset_y = w1_position_y[39:22];
  assign below_x = offset_x[17];
  assign below_y = offset_y[17];
  assign above_x = !offset_x[17] && (offset_x[16:0] > 17'd42);
  assign above_y = !offset_y[17] && (offset_y[16:0] > 17'd42);
  assign index_x = below_x ? 6'd0 : above_x ? 6'd42 : offset_x[5:0];
  assign index_y = below_y ? 6'd0 : above_y ? 6'd42 : offset_y[5:0];
  assign fraction_x = below_x ? 8'd0 : above_x ? 8'd255 : w1_position_x[21:14];
  assign fraction_y = below_y ? 8'd0 : above_y ? 8'd255 : w1_position_y[21:14];

  // bank addresses
  assign column_word[0] = index_x[5:2] + {3'd0, index_x[1] & index_x[0]};
  assign column_word[1] = index_x[5:2];
  assign row_pair[0] = index_y[5:1] + {4'd0, index_y[0]};
  assign row_pair[1] = index_y[5:1];

  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 2; c++) begin : g_column
      assign address[2*r+c] = {current, {row_pair[r], 3'd0} + {2'd0, row_pair[r], 1'b0} +
                                        {3'd0, row_pair[r]} + {4'd0, column_word[c]}};
    end
  end

  always_ff @(posedge gclk_issue) begin
    w1_address <= address;
    w1_select_even <= index_x[1] ^ index_x[0];
    w1_select_odd <= index_x[1];
    w1_fraction_x <= fraction_x;
    w1_fraction_y <= fraction_y;
    w1_parity_x <= index_x[0];
    w1_parity_y <= index_y[0];
    w1_half <= current;
    w1_tile_last <= tile_end;
    w1_frame_last <= tile_end && half_last[current];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp <= 1'b0;
    end else begin
      clamp <= issue && (below_x || above_x || below_y || above_y);
    end
  end

endmodule
