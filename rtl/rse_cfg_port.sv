// Register port, cfg_clk side of the four-phase handshake.
// We register the host's request, then hold a request level and its bundle (direction, address,
// write data) for the core until the core's acknowledge returns through a synchronizer. The
// bundle flip-flops have no reset, so a port reset never changes a bundle that the core may still
// be sampling, and they load only when a transfer starts. The core's ready level comes back
// through its own synchronizer as an echo, which the core waits for after a core reset.
module rse_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  output logic        xfer_req,
  output logic        xfer_we,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_ready,
  output logic        xfer_echo,
  input  logic        irq_level
);

  logic req_in;
  logic ack_seen;
  logic irq_seen;
  logic start;
  logic done;
  logic finish;
  logic bundle_clk;
  logic rdata_clk;

  // host request
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      req_in <= 1'b0;
    else
      req_in <= cfg_req;
  end

  // The acknowledge synchronizer resets to 1, so after a port reset no transfer starts until
  // the core's real acknowledge has been seen low. The core may still be finishing an access.
  rse_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  assign start = req_in & ~xfer_req & ~cfg_ack & ~ack_seen;
  assign done = xfer_req & ack_seen & ~cfg_ack;
  assign finish = cfg_ack & ~req_in;

  // request level and port acknowledge
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      xfer_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      // The request falls as soon as the acknowledge is seen, so that a core reset after this
      // point finds no request of a finished transfer.
      if (start)
        xfer_req <= 1'b1;
      else if (done)
        xfer_req <= 1'b0;

      if (done)
        cfg_ack <= 1'b1;
      else if (finish)
        cfg_ack <= 1'b0;
    end
  end

  // Bundle, taken straight from the port pins when the transfer starts. The host holds them
  // while its request is high, and the registered request is one cycle behind the pin.
  rse_clock_gate u_bundle_gate (
    .clk         (cfg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    xfer_we <= cfg_we;
    xfer_addr <= cfg_addr;
    xfer_wdata <= cfg_wdata;
  end

  // Read data from the core's held bundle. The gate opens during the reset, so that the reset
  // also reaches these flip-flops in a simulation that starts in reset.
  rse_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      ((done & ~xfer_we) | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      cfg_rdata <= '0;
    else
      cfg_rdata <= xfer_rdata;
  end

  // Ready echo
  // After a core reset the echo rises at least one cycle after the request of a transfer whose
  // acknowledge u_ack_sync had already taken has fallen.
  rse_sync u_ready_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (xfer_ready),
    .q     (xfer_echo)
  );

  // interrupt level
  rse_sync u_irq_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (irq_level),
    .q     (irq_seen)
  );

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      cfg_irq <= 1'b0;
    else
      cfg_irq <= irq_seen;
  end

endmodule
