// Window banks and neighbour gather: bank (r, c) holds rows of parity r and columns of parity c
module rse_warp_gather (
  input  logic                  clk,
  input  logic                  gclk_w2,
  input  logic                  gclk_w3,

  input  logic [1:0]            write_row,
  input  logic [8:0]            write_address,
  input  logic [31:0]           write_even,
  input  logic [31:0]           write_odd,

  input  logic                  read_enable,
  input  logic [3:0][8:0]       w1_address,
  input  logic                  w1_select_even,
  input  logic                  w1_select_odd,

  output logic [3:0][15:0]      w3_pixel
);

  logic [3:0][31:0] read_data;
  (* keep *) logic [1:0] w2_select_even;
  (* keep *) logic [1:0] w2_select_odd;

  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 2; c++) begin : g_column
      localparam int BANK = 2 * r + c;

      rse_bank_ram u_bank (
        .clk     (clk),
        .wr_en   (write_row[r]),
        .wr_addr (write_address),
        .wr_data (c == 0 ? write_even : write_odd),
        .rd_en   (read_enable),
        .rd_addr (w1_address[BANK]),
        .rd_data (read_data[BANK])
      );
    end
  end

  // one copy of each select for each row of banks
  for (genvar r = 0; r < 2; r++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge gclk_w2) begin
      w2_select_even[r] <= w1_select_even;
      w2_select_odd[r] <= w1_select_odd;
    end
  end

  // Bank data goes through one 2:1 half-word select into its capture register, because the
  // macro's clock-to-output leaves no time for more.
  always_ff @(posedge gclk_w3) begin
    w3_pixel[0] <= w2_select_even[0] ? read_data[0][31:16] : read_data[0][15:0];
    w3_pixel[1] <= w2_select_odd[0] ? read_data[1][31:16] : read_data[1][15:0];
    w3_pixel[2] <= w2_select_even[1] ? read_data[2][31:16] : read_data[2][15:0];
    w3_pixel[3] <= w2_select_odd[1] ? read_data[3][31:16] : read_data[3][15:0];
  end

endmodule
