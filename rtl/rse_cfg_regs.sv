// Register file and the core end of the register port handshake.
// A synchronized request starts an access: we copy the port's bundle into local flip-flops, then
// perform the access in the next cycle, or hand a star-table access to the centroid unit and wait
// for its acknowledge. The acknowledge goes back only if the request stayed high throughout, so an
// access left behind by a port reset completes without acknowledging a later request. Read data
// is held in flip-flops without reset until the next read. After a core reset we take requests
// only once a ready level has made a round trip through the port, by which time the port has
// dropped the request of any transfer whose acknowledge it had already taken.
module rse_cfg_regs
  import rse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        table_clear_n,
  input  logic        scan_en,

  // register port crossing
  input  logic        xfer_req,
  input  logic        xfer_we,
  input  logic [7:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic        xfer_ready,
  input  logic        xfer_echo,
  output logic        irq_level,

  // settings
  output logic        cent_enable,
  output logic        warp_enable,
  output logic [12:0] frame_width,
  output logic [12:0] frame_height,
  output logic [15:0] background,
  output logic [7:0]  clip_k2,
  output logic [23:0] coef_a,
  output logic [23:0] coef_b,
  output logic [29:0] coef_c,
  output logic [23:0] coef_d,
  output logic [23:0] coef_e,
  output logic [29:0] coef_f,

  // star table through the centroid unit
  output logic        host_tbl_req,
  output logic        host_tbl_we,
  output logic [5:0]  host_tbl_index,
  output logic        host_tbl_hi,
  output logic [31:0] host_tbl_wdata,
  input  logic        host_tbl_ack,
  input  logic [31:0] host_tbl_rdata,

  // centroid events
  input  logic        star_skip,
  input  logic        solve_scan_done,

  // solve results
  input  logic        solve_load,
  input  logic [23:0] solve_a,
  input  logic [23:0] solve_b,
  input  logic [29:0] solve_c,
  input  logic [23:0] solve_d,
  input  logic [23:0] solve_e,
  input  logic [29:0] solve_f,
  input  logic        solve_status_valid,
  input  logic        solve_few,
  input  logic        solve_singular,
  input  logic        solve_range,
  input  logic [6:0]  sum_n,
  input  logic [21:0] sum_u,
  input  logic [21:0] sum_v,
  input  logic [21:0] sum_x,
  input  logic [21:0] sum_y,
  input  logic [37:0] sum_uu,
  input  logic [37:0] sum_vv,
  input  logic [37:0] sum_uv,
  input  logic [37:0] sum_ux,
  input  logic [37:0] sum_vx,
  input  logic [37:0] sum_uy,
  input  logic [37:0] sum_vy,

  // warp working set and events
  input  logic [23:0] warp_a,
  input  logic [23:0] warp_b,
  input  logic [29:0] warp_c,
  input  logic [23:0] warp_d,
  input  logic [23:0] warp_e,
  input  logic [29:0] warp_f,
  input  logic        warp_clamp,
  input  logic        warp_frame_done
);

  logic        req_seen;
  logic        echo_seen;
  logic        accepting;
  logic        start;
  logic        pending;
  logic        dropped;
  logic        table_access;
  logic        register_step;
  logic        complete;
  logic        access_clk;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  // request from the cfg_clk side
  rse_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_seen)
  );

  // Ready round trip after a core reset
  // The echo synchronizer resets to 1, so xfer_ready rises only after a real low of the echo, and
  // accesses start only once the echo has risen again. The port drops the request of a transfer
  // whose acknowledge it took before the reset at least a cfg_clk period before the echo rises,
  // so that request is seen low first. accepting then stays set, so the echo's fall in a port
  // reset never holds back a request that has already entered u_req_sync.
  rse_sync #(
    .RESET_VALUE (1'b1)
  ) u_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_echo),
    .q     (echo_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_ready <= 1'b0;
      accepting <= 1'b0;
    end else begin
      if (!echo_seen)
        xfer_ready <= 1'b1;
      if (xfer_ready & echo_seen)
        accepting <= 1'b1;
    end
  end

  assign start = req_seen & accepting & ~xfer_ack & ~pending;
  assign table_access = access_addr[7];
  assign register_step = pending & ~table_access;
  assign complete = register_step | host_tbl_ack;

  // local copy of the bundle, stable since before the request was synchronized
  rse_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= xfer_we;
    access_addr <= xfer_addr;
    access_wdata <= xfer_wdata;
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      dropped <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      if (start)
        pending <= 1'b1;
      else if (complete)
        pending <= 1'b0;

      // a request that falls while its access runs was withdrawn by a port reset
      if (start)
        dropped <= 1'b0;
      else if (pending & ~req_seen)
        dropped <= 1'b1;

      if (complete & req_seen & ~dropped)
        xfer_ack <= 1'b1;
      else if (~req_seen)
        xfer_ack <= 1'b0;
    end
  end

  // The table request reaches the table's pins, so it takes the table port's reset.
  always_ff @(posedge clk or negedge table_clear_n) begin
    if (!table_clear_n)
      host_tbl_req <= 1'b0;
    else if (!table_rst_n)
      host_tbl_req <= 1'b0;
    else if (pending & table_access & ~host_tbl_req)
      host_tbl_req <= 1'b1;
    else if (host_tbl_ack)
      host_tbl_req <= 1'b0;
  end

  assign host_tbl_we = access_we;
  assign host_tbl_index = access_addr[6:1];
  assign host_tbl_hi = access_addr[0];
  assign host_tbl_wdata = access_wdata;

  // write strobes
  logic write;
  logic write_ctrl;
  logic write_status;
  logic write_irq_en;
  logic write_frame_size;
  logic write_background;
  logic write_clip_k2;
  logic write_skip_count;
  logic write_clamp_count;
  logic write_coef_a;
  logic write_coef_b;
  logic write_coef_c;
  logic write_coef_d;
  logic write_coef_e;
  logic write_coef_f;

  assign write = register_step & access_we;
  assign write_ctrl = write & (access_addr == ADDR_CTRL);
  assign write_status = write & (access_addr == ADDR_STATUS);
  assign write_irq_en = write & (access_addr == ADDR_IRQ_EN);
  assign write_frame_size = write & (access_addr == ADDR_FRAME_SIZE);
  assign write_background = write & (access_addr == ADDR_BACKGROUND);
  assign write_clip_k2 = write & (access_addr == ADDR_CLIP_K2);
  assign write_skip_count = write & (access_addr == ADDR_SKIP_COUNT);
  assign write_clamp_count = write & (access_addr == ADDR_CLAMP_COUNT);
  assign write_coef_a = write & (access_addr == ADDR_COEF_A);
  assign write_coef_b = write & (access_addr == ADDR_COEF_B);
  assign write_coef_c = write & (access_addr == ADDR_COEF_C);
  assign write_coef_d = write & (access_addr == ADDR_COEF_D);
  assign write_coef_e = write & (access_addr == ADDR_COEF_E);
  assign write_coef_f = write & (access_addr == ADDR_COEF_F);

  // narrow settings
  logic [6:0] status;
  logic [6:0] irq_en;
  logic [6:0] status_set;
  logic [6:0] status_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cent_enable <= 1'b0;
      warp_enable <= 1'b0;
      irq_en <= '0;
      clip_k2 <= CLIP_K2_RESET;
    end else begin
      if (write_ctrl) begin
        cent_enable <= access_wdata[0];
        warp_enable <= access_wdata[1];
      end

      if (write_irq_en)
        irq_en <= access_wdata[6:0];

      if (write_clip_k2)
        clip_k2 <= access_wdata[7:0];
    end
  end

  // Status bits are sticky. An event in the cycle of a clearing write sets its bit again, so no
  // event is lost.
  assign status_set[STATUS_SOLVE_DONE] = solve_scan_done;
  assign status_set[STATUS_SOLVE_FEW] = solve_status_valid & solve_few;
  assign status_set[STATUS_SOLVE_SINGULAR] = solve_status_valid & solve_singular;
  assign status_set[STATUS_SOLVE_RANGE] = solve_status_valid & solve_range;
  assign status_set[STATUS_STAR_SKIP] = star_skip;
  assign status_set[STATUS_WARP_CLAMP] = warp_clamp;
  assign status_set[STATUS_WARP_FRAME] = warp_frame_done;
  assign status_clear = write_status ? access_wdata[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      irq_level <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq_level <= |(status & irq_en);
    end
  end

  // Gated registers with a reset keep their gates open during the reset. A simulation that
  // starts with the reset already low gives their reset no edge, and they would keep their
  // start values.
  logic in_reset;

  assign in_reset = ~rst_n;

  // frame size and background
  logic frame_clk;
  logic background_clk;

  rse_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (write_frame_size | in_reset),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_width <= FRAME_EDGE_RESET;
      frame_height <= FRAME_EDGE_RESET;
    end else begin
      frame_width <= access_wdata[12:0];
      frame_height <= access_wdata[28:16];
    end
  end

  rse_clock_gate u_background_gate (
    .clk         (clk),
    .enable      (write_background | in_reset),
    .test_enable (scan_en),
    .gclk        (background_clk)
  );

  always_ff @(posedge background_clk or negedge rst_n) begin
    if (!rst_n)
      background <= '0;
    else
      background <= access_wdata[15:0];
  end

  // Event counters saturate. A clearing write takes effect before an event of the same cycle,
  // which then counts as the first.
  logic        skip_clk;
  logic        clamp_clk;
  logic [15:0] skip_count;
  logic [15:0] clamp_count;
  logic [15:0] skip_base;
  logic [15:0] clamp_base;

  assign skip_base = write_skip_count ? 16'd0 : skip_count;
  assign clamp_base = write_clamp_count ? 16'd0 : clamp_count;

  rse_clock_gate u_skip_gate (
    .clk         (clk),
    .enable      (star_skip | write_skip_count | in_reset),
    .test_enable (scan_en),
    .gclk        (skip_clk)
  );

  always_ff @(posedge skip_clk or negedge rst_n) begin
    if (!rst_n)
      skip_count <= '0;
    else if (star_skip)
      skip_count <= skip_base + {15'd0, ~&skip_base};
    else
      skip_count <= '0;
  end

  rse_clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (warp_clamp | write_clamp_count | in_reset),
    .test_enable (scan_en),
    .gclk        (clamp_clk)
  );

  always_ff @(posedge clamp_clk or negedge rst_n) begin
    if (!rst_n)
      clamp_count <= '0;
    else if (warp_clamp)
      clamp_count <= clamp_base + {15'd0, ~&clamp_base};
    else
      clamp_count <= '0;
  end

  // Transform. The solve's load wins over a host write in the same cycle.
  logic coef_a_clk;
  logic coef_b_clk;
  logic coef_c_clk;
  logic coef_d_clk;
  logic coef_e_clk;
  logic coef_f_clk;

  rse_clock_gate u_coef_a_gate (
    .clk         (clk),
    .enable      (solve_load | write_coef_a | in_reset),
    .test_enable (scan_en),
    .gclk        (coef_a_clk)
  );

  rse_clock_gate u_coef_b_gate (
    .clk         (clk),
    .enable      (solve_load | write_coef_b | in_reset),
    .test_enable (scan_en),
    .gclk        (coef_b_clk)
  );

  rse_clock_gate u_coef_c_gate (
    .clk         (clk),
    .enable      (solve_load | write_coef_c | in_reset),
    .test_enable (scan_en),
    .gclk        (coef_c_clk)
  );

  rse_clock_gate u_coef_d_gate (
    .clk         (clk),
    .enable      (solve_load | write_coef_d | in_reset),
    .test_enable (scan_en),
    .gclk        (coef_d_clk)
  );

  rse_clock_gate u_coef_e_gate (
    .clk         (clk),
    .enable      (solve_load | write_coef_e | in_reset),
    .test_enable (scan_en),
    .gclk        (coef_e_clk)
  );

  rse_clock_gate u_coef_f_gate (
    .clk         (clk),
    .enable      (solve_load | write_coef_f | in_reset),
    .test_enable (scan_en),
    .gclk        (coef_f_clk)
  );

  always_ff @(posedge coef_a_clk or negedge rst_n) begin
    if (!rst_n)
      coef_a <= COEF_ONE;
    else
      coef_a <= solve_load ? solve_a : access_wdata[23:0];
  end

  always_ff @(posedge coef_b_clk or negedge rst_n) begin
    if (!rst_n)
      coef_b <= '0;
    else
      coef_b <= solve_load ? solve_b : access_wdata[23:0];
  end

  always_ff @(posedge coef_c_clk or negedge rst_n) begin
    if (!rst_n)
      coef_c <= '0;
    else
      coef_c <= solve_load ? solve_c : access_wdata[29:0];
  end

  always_ff @(posedge coef_d_clk or negedge rst_n) begin
    if (!rst_n)
      coef_d <= '0;
    else
      coef_d <= solve_load ? solve_d : access_wdata[23:0];
  end

  always_ff @(posedge coef_e_clk or negedge rst_n) begin
    if (!rst_n)
      coef_e <= COEF_ONE;
    else
      coef_e <= solve_load ? solve_e : access_wdata[23:0];
  end

  always_ff @(posedge coef_f_clk or negedge rst_n) begin
    if (!rst_n)
      coef_f <= '0;
    else
      coef_f <= solve_load ? solve_f : access_wdata[29:0];
  end

  // read multiplexer
  logic [31:0] read_value;
  logic [31:0] table_value;

  always_comb begin
    case (access_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {30'd0, warp_enable, cent_enable};
      ADDR_STATUS:      read_value = {25'd0, status};
      ADDR_IRQ_EN:      read_value = {25'd0, irq_en};
      ADDR_FRAME_SIZE:  read_value = {3'd0, frame_height, 3'd0, frame_width};
      ADDR_BACKGROUND:  read_value = {16'd0, background};
      ADDR_CLIP_K2:     read_value = {24'd0, clip_k2};
      ADDR_SKIP_COUNT:  read_value = {16'd0, skip_count};
      ADDR_CLAMP_COUNT: read_value = {16'd0, clamp_count};
      ADDR_COEF_A:      read_value = {{8{coef_a[23]}}, coef_a};
      ADDR_COEF_B:      read_value = {{8{coef_b[23]}}, coef_b};
      ADDR_COEF_C:      read_value = {{2{coef_c[29]}}, coef_c};
      ADDR_COEF_D:      read_value = {{8{coef_d[23]}}, coef_d};
      ADDR_COEF_E:      read_value = {{8{coef_e[23]}}, coef_e};
      ADDR_COEF_F:      read_value = {{2{coef_f[29]}}, coef_f};
      ADDR_WARP_A:      read_value = {{8{warp_a[23]}}, warp_a};
      ADDR_WARP_B:      read_value = {{8{warp_b[23]}}, warp_b};
      ADDR_WARP_C:      read_value = {{2{warp_c[29]}}, warp_c};
      ADDR_WARP_D:      read_value = {{8{warp_d[23]}}, warp_d};
      ADDR_WARP_E:      read_value = {{8{warp_e[23]}}, warp_e};
      ADDR_WARP_F:      read_value = {{2{warp_f[29]}}, warp_f};
      ADDR_SUM_N:       read_value = {25'd0, sum_n};
      ADDR_SUM_U:       read_value = {10'd0, sum_u};
      ADDR_SUM_V:       read_value = {10'd0, sum_v};
      ADDR_SUM_X:       read_value = {10'd0, sum_x};
      ADDR_SUM_Y:       read_value = {10'd0, sum_y};
      ADDR_SUM_UU_LO:   read_value = sum_uu[31:0];
      ADDR_SUM_UU_HI:   read_value = {26'd0, sum_uu[37:32]};
      ADDR_SUM_VV_LO:   read_value = sum_vv[31:0];
      ADDR_SUM_VV_HI:   read_value = {26'd0, sum_vv[37:32]};
      ADDR_SUM_UV_LO:   read_value = sum_uv[31:0];
      ADDR_SUM_UV_HI:   read_value = {26'd0, sum_uv[37:32]};
      ADDR_SUM_UX_LO:   read_value = sum_ux[31:0];
      ADDR_SUM_UX_HI:   read_value = {26'd0, sum_ux[37:32]};
      ADDR_SUM_VX_LO:   read_value = sum_vx[31:0];
      ADDR_SUM_VX_HI:   read_value = {26'd0, sum_vx[37:32]};
      ADDR_SUM_UY_LO:   read_value = sum_uy[31:0];
      ADDR_SUM_UY_HI:   read_value = {26'd0, sum_uy[37:32]};
      ADDR_SUM_VY_LO:   read_value = sum_vy[31:0];
      ADDR_SUM_VY_HI:   read_value = {26'd0, sum_vy[37:32]};
      default:          read_value = 32'd0;
    endcase
  end

  // STAR_HI keeps its upper six bits in the table, but they are reserved and read 0
  assign table_value = host_tbl_hi ? {6'd0, host_tbl_rdata[25:0]} : host_tbl_rdata;

  // read data
  logic rdata_clk;

  rse_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (complete & ~access_we),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    xfer_rdata <= table_access ? table_value : read_value;
  end

endmodule
