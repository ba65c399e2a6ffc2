// Star table macro for simulation: the kit's behavioral core with a monitor of its pin timing

// Filled by the macro model and read by the testbench
package rse_star_table_monitor;
  typedef struct {
    longint edge_count;
    bit write;
    logic [5:0] address;
    logic [63:0] mask;
  } access_t;

  bit judged = 1'b0;
  longint edges = 0;
  string moves[$];

  // Accesses taken at rising edges, while recording is set. edge_count is the value of edges
  // after the access's edge.
  bit recording = 1'b0;
  access_t accesses[$];
endpackage

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (6)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Every change of the port's inputs must fall in the time step of a rising A_CLK edge. With
  // zero-delay flip-flops that is where a clocked change lands, and anything else has come
  // through an asynchronous path such as a reset's assertion.
  realtime edge_time = 0.0;
  logic men_before = 1'b0;
  logic wen_before = 1'b0;
  logic [5:0] addr_before = '0;
  logic [63:0] din_before = '0;
  logic [63:0] bm_before = '0;

  always @(posedge A_CLK) begin
    rse_star_table_monitor::access_t access;
    edge_time = $realtime;
    rse_star_table_monitor::edges++;
    if (rse_star_table_monitor::recording && A_MEN === 1'b1) begin
      access.edge_count = rse_star_table_monitor::edges;
      access.write = A_WEN === 1'b1;
      access.address = A_ADDR;
      access.mask = A_BM;
      rse_star_table_monitor::accesses.push_back(access);
    end
  end

  always @(A_MEN or A_WEN or A_ADDR or A_DIN or A_BM) begin
    string moved;
    moved = "";
    if (A_MEN !== men_before)
      moved = {moved, " A_MEN"};
    if (A_WEN !== wen_before)
      moved = {moved, " A_WEN"};
    if (A_ADDR !== addr_before)
      moved = {moved, " A_ADDR"};
    if (A_DIN !== din_before)
      moved = {moved, " A_DIN"};
    if (A_BM !== bm_before)
      moved = {moved, " A_BM"};
    men_before = A_MEN;
    wen_before = A_WEN;
    addr_before = A_ADDR;
    din_before = A_DIN;
    bm_before = A_BM;
    if (rse_star_table_monitor::judged && moved.len() > 0 && $realtime != edge_time)
      rse_star_table_monitor::moves.push_back($sformatf("%s changed at %0.3f ns, %0.3f ns after the rising clock edge",
                                                        moved.substr(1, moved.len() - 1), $realtime, $realtime - edge_time));
  end

endmodule
