// Pixel front end of the centroid unit: boundary registers, coordinates,
// background subtraction and the broadcast tree to the window slots.
// The tree has one copy per two slots. Its column and marks leave one stage
// ahead of the weight, so that a slot can register its window test from the
// column while the matching weight moves into its leaf register.
module rse_cent_front #(
  parameter int PAIRS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cent_enable,
  input  logic [15:0]            background,
  input  logic                   pix_valid,
  input  logic [15:0]            pix_data,
  input  logic                   pix_sof,
  input  logic                   pix_sol,
  input  logic                   pix_eof,
  output logic                   line_start,
  output logic                   frame_start,
  output logic                   frame_last,
  output logic [11:0]            row,
  output logic [PAIRS-1:0]       pair_valid,
  output logic [PAIRS-1:0]       pair_sol,
  output logic [PAIRS-1:0]       pair_sof,
  output logic [PAIRS-1:0][12:0] pair_column,
  output logic [PAIRS-1:0][15:0] pair_weight
);

  logic        in_valid;
  logic        in_sof;
  logic        in_sol;
  logic        in_eof;
  logic [15:0] in_data;
  logic        accept;
  logic        pixel;
  logic [16:0] difference;
  logic [12:0] column;
  logic [15:0] weight;
  logic [15:0] weight_delayed;

  // boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_sol <= 1'b0;
      in_eof <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_sof <= pix_sof;
      in_sol <= pix_sol;
      in_eof <= pix_eof;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
  end

  // coordinates and marks
  assign accept = in_valid & cent_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= 1'b0;
      line_start <= 1'b0;
      frame_start <= 1'b0;
      frame_last <= 1'b0;
      column <= '0;
      row <= '0;
    end else begin
      pixel <= accept;
      line_start <= accept & (in_sol | in_sof);
      frame_start <= accept & in_sof;
      frame_last <= accept & in_eof;
      if (accept) begin
        if (in_sof) begin
          column <= '0;
          row <= '0;
        end else if (in_sol) begin
          column <= '0;
          row <= row + 12'd1;
        end else begin
          column <= column + 13'd1;
        end
      end
    end
  end

  // background subtraction
  assign difference = {1'b0, in_data} - {1'b0, background};

  always_ff @(posedge clk) begin
    weight <= difference[16] ? 16'd0 : difference[15:0];
    weight_delayed <= weight;
  end

  // broadcast tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_sol <= '0;
      pair_sof <= '0;
    end else begin
      pair_valid <= {PAIRS{pixel}};
      pair_sol <= {PAIRS{line_start}};
      pair_sof <= {PAIRS{frame_start}};
    end
  end

  always_ff @(posedge clk) begin
    pair_column <= {PAIRS{column}};
    pair_weight <= {PAIRS{weight_delayed}};
  end

endmodule
