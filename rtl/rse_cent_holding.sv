// Holding register of one window slot, waiting for the shared divider
module rse_cent_holding (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        close,
  input  logic [23:0] close_sum0,
  input  logic [27:0] close_sumx,
  input  logic [27:0] close_prefix,
  input  logic [15:0] close_u,
  input  logic [15:0] close_v,
  input  logic [11:0] close_x0,
  input  logic [11:0] close_y0,
  input  logic        release_slot,
  output logic        full,
  output logic [23:0] sum0,
  output logic [27:0] sumx,
  output logic [27:0] prefix,
  output logic [15:0] u,
  output logic [15:0] v,
  output logic [11:0] x0,
  output logic [11:0] y0
);

  logic hold_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (close) begin
      full <= 1'b1;
    end else if (release_slot) begin
      full <= 1'b0;
    end
  end

  rse_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    sum0 <= close_sum0;
    sumx <= close_sumx;
    prefix <= close_prefix;
    u <= close_u;
    v <= close_v;
    x0 <= close_x0;
    y0 <= close_y0;
  end

endmodule
