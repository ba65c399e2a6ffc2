// Reset synchronous to its clock in assertion and release
module rse_reset_clocked (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;

  // No asynchronous clear, so the output moves only after a rising edge. Two stages, because
  // the input falls at any time.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    rst_n_out <= stage1;
  end

endmodule
