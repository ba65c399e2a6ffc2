// Centroid unit. Pixels pass a registered front end and a broadcast tree to the
// window slots, which sum background-subtracted moments over 16x16 windows.
// An allocator scans the star table a line ahead to stage the slots, and a shared
// divider turns each closed window into a 12.4 centroid for the solve.
module rse_centroid #(
  parameter int SLOTS = rse_pkg::SLOTS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        table_clear_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic        pix_eof,
  input  logic        cent_enable,
  input  logic [12:0] frame_width,
  input  logic [12:0] frame_height,
  input  logic [15:0] background,
  input  logic        host_tbl_req,
  input  logic        host_tbl_we,
  input  logic [5:0]  host_tbl_index,
  input  logic        host_tbl_hi,
  input  logic [31:0] host_tbl_wdata,
  output logic        host_tbl_ack,
  output logic [31:0] host_tbl_rdata,
  output logic        star_skip,
  output logic        cent_valid,
  output logic [15:0] cent_u,
  output logic [15:0] cent_v,
  output logic [15:0] cent_x,
  output logic [15:0] cent_y,
  output logic        cent_frame_start,
  output logic        cent_frame_end,
  input  logic        solve_tbl_en,
  input  logic        solve_tbl_we,
  input  logic [5:0]  solve_tbl_index,
  input  logic [63:0] solve_tbl_wdata,
  input  logic [63:0] solve_tbl_wmask,
  input  logic        solve_buffer_held,
  input  logic [5:0]  solve_buffer_index,
  input  logic        solve_job_held,
  input  logic [5:0]  solve_job_index,
  output logic [63:0] tbl_rdata,
  input  logic        solve_writeback_done,
  output logic        solve_scan_done
);

  localparam int PAIRS = (SLOTS + 1) / 2;

  logic                   line_start;
  logic                   frame_start;
  logic                   frame_last;
  logic [11:0]            row;
  logic [PAIRS-1:0]       pair_valid;
  logic [PAIRS-1:0]       pair_sol;
  logic [PAIRS-1:0]       pair_sof;
  logic [PAIRS-1:0][12:0] pair_column;
  logic [PAIRS-1:0][15:0] pair_weight;

  logic                   scan_request;
  logic [5:0]             scan_index;
  logic                   scan_grant;
  logic                   scan_busy;
  logic                   slot_clear;
  logic [SLOTS-1:0]       stage;
  logic [SLOTS-1:0]       free;
  logic [63:0]            entry;

  logic                   ram_enable;
  logic                   ram_write;
  logic [5:0]             ram_addr;
  logic [63:0]            ram_wdata;
  logic [63:0]            ram_wmask;

  logic [SLOTS-1:0]       close;
  logic [SLOTS-1:0][23:0] close_sum0;
  logic [SLOTS-1:0][27:0] close_sumx;
  logic [SLOTS-1:0][27:0] close_prefix;
  logic [SLOTS-1:0][15:0] open_u;
  logic [SLOTS-1:0][15:0] open_v;
  logic [SLOTS-1:0][11:0] open_x0;
  logic [SLOTS-1:0][11:0] open_y0;

  logic [SLOTS-1:0]       full;
  logic [SLOTS-1:0]       release_slot;
  logic [SLOTS-1:0][23:0] hold_sum0;
  logic [SLOTS-1:0][27:0] hold_sumx;
  logic [SLOTS-1:0][27:0] hold_prefix;
  logic [SLOTS-1:0][15:0] hold_u;
  logic [SLOTS-1:0][15:0] hold_v;
  logic [SLOTS-1:0][11:0] hold_x0;
  logic [SLOTS-1:0][11:0] hold_y0;
  logic                   divider_busy;

  logic [2:0]             frame_last_delay;
  logic                   frame_ending;

  // pixel front end
  rse_cent_front #(
    .PAIRS (PAIRS)
  ) u_front (
    .clk         (clk),
    .rst_n       (rst_n),
    .cent_enable (cent_enable),
    .background  (background),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_sol     (pix_sol),
    .pix_eof     (pix_eof),
    .line_start  (line_start),
    .frame_start (frame_start),
    .frame_last  (frame_last),
    .row         (row),
    .pair_valid  (pair_valid),
    .pair_sol    (pair_sol),
    .pair_sof    (pair_sof),
    .pair_column (pair_column),
    .pair_weight (pair_weight)
  );

  // star table
  rse_cent_arbiter u_arbiter (
    .clk                (clk),
    .table_rst_n        (table_rst_n),
    .table_clear_n      (table_clear_n),
    .scan_en            (scan_en),
    .solve_tbl_en       (solve_tbl_en),
    .solve_tbl_we       (solve_tbl_we),
    .solve_tbl_index    (solve_tbl_index),
    .solve_tbl_wdata    (solve_tbl_wdata),
    .solve_tbl_wmask    (solve_tbl_wmask),
    .solve_buffer_held  (solve_buffer_held),
    .solve_buffer_index (solve_buffer_index),
    .solve_job_held     (solve_job_held),
    .solve_job_index    (solve_job_index),
    .scan_request       (scan_request),
    .scan_index         (scan_index),
    .host_tbl_req       (host_tbl_req),
    .host_tbl_we        (host_tbl_we),
    .host_tbl_index     (host_tbl_index),
    .host_tbl_hi        (host_tbl_hi),
    .host_tbl_wdata     (host_tbl_wdata),
    .ram_rdata          (tbl_rdata),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_addr           (ram_addr),
    .ram_wdata          (ram_wdata),
    .ram_wmask          (ram_wmask),
    .scan_grant         (scan_grant),
    .entry              (entry),
    .host_tbl_ack       (host_tbl_ack),
    .host_tbl_rdata     (host_tbl_rdata)
  );

  rse_star_ram u_star_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .wmask  (ram_wmask),
    .rdata  (tbl_rdata)
  );

  // allocator
  rse_cent_alloc #(
    .SLOTS (SLOTS)
  ) u_alloc (
    .clk                  (clk),
    .rst_n                (rst_n),
    .table_rst_n          (table_rst_n),
    .table_clear_n        (table_clear_n),
    .line_start           (line_start),
    .row                  (row),
    .cent_enable          (cent_enable),
    .solve_writeback_done (solve_writeback_done),
    .scan_grant           (scan_grant),
    .entry                (entry),
    .free                 (free),
    .scan_request         (scan_request),
    .scan_index           (scan_index),
    .stage                (stage),
    .slot_clear           (slot_clear),
    .busy                 (scan_busy),
    .star_skip            (star_skip),
    .solve_scan_done      (solve_scan_done)
  );

  // window slots and their holding registers
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    rse_cent_slot u_slot (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .pixel_valid  (pair_valid[k / 2]),
      .pixel_sol    (pair_sol[k / 2]),
      .pixel_sof    (pair_sof[k / 2]),
      .pixel_column (pair_column[k / 2]),
      .pixel_weight (pair_weight[k / 2]),
      .row          (row),
      .stage        (stage[k]),
      .entry        (entry),
      .clear        (slot_clear),
      .free         (free[k]),
      .close        (close[k]),
      .close_sum0   (close_sum0[k]),
      .close_sumx   (close_sumx[k]),
      .close_prefix (close_prefix[k]),
      .open_u       (open_u[k]),
      .open_v       (open_v[k]),
      .open_x0      (open_x0[k]),
      .open_y0      (open_y0[k])
    );

    rse_cent_holding u_holding (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .close        (close[k]),
      .close_sum0   (close_sum0[k]),
      .close_sumx   (close_sumx[k]),
      .close_prefix (close_prefix[k]),
      .close_u      (open_u[k]),
      .close_v      (open_v[k]),
      .close_x0     (open_x0[k]),
      .close_y0     (open_y0[k]),
      .release_slot (release_slot[k]),
      .full         (full[k]),
      .sum0         (hold_sum0[k]),
      .sumx         (hold_sumx[k]),
      .prefix       (hold_prefix[k]),
      .u            (hold_u[k]),
      .v            (hold_v[k]),
      .x0           (hold_x0[k]),
      .y0           (hold_y0[k])
    );
  end

  // divider
  rse_cent_divider #(
    .SLOTS (SLOTS)
  ) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .full         (full),
    .hold_sum0    (hold_sum0),
    .hold_sumx    (hold_sumx),
    .hold_prefix  (hold_prefix),
    .hold_u       (hold_u),
    .hold_v       (hold_v),
    .hold_x0      (hold_x0),
    .hold_y0      (hold_y0),
    .release_slot (release_slot),
    .busy         (divider_busy),
    .cent_valid   (cent_valid),
    .cent_u       (cent_u),
    .cent_v       (cent_v),
    .cent_x       (cent_x),
    .cent_y       (cent_y)
  );

  // frame marks to the solve
  // The end waits three cycles after the last pixel, until its window has
  // reached the holding registers, and then for the divider and the line scan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last_delay <= '0;
      frame_ending <= 1'b0;
      cent_frame_start <= 1'b0;
      cent_frame_end <= 1'b0;
    end else begin
      frame_last_delay <= {frame_last_delay[1:0], frame_last};
      cent_frame_start <= frame_start;
      cent_frame_end <= frame_ending & ~(|full) & ~divider_busy & ~scan_busy;
      if (frame_last_delay[2]) begin
        frame_ending <= 1'b1;
      end else if (frame_ending & ~(|full) & ~divider_busy & ~scan_busy) begin
        frame_ending <= 1'b0;
      end
    end
  end

endmodule
