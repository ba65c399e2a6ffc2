// Shared sizes and register addresses
package rse_pkg;

  // window slots of the centroid unit
  parameter int SLOTS = 8;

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
  parameter logic [7:0] ADDR_WARP_A      = 8'h18;
  parameter logic [7:0] ADDR_SUM_N       = 8'h20;
  parameter logic [7:0] ADDR_STAR_BASE   = 8'h80;

  parameter logic [31:0] ID_VALUE = 32'h5253_4531;

  // identity transform, 2.22
  parameter logic [23:0] COEF_ONE = 24'h40_0000;

endpackage
