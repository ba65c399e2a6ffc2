// Solve unit: normal-equation sums, affine fit by adjugate and the next frame's windows.
// After frame end one multiply-accumulate, with a two-cycle resolving add, forms the six
// cofactors, the determinant and each numerator in turn. A numerator is checked against its
// format's limit times the determinant and then divided, and the six coefficients are loaded
// together only if every check passed. The same multiply-accumulate then predicts every VALID
// star with the transform that the solve leaves in COEF, x and y at once in the two fields of
// one word.
module rse_solve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        table_clear_n,
  input  logic        scan_en,
  input  logic [12:0] frame_width,
  input  logic [12:0] frame_height,
  input  logic [23:0] coef_a,
  input  logic [23:0] coef_b,
  input  logic [29:0] coef_c,
  input  logic [23:0] coef_d,
  input  logic [23:0] coef_e,
  input  logic [29:0] coef_f,
  input  logic        cent_valid,
  input  logic [15:0] cent_u,
  input  logic [15:0] cent_v,
  input  logic [15:0] cent_x,
  input  logic [15:0] cent_y,
  input  logic        cent_frame_start,
  input  logic        cent_frame_end,
  output logic        solve_tbl_en,
  output logic        solve_tbl_we,
  output logic [5:0]  solve_tbl_index,
  output logic [63:0] solve_tbl_wdata,
  output logic [63:0] solve_tbl_wmask,
  output logic        solve_buffer_held,
  output logic [5:0]  solve_buffer_index,
  output logic        solve_job_held,
  output logic [5:0]  solve_job_index,
  input  logic [63:0] tbl_rdata,
  output logic        solve_writeback_done,
  output logic        solve_load,
  output logic [23:0] solve_a,
  output logic [23:0] solve_b,
  output logic [29:0] solve_c,
  output logic [23:0] solve_d,
  output logic [23:0] solve_e,
  output logic [29:0] solve_f,
  output logic        solve_status_valid,
  output logic        solve_few,
  output logic        solve_singular,
  output logic        solve_range,
  output logic [6:0]  sum_n,
  output logic [21:0] sum_u,
  output logic [21:0] sum_v,
  output logic [21:0] sum_x,
  output logic [21:0] sum_y,
  output logic [37:0] sum_uu,
  output logic [37:0] sum_vv,
  output logic [37:0] sum_uv,
  output logic [37:0] sum_ux,
  output logic [37:0] sum_vx,
  output logic [37:0] sum_uy,
  output logic [37:0] sum_vy
);

  // results in program order
  localparam logic [3:0] U_C00 = 4'd0;
  localparam logic [3:0] U_C01 = 4'd1;
  localparam logic [3:0] U_C02 = 4'd2;
  localparam logic [3:0] U_C11 = 4'd3;
  localparam logic [3:0] U_C12 = 4'd4;
  localparam logic [3:0] U_C22 = 4'd5;
  localparam logic [3:0] U_DET = 4'd6;
  localparam logic [3:0] U_NA  = 4'd7;
  localparam logic [3:0] U_NB  = 4'd8;
  localparam logic [3:0] U_NC  = 4'd9;
  localparam logic [3:0] U_ND  = 4'd10;
  localparam logic [3:0] U_NE  = 4'd11;
  localparam logic [3:0] U_NF  = 4'd12;
  localparam logic [3:0] U_WB  = 4'd13;

  // multiplicand sources
  localparam logic [3:0] A_SU  = 4'd0;
  localparam logic [3:0] A_SV  = 4'd1;
  localparam logic [3:0] A_SUU = 4'd2;
  localparam logic [3:0] A_SVV = 4'd3;
  localparam logic [3:0] A_SUV = 4'd4;
  localparam logic [3:0] A_C00 = 4'd5;
  localparam logic [3:0] A_C01 = 4'd6;
  localparam logic [3:0] A_C02 = 4'd7;
  localparam logic [3:0] A_C11 = 4'd8;
  localparam logic [3:0] A_C12 = 4'd9;
  localparam logic [3:0] A_C22 = 4'd10;
  localparam logic [3:0] A_WBU = 4'd11;
  localparam logic [3:0] A_WBV = 4'd12;

  // multiplier sources
  localparam logic [3:0] B_N   = 4'd0;
  localparam logic [3:0] B_SU  = 4'd1;
  localparam logic [3:0] B_SV  = 4'd2;
  localparam logic [3:0] B_SUV = 4'd3;
  localparam logic [3:0] B_SVV = 4'd4;
  localparam logic [3:0] B_SUX = 4'd5;
  localparam logic [3:0] B_SVX = 4'd6;
  localparam logic [3:0] B_SX  = 4'd7;
  localparam logic [3:0] B_SUY = 4'd8;
  localparam logic [3:0] B_SVY = 4'd9;
  localparam logic [3:0] B_SY  = 4'd10;
  localparam logic [3:0] B_U   = 4'd11;
  localparam logic [3:0] B_V   = 4'd12;

  typedef enum logic [3:0] {
    P_IDLE,
    P_START,
    P_TERM,
    P_RESOLVE,
    P_DETCHECK,
    P_ABS,
    P_CHECK,
    P_DIVIDE,
    P_QSTORE,
    P_FINISH,
    P_WBWAIT,
    P_WBDONE
  } phase_t;

  typedef struct packed {
    logic [3:0] a_select;
    logic [3:0] b_select;
  } operands_t;

  // A negative term comes first in each cofactor, so that its correction can seed the
  // accumulator.
  function automatic operands_t operands(logic [3:0] unit, logic [1:0] term);
    operands_t pick;
    logic [3:0] column_u;
    logic [3:0] column_v;
    logic [3:0] column_1;
    logic       y_side;
    y_side = (unit >= U_ND);
    case (unit)
      U_NA, U_ND: begin column_u = A_C00; column_v = A_C01; column_1 = A_C02; end
      U_NB, U_NE: begin column_u = A_C01; column_v = A_C11; column_1 = A_C12; end
      default:    begin column_u = A_C02; column_v = A_C12; column_1 = A_C22; end
    endcase
    case (unit)
      U_C00:   pick = (term == 2'd0) ? {A_SV,  B_SV}  : {A_SVV, B_N};
      U_C01:   pick = (term == 2'd0) ? {A_SUV, B_N}   : {A_SV,  B_SU};
      U_C02:   pick = (term == 2'd0) ? {A_SVV, B_SU}  : {A_SUV, B_SV};
      U_C11:   pick = (term == 2'd0) ? {A_SU,  B_SU}  : {A_SUU, B_N};
      U_C12:   pick = (term == 2'd0) ? {A_SUU, B_SV}  : {A_SUV, B_SU};
      U_C22:   pick = (term == 2'd0) ? {A_SUV, B_SUV} : {A_SUU, B_SVV};
      U_DET: begin
        case (term)
          2'd0:    pick = '{A_C02, B_SU};
          2'd1:    pick = '{A_C12, B_SV};
          default: pick = '{A_C22, B_N};
        endcase
      end
      U_WB:    pick = (term == 2'd0) ? {A_WBU, B_U} : {A_WBV, B_V};
      default: begin
        case (term)
          2'd0:    pick = '{column_u, y_side ? B_SUY : B_SUX};
          2'd1:    pick = '{column_v, y_side ? B_SVY : B_SVX};
          default: pick = '{column_1, y_side ? B_SY : B_SX};
        endcase
      end
    endcase
    return pick;
  endfunction

  // steps of four multiplier bits
  function automatic logic [4:0] steps(logic [3:0] b_select);
    case (b_select)
      B_N:                      return 5'd2;
      B_SU, B_SV, B_SX, B_SY:   return 5'd6;
      B_U, B_V:                 return 5'd4;
      default:                  return 5'd10;
    endcase
  endfunction

  function automatic logic [1:0] last_term(logic [3:0] unit);
    if (unit == U_WB || unit < U_DET) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // sums
  logic sums_ready;

  rse_solve_sums u_sums (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cent_valid       (cent_valid),
    .cent_u           (cent_u),
    .cent_v           (cent_v),
    .cent_x           (cent_x),
    .cent_y           (cent_y),
    .cent_frame_start (cent_frame_start),
    .cent_frame_end   (cent_frame_end),
    .sums_ready       (sums_ready),
    .sum_n            (sum_n),
    .sum_u            (sum_u),
    .sum_v            (sum_v),
    .sum_x            (sum_x),
    .sum_y            (sum_y),
    .sum_uu           (sum_uu),
    .sum_vv           (sum_vv),
    .sum_uv           (sum_uv),
    .sum_ux           (sum_ux),
    .sum_vx           (sum_vx),
    .sum_uy           (sum_uy),
    .sum_vy           (sum_vy)
  );

  // sequencer state
  phase_t     phase;
  logic [3:0] unit;
  logic [1:0] term;
  logic [4:0] count;
  logic       first_step;
  logic       negative;
  logic       store_pending;
  logic [3:0] store_unit;
  logic       post;

  logic       entry_ready;
  logic       scan_done;
  logic       writing;
  logic       out_of_range;
  logic       determinant_zero;
  logic [100:0] result;
  logic       last;

  assign last = (count == 5'd0);

  // next step
  phase_t     phase_next;
  logic [3:0] unit_next;
  logic [1:0] term_next;
  logic [4:0] count_next;
  logic       preload;
  logic       take;
  logic [3:0] upcoming_unit;
  logic [1:0] upcoming_term;
  operands_t  next_operands;

  // The next multiply's operands depend only on the registered state and stay fixed through a
  // step, so we decode them into registers that are valid from the step's second cycle. Every
  // preload comes on a later cycle, or on a one-cycle step whose predecessor expects the same
  // operands.
  always_comb begin
    case (phase)
      P_IDLE:   upcoming_unit = U_C00;
      P_START:  upcoming_unit = U_C00;
      P_FINISH: upcoming_unit = U_WB;
      P_TERM:   upcoming_unit = unit;
      default:  upcoming_unit = (unit == U_WB) ? U_WB : unit + 4'd1;
    endcase
    upcoming_term = (phase == P_TERM) ? term + 2'd1 : 2'd0;
  end

  logic invert;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_operands <= '{A_SV, B_SV};
      invert <= 1'b0;
    end else begin
      next_operands <= operands(upcoming_unit, upcoming_term);
      invert <= (upcoming_unit < U_DET) & (upcoming_term == 2'd0);
    end
  end

  always_comb begin
    phase_next = phase;
    unit_next = unit;
    term_next = term;
    count_next = last ? 5'd0 : count - 5'd1;
    preload = 1'b0;
    take = 1'b0;

    case (phase)
      P_IDLE: begin
        if (sums_ready) begin
          phase_next = P_START;
        end
      end

      P_START: begin
        if (sum_n < 7'd3) begin
          phase_next = P_FINISH;
        end else begin
          preload = 1'b1;
          unit_next = U_C00;
          term_next = 2'd0;
        end
      end

      P_TERM: begin
        if (last) begin
          if (term == last_term(unit)) begin
            phase_next = P_RESOLVE;
            count_next = 5'd1;
          end else begin
            preload = 1'b1;
            term_next = term + 2'd1;
            take = (unit == U_WB);
          end
        end
      end

      P_RESOLVE: begin
        if (last) begin
          if (unit < U_DET) begin
            preload = 1'b1;
            unit_next = unit + 4'd1;
            term_next = 2'd0;
          end else if (unit == U_DET) begin
            phase_next = P_DETCHECK;
            count_next = 5'd1;
          end else if (unit == U_WB) begin
            if (entry_ready) begin
              preload = 1'b1;
              term_next = 2'd0;
            end else begin
              phase_next = P_WBWAIT;
            end
          end else begin
            phase_next = P_ABS;
            count_next = 5'd1;
          end
        end
      end

      P_DETCHECK: begin
        if (!last) begin
          phase_next = P_DETCHECK;
        end else if (determinant_zero) begin
          phase_next = P_FINISH;
        end else begin
          preload = 1'b1;
          unit_next = U_NA;
          term_next = 2'd0;
        end
      end

      P_ABS: begin
        if (last) begin
          phase_next = P_CHECK;
          count_next = 5'd1;
        end
      end

      P_CHECK: begin
        if (last) begin
          phase_next = P_DIVIDE;
          count_next = (unit == U_NC || unit == U_NF) ? 5'd28 : 5'd22;
        end
      end

      // The range verdict of the first iteration is registered and acted on here.
      P_DIVIDE: begin
        if (out_of_range) begin
          phase_next = P_FINISH;
        end else if (last) begin
          phase_next = P_QSTORE;
        end
      end

      P_QSTORE: begin
        if (unit == U_NF) begin
          phase_next = P_FINISH;
        end else begin
          preload = 1'b1;
          unit_next = unit + 4'd1;
          term_next = 2'd0;
        end
      end

      // The scanner's first entry arrives four cycles after FINISH, by which time the transform
      // of the write-back is held, so the first preload already sees it.
      P_FINISH: begin
        phase_next = P_WBWAIT;
        unit_next = U_WB;
      end

      P_WBWAIT: begin
        if (entry_ready) begin
          preload = 1'b1;
          term_next = 2'd0;
        end else if (scan_done & ~writing) begin
          phase_next = P_WBDONE;
        end
      end

      default: begin
        phase_next = P_IDLE;
      end
    endcase

    if (preload) begin
      phase_next = P_TERM;
      count_next = steps(next_operands.b_select) - 5'd1;
    end
  end

  // datapath controls, registered from the next step
  logic step;
  logic resolve_low;
  logic resolve_high;
  logic absolute;
  logic load_dividend;
  logic compare;
  logic iterate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      resolve_low <= 1'b0;
      resolve_high <= 1'b0;
      absolute <= 1'b0;
      load_dividend <= 1'b0;
      compare <= 1'b0;
      iterate <= 1'b0;
    end else begin
      step <= (phase_next == P_TERM);
      resolve_low <= ((phase_next == P_RESOLVE) | (phase_next == P_ABS)) & (count_next != 5'd0);
      resolve_high <= ((phase_next == P_RESOLVE) | (phase_next == P_ABS)) & (count_next == 5'd0);
      absolute <= (phase_next == P_ABS);
      load_dividend <= (phase_next == P_CHECK) & (count_next != 5'd0);
      compare <= (phase_next == P_CHECK) & (count_next == 5'd0);
      iterate <= (phase_next == P_CHECK) & (count_next == 5'd0) | (phase_next == P_DIVIDE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= P_IDLE;
      unit <= U_C00;
      term <= 2'd0;
      count <= 5'd0;
      first_step <= 1'b0;
      store_pending <= 1'b0;
      store_unit <= U_C00;
      post <= 1'b0;
      negative <= 1'b0;
    end else begin
      phase <= phase_next;
      unit <= unit_next;
      term <= term_next;
      count <= count_next;
      first_step <= preload & (term_next == 2'd0);
      store_pending <= (phase == P_RESOLVE) & last & (unit < U_DET);
      store_unit <= unit;
      post <= (phase == P_RESOLVE) & last & (unit == U_WB);
      if ((phase == P_ABS) & ~last) begin
        negative <= result[100];
      end
    end
  end

  // status and load
  logic transform_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_few <= 1'b0;
      solve_singular <= 1'b0;
      solve_range <= 1'b0;
      solve_status_valid <= 1'b0;
      solve_load <= 1'b0;
      solve_writeback_done <= 1'b0;
      transform_take <= 1'b0;
    end else begin
      if (phase == P_START) begin
        solve_few <= (sum_n < 7'd3);
        solve_singular <= 1'b0;
        solve_range <= 1'b0;
      end
      if ((phase == P_DETCHECK) & last & determinant_zero) begin
        solve_singular <= 1'b1;
      end
      if ((phase == P_DIVIDE) & out_of_range) begin
        solve_range <= 1'b1;
      end
      solve_status_valid <= (phase == P_FINISH);
      solve_load <= (phase == P_FINISH) & ~solve_few & ~solve_singular & ~solve_range;
      solve_writeback_done <= (phase == P_WBDONE);
      transform_take <= solve_status_valid;
    end
  end

  // datapath clock
  logic gated_clk;
  logic datapath_open;

  assign datapath_open = phase != P_IDLE;

  rse_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_open),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // cofactors and determinant
  logic signed [45:0] c00;
  logic signed [45:0] c01;
  logic signed [61:0] c02;
  logic signed [45:0] c11;
  logic signed [61:0] c12;
  logic signed [76:0] c22;
  logic [81:0]        determinant;

  always_ff @(posedge gated_clk) begin
    if (store_pending) begin
      case (store_unit)
        U_C00:   c00 <= result[45:0];
        U_C01:   c01 <= result[45:0];
        U_C02:   c02 <= result[61:0];
        U_C11:   c11 <= result[45:0];
        U_C12:   c12 <= result[61:0];
        default: c22 <= result[76:0];
      endcase
    end
    if ((phase == P_DETCHECK) & ~last) begin
      determinant <= result[81:0];
      determinant_zero <= (result == '0);
    end
  end

  // write-back operands, x in the low field and y in the high field
  logic [24:0]  high_a;
  logic [24:0]  high_b;
  logic [100:0] pack_u;
  logic [100:0] pack_v;
  logic [100:0] pack_offset;

  // transform of the write-back
  logic [23:0] transform_a;
  logic [23:0] transform_b;
  logic [29:0] transform_c;
  logic [29:0] transform_f;
  logic [12:0] transform_width;
  logic [12:0] transform_height;
  logic        transform_clk;

  rse_clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (transform_take),
    .test_enable (scan_en),
    .gclk        (transform_clk)
  );

  // We copy COEF once, in the cycle after the solve loads or keeps it, because the host can write
  // COEF during the write-back. By then the register file has settled a host write in the load
  // cycle in favour of the solve. The frame size is copied with it, so that a core reset, which
  // clears FRAME_SIZE at once, cannot reach the origins of a write already under way. A negative
  // low field borrows one from the high field, so the high field is taken one lower.
  always_ff @(posedge transform_clk) begin
    transform_a <= coef_a;
    transform_b <= coef_b;
    transform_c <= coef_c;
    transform_f <= coef_f;
    transform_width <= frame_width;
    transform_height <= frame_height;
    high_a <= {coef_d[23], coef_d} - {24'd0, coef_a[23]};
    high_b <= {coef_e[23], coef_e} - {24'd0, coef_b[23]};
  end

  assign pack_u = {{24{high_a[24]}}, high_a, {28{transform_a[23]}}, transform_a};
  assign pack_v = {{24{high_b[24]}}, high_b, {28{transform_b[23]}}, transform_b};
  assign pack_offset = {{9{transform_f[29]}}, transform_f, 10'd0, ~transform_c[29], {11{transform_c[29]}}, transform_c, 10'd0};

  // operand selection
  logic [100:0] multiplicand;
  logic [37:0]  multiplier;
  logic [37:0]  sum_select;
  logic [15:0]  entry_u;
  logic [15:0]  entry_v;

  always_comb begin
    case (next_operands.a_select)
      A_SU:    sum_select = {16'd0, sum_u};
      A_SV:    sum_select = {16'd0, sum_v};
      A_SUU:   sum_select = sum_uu;
      A_SVV:   sum_select = sum_vv;
      default: sum_select = sum_uv;
    endcase

    case (next_operands.a_select)
      A_C00:   multiplicand = 101'(c00);
      A_C01:   multiplicand = 101'(c01);
      A_C02:   multiplicand = 101'(c02);
      A_C11:   multiplicand = 101'(c11);
      A_C12:   multiplicand = 101'(c12);
      A_C22:   multiplicand = 101'(c22);
      A_WBU:   multiplicand = pack_u;
      A_WBV:   multiplicand = pack_v;
      default: multiplicand = {63'd0, sum_select} ^ {101{invert}};
    endcase

    case (next_operands.b_select)
      B_N:     multiplier = {31'd0, sum_n};
      B_SU:    multiplier = {16'd0, sum_u};
      B_SV:    multiplier = {16'd0, sum_v};
      B_SUV:   multiplier = sum_uv;
      B_SVV:   multiplier = sum_vv;
      B_SUX:   multiplier = sum_ux;
      B_SVX:   multiplier = sum_vx;
      B_SX:    multiplier = {16'd0, sum_x};
      B_SUY:   multiplier = sum_uy;
      B_SVY:   multiplier = sum_vy;
      B_SY:    multiplier = {16'd0, sum_y};
      B_U:     multiplier = {22'd0, entry_u};
      default: multiplier = {22'd0, entry_v};
    endcase
  end

  rse_solve_mac u_mac (
    .clk            (gated_clk),
    .load           (preload),
    .multiplicand   (multiplicand),
    .multiplier     (multiplier),
    .step           (step),
    .clear          (first_step),
    .add_correction (first_step & (unit < U_DET)),
    .initial_value  ((unit == U_WB) ? pack_offset : 101'd0),
    .resolve_low    (resolve_low),
    .resolve_high   (resolve_high),
    .absolute       (absolute),
    .result         (result)
  );

  // coefficient division
  logic [28:0] quotient;
  logic [29:0] signed_quotient;

  rse_solve_divider u_divider (
    .clk          (gated_clk),
    .load         (load_dividend),
    .compare      (compare),
    .iterate      (iterate),
    .offset       ((unit == U_NC) | (unit == U_NF)),
    .dividend     (result),
    .divisor      (determinant),
    .out_of_range (out_of_range),
    .quotient     (quotient)
  );

  logic quotient_carry;

  rse_solve_adder #(
    .WIDTH (30)
  ) u_negate (
    .a         ({1'b0, quotient} ^ {30{negative}}),
    .b         (30'd0),
    .carry_in  (negative),
    .sum       (signed_quotient),
    .carry_out (quotient_carry)
  );

  always_ff @(posedge gated_clk) begin
    if (phase == P_QSTORE) begin
      case (unit)
        U_NA:    solve_a <= signed_quotient[23:0];
        U_NB:    solve_b <= signed_quotient[23:0];
        U_NC:    solve_c <= signed_quotient;
        U_ND:    solve_d <= signed_quotient[23:0];
        U_NE:    solve_e <= signed_quotient[23:0];
        default: solve_f <= signed_quotient;
      endcase
    end
  end

  // window write-back
  rse_solve_writeback u_writeback (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst_n           (rst_n),
    .table_rst_n     (table_rst_n),
    .table_clear_n   (table_clear_n),
    .datapath_open   (datapath_open),
    .start           (phase == P_FINISH),
    .take            (take),
    .post            (post),
    .position        (result),
    .frame_width     (transform_width),
    .frame_height    (transform_height),
    .tbl_rdata       (tbl_rdata),
    .entry_ready     (entry_ready),
    .entry_u         (entry_u),
    .entry_v         (entry_v),
    .scan_done       (scan_done),
    .writing         (writing),
    .solve_tbl_en    (solve_tbl_en),
    .solve_tbl_we    (solve_tbl_we),
    .solve_tbl_index (solve_tbl_index),
    .solve_tbl_wdata (solve_tbl_wdata),
    .solve_tbl_wmask (solve_tbl_wmask),
    .buffer_held     (solve_buffer_held),
    .buffer_index    (solve_buffer_index),
    .job_held        (solve_job_held),
    .job_index       (solve_job_index)
  );

endmodule
