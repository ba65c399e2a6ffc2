// Star-table port of the centroid unit: the solve first, then the allocator's
// scan, then the register port. Read data is registered before any logic,
// because the macro's clock-to-output takes most of a cycle. A host write to an
// entry that the write-back has read and not yet written waits for that write.
// The registers take the table port's reset, which moves only at clk edges.
module rse_cent_arbiter (
  input  logic        clk,
  input  logic        table_rst_n,
  input  logic        table_clear_n,
  input  logic        scan_en,
  input  logic        solve_tbl_en,
  input  logic        solve_tbl_we,
  input  logic [5:0]  solve_tbl_index,
  input  logic [63:0] solve_tbl_wdata,
  input  logic [63:0] solve_tbl_wmask,
  input  logic        solve_buffer_held,
  input  logic [5:0]  solve_buffer_index,
  input  logic        solve_job_held,
  input  logic [5:0]  solve_job_index,
  input  logic        scan_request,
  input  logic [5:0]  scan_index,
  input  logic        host_tbl_req,
  input  logic        host_tbl_we,
  input  logic [5:0]  host_tbl_index,
  input  logic        host_tbl_hi,
  input  logic [31:0] host_tbl_wdata,
  input  logic [63:0] ram_rdata,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [5:0]  ram_addr,
  output logic [63:0] ram_wdata,
  output logic [63:0] ram_wmask,
  output logic        scan_grant,
  output logic [63:0] entry,
  output logic        host_tbl_ack,
  output logic [31:0] host_tbl_rdata
);

  logic       host_grant;
  logic       held_entry;
  logic       host_sent;
  logic       host_ready;
  logic       host_half;
  logic       read_sent;
  logic       entry_clock;
  logic       rdata_clock;
  logic [63:0] host_mask;

  assign scan_grant = scan_request & ~solve_tbl_en;
  assign held_entry = (solve_buffer_held & (solve_buffer_index == host_tbl_index))
                    | (solve_job_held & (solve_job_index == host_tbl_index));
  assign host_grant = host_tbl_req & ~host_sent & ~host_ready & ~host_tbl_ack & ~solve_tbl_en & ~scan_request
                    & ~(host_tbl_we & held_entry);
  assign host_mask = host_tbl_hi ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // port select
  always_comb begin
    if (solve_tbl_en) begin
      ram_enable = 1'b1;
      ram_write = solve_tbl_we;
      ram_addr = solve_tbl_index;
      ram_wdata = solve_tbl_wdata;
      ram_wmask = solve_tbl_wmask;
    end else if (scan_request) begin
      ram_enable = 1'b1;
      ram_write = 1'b0;
      ram_addr = scan_index;
      ram_wdata = {host_tbl_wdata, host_tbl_wdata};
      ram_wmask = host_mask;
    end else begin
      ram_enable = host_grant;
      ram_write = host_tbl_we;
      ram_addr = host_tbl_index;
      ram_wdata = {host_tbl_wdata, host_tbl_wdata};
      ram_wmask = host_mask;
    end
  end

  // read data capture
  always_ff @(posedge clk or negedge table_clear_n) begin
    if (!table_clear_n) begin
      read_sent <= 1'b0;
    end else if (!table_rst_n) begin
      read_sent <= 1'b0;
    end else begin
      read_sent <= ram_enable & ~ram_write;
    end
  end

  rse_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_sent),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= ram_rdata;
  end

  // register port access
  always_ff @(posedge clk or negedge table_clear_n) begin
    if (!table_clear_n) begin
      host_sent <= 1'b0;
      host_ready <= 1'b0;
      host_half <= 1'b0;
      host_tbl_ack <= 1'b0;
    end else if (!table_rst_n) begin
      host_sent <= 1'b0;
      host_ready <= 1'b0;
      host_half <= 1'b0;
      host_tbl_ack <= 1'b0;
    end else begin
      host_sent <= host_grant;
      host_ready <= host_sent;
      host_tbl_ack <= host_ready;
      if (host_grant) begin
        host_half <= host_tbl_hi;
      end
    end
  end

  // Read data loads only when a host read returns
  rse_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (host_ready),
    .test_enable (scan_en),
    .gclk        (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    host_tbl_rdata <= host_half ? entry[63:32] : entry[31:0];
  end

endmodule
