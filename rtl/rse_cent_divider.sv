// Shared divider of the centroid unit. It takes the full holding registers
// lowest slot first and forms 16*x0 + floor(16*Sx/S0), then the same for y,
// by restoring division with eight quotient bits per axis, since Sx and Sy
// never exceed 15*S0. A window with S0 = 0 is released without a centroid.
module rse_cent_divider #(
  parameter int SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SLOTS-1:0]       full,
  input  logic [SLOTS-1:0][23:0] hold_sum0,
  input  logic [SLOTS-1:0][27:0] hold_sumx,
  input  logic [SLOTS-1:0][27:0] hold_prefix,
  input  logic [SLOTS-1:0][15:0] hold_u,
  input  logic [SLOTS-1:0][15:0] hold_v,
  input  logic [SLOTS-1:0][11:0] hold_x0,
  input  logic [SLOTS-1:0][11:0] hold_y0,
  output logic [SLOTS-1:0]       release_slot,
  output logic                   busy,
  output logic                   cent_valid,
  output logic [15:0]            cent_u,
  output logic [15:0]            cent_v,
  output logic [15:0]            cent_x,
  output logic [15:0]            cent_y
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD_X,
    DIVIDE_X,
    LOAD_Y,
    DIVIDE_Y,
    DELIVER
  } state_t;

  state_t           state;
  logic [SLOTS-1:0] select;
  logic [2:0]       step;
  logic             load;
  logic             divide;
  logic             empty;

  logic [23:0] sum0;
  logic [27:0] sumx;
  logic [27:0] prefix;
  logic [15:0] u;
  logic [15:0] v;
  logic [11:0] x0;
  logic [11:0] y0;
  logic [27:0] dividend;

  logic [23:0] divisor;
  logic [23:0] remainder;
  logic [7:0]  low;
  logic [7:0]  quotient;
  logic [7:0]  quotient_x;
  logic [7:0]  quotient_y;
  logic [24:0] trial;
  logic        datapath_clock;

  // holding register select
  always_comb begin
    sum0 = '0;
    sumx = '0;
    prefix = '0;
    u = '0;
    v = '0;
    x0 = '0;
    y0 = '0;
    for (int k = 0; k < SLOTS; k++) begin
      sum0 = sum0 | (hold_sum0[k] & {24{select[k]}});
      sumx = sumx | (hold_sumx[k] & {28{select[k]}});
      prefix = prefix | (hold_prefix[k] & {28{select[k]}});
      u = u | (hold_u[k] & {16{select[k]}});
      v = v | (hold_v[k] & {16{select[k]}});
      x0 = x0 | (hold_x0[k] & {12{select[k]}});
      y0 = y0 | (hold_y0[k] & {12{select[k]}});
    end
  end

  // The y axis divides the row-prefix sum Q instead of Sy = 15*S0 - Q, so
  // floor(16*Sy/S0) = 240 - ceil(16*Q/S0), which needs no wide subtraction.
  assign dividend = (state == LOAD_X) ? sumx : prefix;

  assign load = (state == LOAD_X) | (state == LOAD_Y);
  assign divide = (state == DIVIDE_X) | (state == DIVIDE_Y);
  assign empty = (state == LOAD_X) & (sum0 == 24'd0);
  assign release_slot = (empty | (state == DELIVER)) ? select : '0;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      select <= '0;
      step <= '0;
      cent_valid <= 1'b0;
    end else begin
      cent_valid <= (state == DELIVER);
      case (state)
        IDLE: begin
          if (|full) begin
            select <= full & (~full + SLOTS'(1));
            state <= LOAD_X;
          end
        end
        LOAD_X: begin
          state <= state_t'(empty ? IDLE : DIVIDE_X);
        end
        DIVIDE_X: begin
          if (step == 3'd7) begin
            state <= LOAD_Y;
          end
        end
        LOAD_Y: begin
          state <= DIVIDE_Y;
        end
        DIVIDE_Y: begin
          if (step == 3'd7) begin
            state <= DELIVER;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      step <= divide ? step + 3'd1 : 3'd0;
    end
  end

  assign busy = (state != IDLE);

  // restoring division, one quotient bit per cycle
  assign trial = {remainder, low[7]} - {1'b0, divisor};

  rse_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (datapath_clock)
  );

  always_ff @(posedge datapath_clock) begin
    if (state == LOAD_X) begin
      divisor <= sum0;
    end

    if (load) begin
      remainder <= dividend[27:4];
      low <= {dividend[3:0], 4'd0};
      quotient <= '0;
    end else if (divide) begin
      remainder <= trial[24] ? {remainder[22:0], low[7]} : trial[23:0];
      low <= {low[6:0], 1'b0};
      quotient <= {quotient[6:0], ~trial[24]};
    end

    if (state == LOAD_Y) begin
      quotient_x <= quotient;
    end
  end

  // centroid out
  assign quotient_y = 8'd240 - quotient - {7'd0, (remainder != 24'd0)};

  always_ff @(posedge datapath_clock) begin
    if (state == DELIVER) begin
      cent_u <= u;
      cent_v <= v;
      cent_x <= {x0 + {8'd0, quotient_x[7:4]}, quotient_x[3:0]};
      cent_y <= {y0 + {8'd0, quotient_y[7:4]}, quotient_y[3:0]};
    end
  end

endmodule
