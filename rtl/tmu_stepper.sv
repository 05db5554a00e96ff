// ============================================================================
// tmu_stepper.sv
// Four-pixel span stepper with credits and dispatch
// ============================================================================

module tmu_stepper
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Span from setup
  input  logic                    span_valid,
  output logic                    span_ready,
  input  logic [23:0]             span_s0,
  input  logic [23:0]             span_t0,
  input  logic [23:0]             span_q0,
  input  logic [23:0]             span_dsdx,
  input  logic [23:0]             span_dtdx,
  input  logic [23:0]             span_dqdx,
  input  logic [11:0]             span_log_term,
  input  logic [5:0]              span_length,
  input  logic                    span_trilinear,
  input  logic                    span_blank,

  // Active descriptor
  input  logic                    tex_format,
  input  logic [2:0]              tex_log_width,
  input  logic [2:0]              tex_log_height,
  input  logic [2:0]              tex_levels,
  input  logic                    tex_clamp_u,
  input  logic                    tex_clamp_v,

  // Credits from the merge
  input  logic [LANES-1:0]        credit_return,

  // Dispatch, one register stage per pipe
  output logic [LANES-1:0]        pipe_valid,
  output logic [LANES-1:0][23:0]  pipe_s0,
  output logic [LANES-1:0][23:0]  pipe_t0,
  output logic [LANES-1:0][23:0]  pipe_q0,
  output logic [LANES-1:0][23:0]  pipe_dsdx,
  output logic [LANES-1:0][23:0]  pipe_dtdx,
  output logic [LANES-1:0][23:0]  pipe_dqdx,
  output logic [LANES-1:0][5:0]   pipe_index,
  output logic [LANES-1:0][11:0]  pipe_log_term,
  output logic [LANES-1:0]        pipe_trilinear,
  output logic [LANES-1:0]        pipe_blank,
  output logic [LANES-1:0]        pipe_format,
  output logic [LANES-1:0][2:0]   pipe_log_width,
  output logic [LANES-1:0][2:0]   pipe_log_height,
  output logic [LANES-1:0][2:0]   pipe_levels,
  output logic [LANES-1:0]        pipe_clamp_u,
  output logic [LANES-1:0]        pipe_clamp_v,

  // Steps to the merge
  output logic                    step_valid,
  output logic [LANES-1:0]        step_mask,
  output logic                    step_end,

  // State
  output logic                    idle
);

  localparam int CREDIT_BITS = $clog2(RETURN_DEPTH + 1);
  localparam int WAIT_BITS   = $clog2(TRILINEAR_SPACING + 1);

  localparam logic [CREDIT_BITS-1:0] FULL_CREDITS = CREDIT_BITS'(RETURN_DEPTH);

  // Current span
  logic                    active;
  logic [23:0]             s0;
  logic [23:0]             t0;
  logic [23:0]             q0;
  logic [23:0]             dsdx;
  logic [23:0]             dtdx;
  logic [23:0]             dqdx;
  logic [11:0]             log_term;
  logic [5:0]              length;
  logic                    trilinear;
  logic                    blank;
  logic [3:0]              step;

  // Issue
  logic [CREDIT_BITS-1:0]  credits [LANES-1:0];
  logic [LANES-1:0]        credit_available;
  logic [LANES-1:0]        mask;
  logic                    last_step;
  logic [WAIT_BITS-1:0]    wait_cycles;
  logic                    issue;
  logic                    all_credits;

  // Step lanes
  assign last_step = (step == length[5:2]);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = !last_step || (2'(lane) <= length[1:0]);
    end
  end

  // Issue rule
  assign issue = active
              && (wait_cycles == '0)
              && ((credit_available & mask) == mask);

  assign span_ready = !active || (issue && last_step);

  // Span registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= 4'd0;
    end else begin
      if (span_valid && span_ready) begin
        active <= 1'b1;
        step   <= 4'd0;
      end else if (issue && last_step) begin
        active <= 1'b0;
      end else if (issue) begin
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (span_valid && span_ready) begin
      s0        <= span_s0;
      t0        <= span_t0;
      q0        <= span_q0;
      dsdx      <= span_dsdx;
      dtdx      <= span_dtdx;
      dqdx      <= span_dqdx;
      log_term  <= span_log_term;
      length    <= span_length;
      trilinear <= span_trilinear;
      blank     <= span_blank;
    end
  end

  // Issue spacing
  // Counted from the previous step whatever its lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= '0;
    end else if (issue) begin
      wait_cycles <= trilinear ? WAIT_BITS'(TRILINEAR_SPACING - 1) : WAIT_BITS'(BILINEAR_SPACING - 1);
    end else if (wait_cycles != '0) begin
      wait_cycles <= wait_cycles - 1'b1;
    end
  end

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        credits[lane]          <= FULL_CREDITS;
        credit_available[lane] <= 1'b1;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        credits[lane]          <= credits[lane] - CREDIT_BITS'(issue && mask[lane]) + CREDIT_BITS'(credit_return[lane]);
        credit_available[lane] <= (credits[lane] - CREDIT_BITS'(issue && mask[lane]) + CREDIT_BITS'(credit_return[lane])) != '0;
      end
    end
  end

  always_comb begin
    all_credits = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      all_credits = all_credits && (credits[lane] == FULL_CREDITS);
    end
  end

  assign idle = !active && all_credits;

  // Dispatch registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      step_valid <= 1'b0;
    end else begin
      pipe_valid <= {LANES{issue}} & mask;
      step_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      step_mask <= mask;
      step_end  <= last_step;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue && mask[lane]) begin
        pipe_s0[lane]         <= s0;
        pipe_t0[lane]         <= t0;
        pipe_q0[lane]         <= q0;
        pipe_dsdx[lane]       <= dsdx;
        pipe_dtdx[lane]       <= dtdx;
        pipe_dqdx[lane]       <= dqdx;
        pipe_index[lane]      <= {step, 2'(lane)};
        pipe_log_term[lane]   <= log_term;
        pipe_trilinear[lane]  <= trilinear;
        pipe_blank[lane]      <= blank;
        pipe_format[lane]     <= tex_format;
        pipe_log_width[lane]  <= tex_log_width;
        pipe_log_height[lane] <= tex_log_height;
        pipe_levels[lane]     <= tex_levels;
        pipe_clamp_u[lane]    <= tex_clamp_u;
        pipe_clamp_v[lane]    <= tex_clamp_v;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (credits[lane] <= FULL_CREDITS);
        assert (!(issue && mask[lane] && credits[lane] == '0));
      end
    end
  end

endmodule
