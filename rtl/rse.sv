// Naktong-RSE block top
module rse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic        pix_eof,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [63:0] tile_data,

  input  logic        rec_in_valid,
  output logic        rec_in_ready,
  input  logic [79:0] rec_in_data,
  output logic        rec_out_valid,
  input  logic        rec_out_ready,
  output logic [79:0] rec_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic port_rst_n;

  rse_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rse_reset_sync u_port_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // The star table's port registers take a reset that asserts and releases at clk edges, so that
  // a core reset never moves the macro's pins between edges.
  logic table_rst_n;
  logic table_clear_n;

  rse_reset_clocked u_table_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (table_rst_n),
    .clear_n   (table_clear_n)
  );

  // register port crossing
  logic        xfer_req;
  logic        xfer_we;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        xfer_ready;
  logic        xfer_echo;
  logic        irq_level;

  // settings
  logic        cent_enable;
  logic        warp_enable;
  logic [12:0] frame_width;
  logic [12:0] frame_height;
  logic [15:0] background;
  logic [7:0]  clip_k2;
  logic [23:0] coef_a;
  logic [23:0] coef_b;
  logic [29:0] coef_c;
  logic [23:0] coef_d;
  logic [23:0] coef_e;
  logic [29:0] coef_f;

  // star table host access
  logic        host_tbl_req;
  logic        host_tbl_we;
  logic [5:0]  host_tbl_index;
  logic        host_tbl_hi;
  logic [31:0] host_tbl_wdata;
  logic        host_tbl_ack;
  logic [31:0] host_tbl_rdata;

  // centroid to solve
  logic        star_skip;
  logic        solve_scan_done;
  logic        cent_valid;
  logic [15:0] cent_u;
  logic [15:0] cent_v;
  logic [15:0] cent_x;
  logic [15:0] cent_y;
  logic        cent_frame_start;
  logic        cent_frame_end;

  // solve table port
  logic        solve_tbl_en;
  logic        solve_tbl_we;
  logic [5:0]  solve_tbl_index;
  logic [63:0] solve_tbl_wdata;
  logic [63:0] solve_tbl_wmask;
  logic [63:0] tbl_rdata;
  logic        solve_writeback_done;
  logic        solve_buffer_held;
  logic [5:0]  solve_buffer_index;
  logic        solve_job_held;
  logic [5:0]  solve_job_index;

  // solve results
  logic        solve_load;
  logic [23:0] solve_a;
  logic [23:0] solve_b;
  logic [29:0] solve_c;
  logic [23:0] solve_d;
  logic [23:0] solve_e;
  logic [29:0] solve_f;
  logic        solve_status_valid;
  logic        solve_few;
  logic        solve_singular;
  logic        solve_range;
  logic [6:0]  sum_n;
  logic [21:0] sum_u;
  logic [21:0] sum_v;
  logic [21:0] sum_x;
  logic [21:0] sum_y;
  logic [37:0] sum_uu;
  logic [37:0] sum_vv;
  logic [37:0] sum_uv;
  logic [37:0] sum_ux;
  logic [37:0] sum_vx;
  logic [37:0] sum_uy;
  logic [37:0] sum_vy;

  // warp working set and events
  logic [23:0] warp_a;
  logic [23:0] warp_b;
  logic [29:0] warp_c;
  logic [23:0] warp_d;
  logic [23:0] warp_e;
  logic [29:0] warp_f;
  logic        warp_clamp;
  logic        warp_frame_done;

  rse_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (port_rst_n),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .xfer_ready (xfer_ready),
    .xfer_echo  (xfer_echo),
    .irq_level  (irq_level)
  );

  rse_cfg_regs u_cfg_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .table_rst_n        (table_rst_n),
    .table_clear_n      (table_clear_n),
    .scan_en            (scan_en),
    .xfer_req           (xfer_req),
    .xfer_we            (xfer_we),
    .xfer_addr          (xfer_addr),
    .xfer_wdata         (xfer_wdata),
    .xfer_ack           (xfer_ack),
    .xfer_rdata         (xfer_rdata),
    .xfer_ready         (xfer_ready),
    .xfer_echo          (xfer_echo),
    .irq_level          (irq_level),
    .cent_enable        (cent_enable),
    .warp_enable        (warp_enable),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .background         (background),
    .clip_k2            (clip_k2),
    .coef_a             (coef_a),
    .coef_b             (coef_b),
    .coef_c             (coef_c),
    .coef_d             (coef_d),
    .coef_e             (coef_e),
    .coef_f             (coef_f),
    .host_tbl_req       (host_tbl_req),
    .host_tbl_we        (host_tbl_we),
    .host_tbl_index     (host_tbl_index),
    .host_tbl_hi        (host_tbl_hi),
    .host_tbl_wdata     (host_tbl_wdata),
    .host_tbl_ack       (host_tbl_ack),
    .host_tbl_rdata     (host_tbl_rdata),
    .star_skip          (star_skip),
    .solve_scan_done    (solve_scan_done),
    .solve_load         (solve_load),
    .solve_a            (solve_a),
    .solve_b            (solve_b),
    .solve_c            (solve_c),
    .solve_d            (solve_d),
    .solve_e            (solve_e),
    .solve_f            (solve_f),
    .solve_status_valid (solve_status_valid),
    .solve_few          (solve_few),
    .solve_singular     (solve_singular),
    .solve_range        (solve_range),
    .sum_n              (sum_n),
    .sum_u              (sum_u),
    .sum_v              (sum_v),
    .sum_x              (sum_x),
    .sum_y              (sum_y),
    .sum_uu             (sum_uu),
    .sum_vv             (sum_vv),
    .sum_uv             (sum_uv),
    .sum_ux             (sum_ux),
    .sum_vx             (sum_vx),
    .sum_uy             (sum_uy),
    .sum_vy             (sum_vy),
    .warp_a             (warp_a),
    .warp_b             (warp_b),
    .warp_c             (warp_c),
    .warp_d             (warp_d),
    .warp_e             (warp_e),
    .warp_f             (warp_f),
    .warp_clamp         (warp_clamp),
    .warp_frame_done    (warp_frame_done)
  );

  rse_centroid u_centroid (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .table_rst_n          (table_rst_n),
    .table_clear_n        (table_clear_n),
    .scan_en              (scan_en),
    .pix_valid            (pix_valid),
    .pix_data             (pix_data),
    .pix_sof              (pix_sof),
    .pix_sol              (pix_sol),
    .pix_eof              (pix_eof),
    .cent_enable          (cent_enable),
    .frame_width          (frame_width),
    .frame_height         (frame_height),
    .background           (background),
    .host_tbl_req         (host_tbl_req),
    .host_tbl_we          (host_tbl_we),
    .host_tbl_index       (host_tbl_index),
    .host_tbl_hi          (host_tbl_hi),
    .host_tbl_wdata       (host_tbl_wdata),
    .host_tbl_ack         (host_tbl_ack),
    .host_tbl_rdata       (host_tbl_rdata),
    .star_skip            (star_skip),
    .cent_valid           (cent_valid),
    .cent_u               (cent_u),
    .cent_v               (cent_v),
    .cent_x               (cent_x),
    .cent_y               (cent_y),
    .cent_frame_start     (cent_frame_start),
    .cent_frame_end       (cent_frame_end),
    .solve_tbl_en         (solve_tbl_en),
    .solve_tbl_we         (solve_tbl_we),
    .solve_tbl_index      (solve_tbl_index),
    .solve_tbl_wdata      (solve_tbl_wdata),
    .solve_tbl_wmask      (solve_tbl_wmask),
    .solve_buffer_held    (solve_buffer_held),
    .solve_buffer_index   (solve_buffer_index),
    .solve_job_held       (solve_job_held),
    .solve_job_index      (solve_job_index),
    .tbl_rdata            (tbl_rdata),
    .solve_writeback_done (solve_writeback_done),
    .solve_scan_done      (solve_scan_done)
  );

  rse_solve u_solve (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .table_rst_n          (table_rst_n),
    .table_clear_n        (table_clear_n),
    .scan_en              (scan_en),
    .frame_width          (frame_width),
    .frame_height         (frame_height),
    .coef_a               (coef_a),
    .coef_b               (coef_b),
    .coef_c               (coef_c),
    .coef_d               (coef_d),
    .coef_e               (coef_e),
    .coef_f               (coef_f),
    .cent_valid           (cent_valid),
    .cent_u               (cent_u),
    .cent_v               (cent_v),
    .cent_x               (cent_x),
    .cent_y               (cent_y),
    .cent_frame_start     (cent_frame_start),
    .cent_frame_end       (cent_frame_end),
    .solve_tbl_en         (solve_tbl_en),
    .solve_tbl_we         (solve_tbl_we),
    .solve_tbl_index      (solve_tbl_index),
    .solve_tbl_wdata      (solve_tbl_wdata),
    .solve_tbl_wmask      (solve_tbl_wmask),
    .solve_buffer_held    (solve_buffer_held),
    .solve_buffer_index   (solve_buffer_index),
    .solve_job_held       (solve_job_held),
    .solve_job_index      (solve_job_index),
    .tbl_rdata            (tbl_rdata),
    .solve_writeback_done (solve_writeback_done),
    .solve_load           (solve_load),
    .solve_a              (solve_a),
    .solve_b              (solve_b),
    .solve_c              (solve_c),
    .solve_d              (solve_d),
    .solve_e              (solve_e),
    .solve_f              (solve_f),
    .solve_status_valid   (solve_status_valid),
    .solve_few            (solve_few),
    .solve_singular       (solve_singular),
    .solve_range          (solve_range),
    .sum_n                (sum_n),
    .sum_u                (sum_u),
    .sum_v                (sum_v),
    .sum_x                (sum_x),
    .sum_y                (sum_y),
    .sum_uu               (sum_uu),
    .sum_vv               (sum_vv),
    .sum_uv               (sum_uv),
    .sum_ux               (sum_ux),
    .sum_vx               (sum_vx),
    .sum_uy               (sum_uy),
    .sum_vy               (sum_vy)
  );

  rse_warp_stack u_warp_stack (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .warp_enable     (warp_enable),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .clip_k2         (clip_k2),
    .coef_a          (coef_a),
    .coef_b          (coef_b),
    .coef_c          (coef_c),
    .coef_d          (coef_d),
    .coef_e          (coef_e),
    .coef_f          (coef_f),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_data       (tile_data),
    .rec_in_valid    (rec_in_valid),
    .rec_in_ready    (rec_in_ready),
    .rec_in_data     (rec_in_data),
    .rec_out_valid   (rec_out_valid),
    .rec_out_ready   (rec_out_ready),
    .rec_out_data    (rec_out_data),
    .warp_a          (warp_a),
    .warp_b          (warp_b),
    .warp_c          (warp_c),
    .warp_d          (warp_d),
    .warp_e          (warp_e),
    .warp_f          (warp_f),
    .warp_clamp      (warp_clamp),
    .warp_frame_done (warp_frame_done)
  );

endmodule
