// Window allocator of the centroid unit. A scan reads the 64 star-table entries
// in order and stages every valid, active star whose window starts on the target
// row into the lowest free slot, or counts it as skipped. A line scan runs during
// row R for row R+1, and a row-0 scan runs with every slot cleared when the unit
// is enabled and after each write-back of the solve.
module rse_cent_alloc #(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             table_rst_n,
  input  logic             table_clear_n,
  input  logic             line_start,
  input  logic [11:0]      row,
  input  logic             cent_enable,
  input  logic             solve_writeback_done,
  input  logic             scan_grant,
  input  logic [63:0]      entry,
  input  logic [SLOTS-1:0] free,
  output logic             scan_request,
  output logic [5:0]       scan_index,
  output logic [SLOTS-1:0] stage,
  output logic             slot_clear,
  output logic             busy,
  output logic             star_skip,
  output logic             solve_scan_done
);

  logic             enable_q;
  logic             row0_start;
  logic             start;
  logic             after_writeback;
  logic [12:0]      target;
  logic [6:0]       issued;
  logic             read_sent;
  logic             read_ready;
  logic             match;
  logic [SLOTS-1:0] lowest_free;
  logic             finish;

  assign row0_start = (cent_enable & ~enable_q) | solve_writeback_done;
  assign start = row0_start | line_start;
  assign slot_clear = row0_start;

  assign scan_request = busy & ~issued[6];
  assign scan_index = issued[5:0];
  assign finish = busy & issued[6] & ~read_sent & ~read_ready;

  // scan sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      after_writeback <= 1'b0;
      target <= '0;
      read_sent <= 1'b0;
      read_ready <= 1'b0;
      solve_scan_done <= 1'b0;
    end else begin
      enable_q <= cent_enable;
      solve_scan_done <= finish & after_writeback;
      if (start) begin
        after_writeback <= (after_writeback & ~finish) | solve_writeback_done;
        target <= row0_start ? 13'd0 : {1'b0, row} + 13'd1;
        read_sent <= 1'b0;
        read_ready <= 1'b0;
      end else begin
        if (finish) begin
          after_writeback <= 1'b0;
        end
        read_sent <= scan_grant;
        read_ready <= read_sent;
      end
    end
  end

  // The scan's request and index reach the table's pins, so they take the table port's reset.
  always_ff @(posedge clk or negedge table_clear_n) begin
    if (!table_clear_n) begin
      busy <= 1'b0;
      issued <= '0;
    end else if (!table_rst_n) begin
      busy <= 1'b0;
      issued <= '0;
    end else if (start) begin
      busy <= 1'b1;
      issued <= '0;
    end else begin
      if (finish) begin
        busy <= 1'b0;
      end
      if (scan_grant) begin
        issued <= issued + 7'd1;
      end
    end
  end

  // decision on the registered entry
  assign match = read_ready & entry[56] & entry[57] & ({1'b0, entry[55:44]} == target);
  assign lowest_free = free & (~free + SLOTS'(1));
  assign stage = match ? lowest_free : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      star_skip <= 1'b0;
    end else begin
      star_skip <= match & ~(|free);
    end
  end

endmodule
