// ============================================================================
// tmu_span_setup.sv
// Beat execution and plane evaluation at span start
// ============================================================================

module tmu_span_setup
  import tmu_pkg::*;
  import tmu_float_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Beats from the skid buffer
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,

  // Window and descriptor
  input  logic         window_valid,
  input  logic         loading,
  input  logic [2:0]   tex_log_width,
  input  logic [2:0]   tex_log_height,
  input  logic         stepper_idle,

  // LOAD to the reader
  output logic         load_start,
  output logic [28:0]  load_base,
  output logic [1:0]   load_format,
  output logic [2:0]   load_log_width,
  output logic [2:0]   load_log_height,
  output logic [2:0]   load_levels,
  output logic         load_clamp_u,
  output logic         load_clamp_v,

  // Result to the stepper
  output logic         span_valid,
  input  logic         span_ready,
  output logic [23:0]  span_s0,
  output logic [23:0]  span_t0,
  output logic [23:0]  span_q0,
  output logic [23:0]  span_dsdx,
  output logic [23:0]  span_dtdx,
  output logic [23:0]  span_dqdx,
  output logic [11:0]  span_log_term,
  output logic [5:0]   span_length,
  output logic         span_trilinear,
  output logic         span_blank,

  // Events and state
  output logic         span_executed,
  output logic         load_executed,
  output logic         invalid_span,
  output logic         bad_beat,
  output logic         busy
);

  localparam int S = 0;
  localparam int T = 1;
  localparam int Q = 2;

  localparam logic [3:0] LAST_STEP = 4'd11;

  // Beat fields
  logic        unused_beat_bits;
  logic [1:0]  beat_type;
  logic [1:0]  plane_coord;
  logic        beat_plane;
  logic        beat_span;
  logic        beat_load;
  logic        beat_other;
  logic        accept_plane;
  logic        accept_span;
  logic        accept_load;
  logic        accept_other;

  // Shadow coefficients
  logic [23:0] shadow_a [2:0];
  logic [23:0] shadow_b [2:0];
  logic [23:0] shadow_c [2:0];

  // Working copy
  logic [23:0] coef_a [2:0];
  logic [23:0] coef_b [2:0];
  logic [23:0] coef_c [2:0];
  logic [23:0] x_float;
  logic [23:0] y_float;
  logic [23:0] middle_float;
  logic [5:0]  length;
  logic        trilinear;
  logic        blank;

  // Schedule
  logic [3:0]  step;
  logic [11:0] step_is [2:0];
  logic        handoff;
  logic        engine_free;

  // Multipliers
  logic        multiply_issue [2:0];
  logic [23:0] multiply_a     [2:0];
  logic [23:0] multiply_b     [2:0];
  logic        stage_valid    [2:0];
  logic        stage_zero     [2:0];
  logic        stage_sign     [2:0];
  logic [7:0]  stage_exp_sum  [2:0];
  logic [24:0] stage_low      [2:0];
  logic [25:0] stage_high     [2:0];
  logic [33:0] stage_product  [2:0];
  logic [23:0] product        [2:0];

  logic [23:0] product_next   [2:0];

  // Adders
  logic [23:0] operand_a      [2:0];
  logic [23:0] operand_b      [2:0];
  logic [23:0] operand_a_next [2:0];
  logic [23:0] operand_b_next [2:0];
  logic [23:0] sum            [2:0];
  logic [23:0] start          [2:0];
  logic [23:0] middle         [2:0];

  // Numerators and log term
  logic [23:0]        numerator_sx;
  logic [23:0]        numerator_tx;
  logic [23:0]        numerator_sy;
  logic [23:0]        numerator_ty;
  logic signed [11:0] term_sx;
  logic signed [11:0] term_tx;
  logic signed [11:0] term_sy;
  logic signed [11:0] term_ty;
  logic signed [11:0] term_s;
  logic signed [11:0] term_t;
  logic signed [11:0] log_term;

  // ==========================================================================
  // Beat execution
  // ==========================================================================

  // Bits 123:72 belong to no beat field.
  assign unused_beat_bits = ^beat_data[123:72];

  assign beat_type   = beat_data[127:126];
  assign plane_coord = beat_data[125:124];
  assign beat_plane  = beat_valid && !loading && (beat_type == BEAT_PLANE);
  assign beat_span   = beat_valid && !loading && (beat_type == BEAT_SPAN);
  assign beat_load   = beat_valid && !loading && (beat_type == BEAT_LOAD);
  assign beat_other  = beat_valid && !loading && (beat_type == 2'd3);

  // A LOAD waits for every pixel to leave setup, the stepper and the pipes.
  assign accept_plane = beat_plane;
  assign accept_span  = beat_span && engine_free;
  assign accept_load  = beat_load && (step == 4'd0) && !span_valid && stepper_idle;
  assign accept_other = beat_other;
  assign beat_ready   = accept_plane || accept_span || accept_load || accept_other;

  // LOAD fields
  assign load_start      = accept_load;
  assign load_base       = beat_data[31:3];
  assign load_format     = beat_data[33:32];
  assign load_log_width  = beat_data[36:34];
  assign load_log_height = beat_data[39:37];
  assign load_levels     = beat_data[42:40];
  assign load_clamp_u    = beat_data[43];
  assign load_clamp_v    = beat_data[44];

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_executed <= 1'b0;
      load_executed <= 1'b0;
      invalid_span  <= 1'b0;
      bad_beat      <= 1'b0;
    end else begin
      span_executed <= accept_span;
      load_executed <= accept_load;
      invalid_span  <= accept_span && !window_valid;
      bad_beat      <= accept_other || (accept_plane && plane_coord == 2'd3);
    end
  end

  // Shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int coord = 0; coord < 3; coord++) begin
        shadow_a[coord] <= 24'd0;
        shadow_b[coord] <= 24'd0;
        shadow_c[coord] <= 24'd0;
      end
    end else if (accept_plane) begin
      for (int coord = 0; coord < 3; coord++) begin
        if (plane_coord == 2'(coord)) begin
          shadow_a[coord] <= beat_data[71:48];
          shadow_b[coord] <= beat_data[47:24];
          shadow_c[coord] <= beat_data[23:0];
        end
      end
    end
  end

  // Working copy at SPAN acceptance
  always_ff @(posedge clk) begin
    if (accept_span) begin
      for (int coord = 0; coord < 3; coord++) begin
        coef_a[coord] <= shadow_a[coord];
        coef_b[coord] <= shadow_b[coord];
        coef_c[coord] <= shadow_c[coord];
      end
      x_float      <= i2f({5'd0, beat_data[11:0]});
      y_float      <= i2f({5'd0, beat_data[23:12]});
      middle_float <= i2f({12'd0, beat_data[29:25]});
      length       <= beat_data[29:24];
      trilinear    <= beat_data[30];
      blank        <= !window_valid;
    end
  end

  // ==========================================================================
  // Schedule
  // ==========================================================================
  //
  // Step  multiplier s    multiplier t    multiplier q    adders
  //  1    As*xf           At*xf           Aq*xf
  //  2    Bs*yf           Bt*yf           Bq*yf
  //  3    As*mf           At*mf           Aq*mf
  //  4                                                    A*xf + B*yf
  //  5                                                    c0 = (A*xf + B*yf) + C
  //  6    As*q0           At*q0           s0*Aq           cm = c0 + A*mf
  //  7    Bs*qm           t0*Aq           sm*Bq
  //  8    Bt*qm                           tm*Bq           Nsx
  //  9                                                    Nsy, Ntx
  // 10                                                    Nty
  // 11    log term and hand-off, next SPAN may be accepted

  assign handoff     = (step == LAST_STEP) && (!span_valid || span_ready);
  assign engine_free = (step == 4'd0) || handoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (accept_span) begin
      step <= 4'd1;
    end else if (handoff) begin
      step <= 4'd0;
    end else if (step != 4'd0 && step != LAST_STEP) begin
      step <= step + 4'd1;
    end
  end

  // One-hot copies of step, one for each lane
  // The operand and adder selects take their step from these copies, so
  // that no decode of step lies ahead of the multipliers and adders, and
  // each copy drives one lane's 48 select bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 3; lane++) begin
        step_is[lane] <= 12'd1;
      end
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (accept_span) begin
          step_is[lane] <= 12'd2;
        end else if (handoff) begin
          step_is[lane] <= 12'd1;
        end else if (!step_is[lane][0] && !step_is[lane][LAST_STEP]) begin
          step_is[lane] <= step_is[lane] << 1;
        end
      end
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      multiply_issue[lane] = step_is[lane][1] || step_is[lane][2] || step_is[lane][3];
      multiply_a[lane]     = step_is[lane][2] ? coef_b[lane] : coef_a[lane];
      multiply_b[lane]     = step_is[lane][2] ? y_float : (step_is[lane][3] ? middle_float : x_float);
    end

    if (step_is[S][6]) begin
      multiply_issue[S] = 1'b1;
      multiply_a[S]     = coef_a[S];
      multiply_b[S]     = start[Q];
    end
    if (step_is[T][6]) begin
      multiply_issue[T] = 1'b1;
      multiply_a[T]     = coef_a[T];
      multiply_b[T]     = start[Q];
    end
    if (step_is[Q][6]) begin
      multiply_issue[Q] = 1'b1;
      multiply_a[Q]     = start[S];
      multiply_b[Q]     = coef_a[Q];
    end

    if (step_is[S][7]) begin
      multiply_issue[S] = 1'b1;
      multiply_a[S]     = coef_b[S];
      multiply_b[S]     = middle[Q];
    end
    if (step_is[T][7]) begin
      multiply_issue[T] = 1'b1;
      multiply_a[T]     = start[T];
      multiply_b[T]     = coef_a[Q];
    end
    if (step_is[Q][7]) begin
      multiply_issue[Q] = 1'b1;
      multiply_a[Q]     = middle[S];
      multiply_b[Q]     = coef_b[Q];
    end

    if (step_is[S][8]) begin
      multiply_issue[S] = 1'b1;
      multiply_a[S]     = coef_b[T];
      multiply_b[S]     = middle[Q];
    end
    if (step_is[Q][8]) begin
      multiply_issue[Q] = 1'b1;
      multiply_a[Q]     = middle[T];
      multiply_b[Q]     = coef_b[Q];
    end
  end

  // Mantissa product in two halves of the second operand, then sum and
  // normalize
  // The halves split the 17x17 product over both cycles of the multiplier,
  // whose operand select already takes a third of the first.
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      stage_product[lane] = {stage_high[lane], 8'd0} + 34'(stage_low[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 3; lane++) begin
        stage_valid[lane] <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        stage_valid[lane] <= multiply_issue[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      product_next[lane] = product[lane];
      if (stage_valid[lane]) begin
        product_next[lane] = fmul_pack(stage_zero[lane], stage_sign[lane], stage_exp_sum[lane], stage_product[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (multiply_issue[lane]) begin
        stage_zero[lane]    <= (multiply_a[lane][22:16] == 7'd0) || (multiply_b[lane][22:16] == 7'd0);
        stage_sign[lane]    <= multiply_a[lane][23] ^ multiply_b[lane][23];
        stage_exp_sum[lane] <= {1'b0, multiply_a[lane][22:16]} + {1'b0, multiply_b[lane][22:16]};
        stage_low[lane]     <= 25'({1'b1, multiply_a[lane][15:0]}) * 25'(multiply_b[lane][7:0]);
        stage_high[lane]    <= 26'({1'b1, multiply_a[lane][15:0]}) * 26'({1'b1, multiply_b[lane][15:8]});
      end
      product[lane] <= product_next[lane];
    end
  end

  // ==========================================================================
  // Adders
  // ==========================================================================

  // Each adder reads registers of its own, loaded one cycle ahead with the
  // values that its sources take at that edge. The selects and the
  // cross-lane subtrahend then lie ahead of these registers, not ahead of
  // the one-cycle add.
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      operand_a_next[lane] = product_next[lane];
      operand_b_next[lane] = {~product_next[Q][23], product_next[Q][22:0]};
      if (step_is[lane][3]) begin
        operand_a_next[lane] = product[lane];
        operand_b_next[lane] = product_next[lane];
      end
      if (step_is[lane][4]) begin
        operand_a_next[lane] = sum[lane];
        operand_b_next[lane] = coef_c[lane];
      end
      if (step_is[lane][5]) begin
        operand_a_next[lane] = sum[lane];
        operand_b_next[lane] = product_next[lane];
      end
    end

    if (step_is[T][8]) begin
      operand_a_next[T] = product[T];
      operand_b_next[T] = {~product_next[T][23], product_next[T][22:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      operand_a[lane] <= operand_a_next[lane];
      operand_b[lane] <= operand_b_next[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      sum[lane] = fadd(operand_a[lane], operand_b[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      case (step)
        4'd5: start[lane]  <= sum[lane];
        4'd6: middle[lane] <= sum[lane];
        default: begin
        end
      endcase
    end

    case (step)
      4'd8: begin
        numerator_sx <= sum[S];
      end
      4'd9: begin
        numerator_sy <= sum[S];
        numerator_tx <= sum[T];
      end
      4'd10: begin
        numerator_ty <= sum[S];
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Span log term and hand-off
  // ==========================================================================

  // A zero numerator gives -2048 and takes no width term.
  assign term_sx = flog2(numerator_sx) + ((numerator_sx[22:16] == 7'd0) ? 12'sd0 : $signed({5'd0, tex_log_width, 4'd0}));
  assign term_sy = flog2(numerator_sy) + ((numerator_sy[22:16] == 7'd0) ? 12'sd0 : $signed({5'd0, tex_log_width, 4'd0}));
  assign term_tx = flog2(numerator_tx) + ((numerator_tx[22:16] == 7'd0) ? 12'sd0 : $signed({5'd0, tex_log_height, 4'd0}));
  assign term_ty = flog2(numerator_ty) + ((numerator_ty[22:16] == 7'd0) ? 12'sd0 : $signed({5'd0, tex_log_height, 4'd0}));

  assign term_s   = (term_sx > term_sy) ? term_sx : term_sy;
  assign term_t   = (term_tx > term_ty) ? term_tx : term_ty;
  assign log_term = (term_s > term_t) ? term_s : term_t;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else if (handoff) begin
      span_valid <= 1'b1;
    end else if (span_ready) begin
      span_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      span_s0        <= start[S];
      span_t0        <= start[T];
      span_q0        <= start[Q];
      span_dsdx      <= coef_a[S];
      span_dtdx      <= coef_a[T];
      span_dqdx      <= coef_a[Q];
      span_log_term  <= log_term;
      span_length    <= length;
      span_trilinear <= trilinear;
      span_blank     <= blank;
    end
  end

  assign busy = (step != 4'd0) || span_valid;

endmodule
