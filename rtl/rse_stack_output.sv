// Output stage: the rec_out register and two entries behind it.
// rec_out_ready goes straight into the clock gate of the output register and into the stage's
// pointers, so a record leaves exactly at an edge where valid and ready are both high. The
// entries are written by every arriving record whether or not it moves on at once, which keeps
// ready off their load enables.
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

  logic [80:0] entry [2];
  logic [1:0]  count;
  logic        read_pointer;
  logic        write_pointer;
  logic        empty;
  logic        out_free;
  logic        out_load;
  logic        bypass;
  logic        push;
  logic        pop;
  logic        out_frame_last;
  logic [80:0] out_next;
  logic        gclk_out;

  assign empty = (count == 2'd0);
  assign out_free = !rec_out_valid || rec_out_ready;
  assign out_load = out_free && (!empty || arrive);
  assign bypass = arrive && empty && out_free;
  assign push = arrive && !bypass;
  assign pop = out_free && !empty;
  assign out_next = empty ? {arrive_frame_last, arrive_record} : entry[read_pointer];
  assign occupancy = count + {1'b0, rec_out_valid};

  always_ff @(posedge clk) begin
    if (arrive) begin
      entry[write_pointer] <= {arrive_frame_last, arrive_record};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      rec_out_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (out_free) begin
        rec_out_valid <= !empty || arrive;
      end
      frame_done <= rec_out_valid && rec_out_ready && out_frame_last;
    end
  end

  rse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    {out_frame_last, rec_out_data} <= out_next;
  end

endmodule
