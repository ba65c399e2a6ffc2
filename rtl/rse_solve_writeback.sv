// Star-table side of the window write-back.
// The scanner reads the table in order and holds one VALID entry for the multiply-accumulate,
// and each resolved position becomes a masked write of the entry's origins and ACTIVE bit.
// Writes take the port first, and a read waits for the next free cycle.
module rse_solve_writeback (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         table_rst_n,
  input  logic         table_clear_n,
  input  logic         datapath_open,
  input  logic         start,
  input  logic         take,
  input  logic         post,
  input  logic [100:0] position,
  input  logic [12:0]  frame_width,
  input  logic [12:0]  frame_height,
  input  logic [63:0]  tbl_rdata,
  output logic         entry_ready,
  output logic [15:0]  entry_u,
  output logic [15:0]  entry_v,
  output logic         scan_done,
  output logic         writing,
  output logic         solve_tbl_en,
  output logic         solve_tbl_we,
  output logic [5:0]   solve_tbl_index,
  output logic [63:0]  solve_tbl_wdata,
  output logic [63:0]  solve_tbl_wmask,
  output logic         buffer_held,
  output logic [5:0]   buffer_index,
  output logic         job_held,
  output logic [5:0]   job_index
);

  typedef enum logic [1:0] {
    EMPTY,
    ISSUED,
    ARRIVING,
    FULL
  } buffer_state_t;

  buffer_state_t state;
  logic [6:0]    scan_index;
  logic          scanning;
  logic          entry_valid;
  logic          buffer_free;
  logic          read_issue;
  logic          write_pending;

  assign entry_ready = (state == FULL) & entry_valid;
  assign buffer_free = (state == EMPTY) | ((state == FULL) & ~entry_valid) | take;
  assign read_issue = scanning & ~scan_index[6] & buffer_free & ~write_pending;
  assign scan_done = scan_index[6] & ((state == EMPTY) | ((state == FULL) & ~entry_valid));

  // scanner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_index <= '0;
      state <= EMPTY;
    end else begin
      if (start) begin
        scanning <= 1'b1;
        scan_index <= '0;
      end else if (read_issue) begin
        scan_index <= scan_index + 7'd1;
      end else if (scan_done) begin
        scanning <= 1'b0;
      end

      if (read_issue) begin
        state <= ISSUED;
      end else if (state == ISSUED) begin
        state <= ARRIVING;
      end else if (state == ARRIVING) begin
        state <= FULL;
      end else if (buffer_free) begin
        state <= EMPTY;
      end
    end
  end

  // The table's clock-to-output leaves no room for logic, so the read word is registered as it
  // arrives and only then decoded.
  logic [5:0] entry_index;

  always_ff @(posedge gated_clk) begin
    if (state == ARRIVING) begin
      entry_u <= tbl_rdata[15:0];
      entry_v <= tbl_rdata[31:16];
      entry_valid <= tbl_rdata[56];
    end
    if (read_issue) begin
      entry_index <= scan_index[5:0];
    end
    if (take) begin
      job_index <= entry_index;
    end
  end

  // predicted position, floor in whole pixels
  logic signed [25:0] column;
  logic signed [22:0] row;

  // The low field carries a bias of 2^51 to keep it from borrowing from the high field.
  assign column = {~position[51], position[50:26]};
  assign row = position[100:78];

  // first post stage, frame test and offset by half a window
  logic               in_frame;
  logic signed [25:0] start_x;
  logic signed [22:0] start_y;

  always_ff @(posedge gated_clk) begin
    if (post) begin
      in_frame <= ~column[25] & (column[24:13] == '0) & (column[12:0] < frame_width)
                & ~row[22] & (row[21:13] == '0) & (row[12:0] < frame_height);
      start_x <= column - 26'sd8;
      start_y <= row - 23'sd8;
    end
  end

  // second post stage, clamp to the frame
  logic [12:0] limit_x;
  logic [12:0] limit_y;
  logic [11:0] origin_x;
  logic [11:0] origin_y;

  assign limit_x = frame_width - 13'd16;
  assign limit_y = frame_height - 13'd16;

  always_comb begin
    if (start_x[25]) begin
      origin_x = '0;
    end else if ((start_x[24:13] != '0) | (start_x[12:0] > limit_x)) begin
      origin_x = limit_x[11:0];
    end else begin
      origin_x = start_x[11:0];
    end

    if (start_y[22]) begin
      origin_y = '0;
    end else if ((start_y[21:13] != '0) | (start_y[12:0] > limit_y)) begin
      origin_y = limit_y[11:0];
    end else begin
      origin_y = start_y[11:0];
    end
  end

  // table port
  logic        write_active;
  logic [11:0] write_x;
  logic [11:0] write_y;

  assign writing = post | write_pending | solve_tbl_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= post;
    end
  end

  // The enable and direction reach the table's pins, so they take the table port's reset. They
  // also follow the datapath gate, which loads the index and data, because a core reset can close
  // that gate before the edge and clear write_pending only after it.
  always_ff @(posedge clk or negedge table_clear_n) begin
    if (!table_clear_n) begin
      solve_tbl_en <= 1'b0;
      solve_tbl_we <= 1'b0;
    end else if (!table_rst_n) begin
      solve_tbl_en <= 1'b0;
      solve_tbl_we <= 1'b0;
    end else begin
      solve_tbl_en <= (write_pending | read_issue) & datapath_open;
      solve_tbl_we <= write_pending & datapath_open;
    end
  end

  // Entries held between their read and their masked write. The read entry is held from the
  // read until it is taken or found not VALID, and the taken one until its write is issued.
  // The arbiter refuses host writes to both, so a host write lands after the masked write.
  assign buffer_index = entry_index;

  always_ff @(posedge clk or negedge table_clear_n) begin
    if (!table_clear_n) begin
      buffer_held <= 1'b0;
      job_held <= 1'b0;
    end else if (!table_rst_n) begin
      buffer_held <= 1'b0;
      job_held <= 1'b0;
    end else begin
      buffer_held <= read_issue | (buffer_held & ~buffer_free);
      job_held <= take | (job_held & ~write_pending);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_pending) begin
      solve_tbl_index <= job_index;
      write_active <= in_frame;
      write_x <= origin_x;
      write_y <= origin_y;
    end else if (read_issue) begin
      solve_tbl_index <= scan_index[5:0];
    end
  end

  // HI[25] ACTIVE, HI[23:12] y0, HI[11:0] x0, VALID and LO untouched
  assign solve_tbl_wdata = {6'd0, write_active, 1'b0, write_y, write_x, 32'd0};
  assign solve_tbl_wmask = 64'h02FF_FFFF_0000_0000;

endmodule
