// Output stage: the rec_out register and two entries behind it.
// rec_out_ready goes straight into the clock gates of the output register and of the entries and
// into the occupancy count, so a record leaves exactly at an edge where valid and ready are both
// high. The entries shift toward the output register, so no pointer register selects among them.
module rse_stack_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        arrive,
  input  logic [79:0] arrive_record,
  input  logic        arrive_frame_last,

  output logic        rec_out_valid,
  input  logic        rec_out_ready,
  output logic [79:0] rec_out_data,

  output logic [1:0]  occupancy,
  output logic        frame_done
);

  logic [80:0] w8_head_entry;
  logic [80:0] w8_tail_entry;
  logic [1:0]  count;
  logic        empty;
  logic        out_free;
  logic        out_load;
  logic        bypass;
  logic        push;
  logic        pop;
  logic        push_head;
  logic        push_tail;
  logic        head_load;
  logic        w8_frame_last;
  logic [80:0] out_next;
  logic [79:0] w8_record;
  logic        gclk_out;
  logic        gclk_head;
  logic        gclk_tail;

  assign empty = (count == 2'd0);
  assign out_free = !rec_out_valid || rec_out_ready;
  assign out_load = out_free && (!empty || arrive);
  assign bypass = arrive && empty && out_free;
  assign push = arrive && !bypass;
  assign pop = out_free && !empty;
  assign push_head = push && (empty || (count == 2'd1 && pop));
  assign push_tail = push && !push_head;
  assign head_load = pop || push_head;
  assign out_next = empty ? {arrive_frame_last, arrive_record} : w8_head_entry;
  assign occupancy = count + {1'b0, rec_out_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      rec_out_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (out_free) begin
        rec_out_valid <= !empty || arrive;
      end
      frame_done <= rec_out_valid && rec_out_ready && w8_frame_last;
    end
  end

  // register clocks
  rse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (gclk_out)
  );

  rse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (gclk_head)
  );

  rse_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push_tail),
    .test_enable (scan_en),
    .gclk        (gclk_tail)
  );

  always_ff @(posedge gclk_out) begin
    {w8_frame_last, w8_record} <= out_next;
  end

  assign rec_out_data = w8_record;

  always_ff @(posedge gclk_head) begin
    w8_head_entry <= push_head ? {arrive_frame_last, arrive_record} : w8_tail_entry;
  end

  always_ff @(posedge gclk_tail) begin
    w8_tail_entry <= {arrive_frame_last, arrive_record};
  end

endmodule
