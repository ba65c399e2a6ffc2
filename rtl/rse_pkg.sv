// Shared sizes and register addresses
package rse_pkg;

  // window slots of the centroid unit
  parameter int SLOTS = 6;

  // register map
  parameter logic [7:0] ADDR_ID          = 8'h00;
  parameter logic [7:0] ADDR_CTRL        = 8'h01;
  parameter logic [7:0] ADDR_STATUS      = 8'h02;
  parameter logic [7:0] ADDR_IRQ_EN      = 8'h03;
  parameter logic [7:0] ADDR_FRAME_SIZE  = 8'h04;
  parameter logic [7:0] ADDR_BACKGROUND  = 8'h05;
  parameter logic [7:0] ADDR_CLIP_K2     = 8'h06;
  parameter logic [7:0] ADDR_SKIP_COUNT  = 8'h07;
  parameter logic [7:0] ADDR_CLAMP_COUNT = 8'h08;
  parameter logic [7:0] ADDR_COEF_A      = 8'h10;
  parameter logic [7:0] ADDR_COEF_B      = 8'h11;
  parameter logic [7:0] ADDR_COEF_C      = 8'h12;
  parameter logic [7:0] ADDR_COEF_D      = 8'h13;
  parameter logic [7:0] ADDR_COEF_E      = 8'h14;
  parameter logic [7:0] ADDR_COEF_F      = 8'h15;
  parameter logic [7:0] ADDR_WARP_A      = 8'h18;
  parameter logic [7:0] ADDR_WARP_B      = 8'h19;
  parameter logic [7:0] ADDR_WARP_C      = 8'h1a;
  parameter logic [7:0] ADDR_WARP_D      = 8'h1b;
  parameter logic [7:0] ADDR_WARP_E      = 8'h1c;
  parameter logic [7:0] ADDR_WARP_F      = 8'h1d;
  parameter logic [7:0] ADDR_SUM_N       = 8'h20;
  parameter logic [7:0] ADDR_SUM_U       = 8'h21;
  parameter logic [7:0] ADDR_SUM_V       = 8'h22;
  parameter logic [7:0] ADDR_SUM_X       = 8'h23;
  parameter logic [7:0] ADDR_SUM_Y       = 8'h24;
  parameter logic [7:0] ADDR_SUM_UU_LO   = 8'h26;
  parameter logic [7:0] ADDR_SUM_UU_HI   = 8'h27;
  parameter logic [7:0] ADDR_SUM_VV_LO   = 8'h28;
  parameter logic [7:0] ADDR_SUM_VV_HI   = 8'h29;
  parameter logic [7:0] ADDR_SUM_UV_LO   = 8'h2a;
  parameter logic [7:0] ADDR_SUM_UV_HI   = 8'h2b;
  parameter logic [7:0] ADDR_SUM_UX_LO   = 8'h2c;
  parameter logic [7:0] ADDR_SUM_UX_HI   = 8'h2d;
  parameter logic [7:0] ADDR_SUM_VX_LO   = 8'h2e;
  parameter logic [7:0] ADDR_SUM_VX_HI   = 8'h2f;
  parameter logic [7:0] ADDR_SUM_UY_LO   = 8'h30;
  parameter logic [7:0] ADDR_SUM_UY_HI   = 8'h31;
  parameter logic [7:0] ADDR_SUM_VY_LO   = 8'h32;
  parameter logic [7:0] ADDR_SUM_VY_HI   = 8'h33;
  parameter logic [7:0] ADDR_STAR_BASE   = 8'h80;

  parameter logic [31:0] ID_VALUE = 32'h5253_4531;

  // STATUS bits
  parameter int STATUS_SOLVE_DONE     = 0;
  parameter int STATUS_SOLVE_FEW      = 1;
  parameter int STATUS_SOLVE_SINGULAR = 2;
  parameter int STATUS_SOLVE_RANGE    = 3;
  parameter int STATUS_STAR_SKIP      = 4;
  parameter int STATUS_WARP_CLAMP     = 5;
  parameter int STATUS_WARP_FRAME     = 6;

  // reset values
  parameter logic [12:0] FRAME_EDGE_RESET = 13'h1000;
  parameter logic [7:0]  CLIP_K2_RESET    = 8'h90;

  // identity transform, 2.22
  parameter logic [23:0] COEF_ONE = 24'h40_0000;

endpackage
