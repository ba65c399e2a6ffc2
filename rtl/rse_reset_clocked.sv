// Reset synchronous to its clock in assertion and release
module rse_reset_clocked (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic clear_n
);

  logic stage1;

  // No asynchronous clear, so the output moves only after a rising edge. Two stages, because
  // the input falls at any time.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    rst_n_out <= stage1;
  end

  // In test mode a tester pulses the reset with the clocks stopped, so the reset port also
  // clears these registers directly. In functional mode this clear is held inactive.
  assign clear_n = test_mode ? rst_n_in : 1'b1;

endmodule
