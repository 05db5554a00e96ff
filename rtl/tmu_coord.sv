// ============================================================================
// tmu_coord.sv
// Plane stepping, u, v and level of detail
// ============================================================================

module tmu_coord
  import tmu_float_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         levels,
  input  logic               in_valid,
  input  logic [23:0]        in_s0,
  input  logic [23:0]        in_t0,
  input  logic [23:0]        in_q0,
  input  logic [23:0]        in_dsdx,
  input  logic [23:0]        in_dtdx,
  input  logic [23:0]        in_dqdx,
  input  logic [5:0]         in_index,
  input  logic [11:0]        in_log_term,
  input  logic               in_trilinear,
  input  logic               in_blank,
  output logic               out_valid,
  output logic [23:0]        out_u,
  output logic [23:0]        out_v,
  output logic [2:0]         out_level0,
  output logic [2:0]         out_level1,
  output logic [7:0]         out_level_weight,
  output logic               out_trilinear,
  output logic               out_blank
);

  // Side fields carried along: log term, mode, blank
  localparam int SIDE_WIDTH = 14;

  logic                  valid_input;
  logic                  valid_product;
  logic                  valid_align;
  logic                  valid_sum;
  logic                  valid_plane;
  logic                  valid_partial;
  logic                  valid_result;
  logic                  clk_input;
  logic                  clk_product;
  logic                  clk_align;
  logic                  clk_sum;
  logic                  clk_plane;
  logic                  clk_partial;
  logic                  clk_result;

  logic [23:0]           base_input [2:0];
  logic [23:0]           slope_input [2:0];
  logic [5:0]            index_input;
  logic [SIDE_WIDTH-1:0] side_input;
  logic [23:0]           base_product [2:0];
  logic [23:0]           step_product [2:0];
  logic [SIDE_WIDTH-1:0] side_product;
  fadd_align_t           align_align [2:0];
  logic [SIDE_WIDTH-1:0] side_align;
  fadd_sum_t             sum_sum [2:0];
  logic [SIDE_WIDTH-1:0] side_sum;
  logic [23:0]           plane_plane [2:0];
  logic [SIDE_WIDTH-1:0] side_plane;

  logic                  recip_valid;
  logic [23:0]           recip_r;
  logic [47+SIDE_WIDTH:0] recip_side;
  logic [23:0]           recip_s;
  logic [23:0]           recip_t;
  logic [SIDE_WIDTH-1:0] recip_flags;
  logic [16:0]           recip_mantissa;

  logic [23:0]           r_partial;
  logic [25:0]           high_partial [1:0];
  logic [24:0]           low_partial [1:0];
  logic                  zero_partial [1:0];
  logic                  sign_partial [1:0];
  logic [7:0]            exp_sum_partial [1:0];
  logic [SIDE_WIDTH-1:0] side_partial;
  logic [33:0]           product [1:0];

  logic signed [11:0]    log_r;
  logic signed [13:0]    lambda;
  logic [2:0]            top_level;
  logic [6:0]            lambda_limit;
  logic [6:0]            lambda_clamped;
  logic [2:0]            rounded;
  logic [2:0]            nearest;
  logic [2:0]            level0;
  logic [2:0]            level1;
  logic [7:0]            level_weight;

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_input   <= 1'b0;
      valid_product <= 1'b0;
      valid_align   <= 1'b0;
      valid_sum     <= 1'b0;
      valid_plane   <= 1'b0;
      valid_partial <= 1'b0;
      valid_result  <= 1'b0;
    end else begin
      valid_input   <= in_valid;
      valid_product <= valid_input;
      valid_align   <= valid_product;
      valid_sum     <= valid_align;
      valid_plane   <= valid_sum;
      valid_partial <= recip_valid;
      valid_result  <= valid_partial;
    end
  end

  tmu_clock_gate u_gate_input   (.clk(clk), .enable(in_valid),      .scan_en(scan_en), .gated_clk(clk_input));
  tmu_clock_gate u_gate_product (.clk(clk), .enable(valid_input),   .scan_en(scan_en), .gated_clk(clk_product));
  tmu_clock_gate u_gate_align   (.clk(clk), .enable(valid_product), .scan_en(scan_en), .gated_clk(clk_align));
  tmu_clock_gate u_gate_sum     (.clk(clk), .enable(valid_align),   .scan_en(scan_en), .gated_clk(clk_sum));
  tmu_clock_gate u_gate_plane   (.clk(clk), .enable(valid_sum),     .scan_en(scan_en), .gated_clk(clk_plane));
  tmu_clock_gate u_gate_partial (.clk(clk), .enable(recip_valid),   .scan_en(scan_en), .gated_clk(clk_partial));
  tmu_clock_gate u_gate_result  (.clk(clk), .enable(valid_partial), .scan_en(scan_en), .gated_clk(clk_result));

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk_input) begin
    base_input[0]  <= in_s0;
    base_input[1]  <= in_t0;
    base_input[2]  <= in_q0;
    slope_input[0] <= in_dsdx;
    slope_input[1] <= in_dtdx;
    slope_input[2] <= in_dqdx;
    index_input    <= in_index;
    side_input     <= {in_log_term, in_trilinear, in_blank};
  end

  // ==========================================================================
  // Plane step, c = fadd(c0, fmul(Ac, i2f(i)))
  // ==========================================================================

  always_ff @(posedge clk_product) begin
    for (int coord = 0; coord < 3; coord++) begin
      base_product[coord] <= base_input[coord];
      step_product[coord] <= fmul_index(slope_input[coord], index_input);
    end
    side_product <= side_input;
  end

  always_ff @(posedge clk_align) begin
    for (int coord = 0; coord < 3; coord++) begin
      align_align[coord] <= fadd_align(base_product[coord], step_product[coord]);
    end
    side_align <= side_product;
  end

  always_ff @(posedge clk_sum) begin
    for (int coord = 0; coord < 3; coord++) begin
      sum_sum[coord] <= fadd_sum(align_align[coord]);
    end
    side_sum <= side_align;
  end

  always_ff @(posedge clk_plane) begin
    for (int coord = 0; coord < 3; coord++) begin
      plane_plane[coord] <= fadd_norm(sum_sum[coord]);
    end
    side_plane <= side_sum;
  end

  // ==========================================================================
  // Reciprocal of q
  // ==========================================================================

  tmu_recip #(
    .SIDE_WIDTH (48 + SIDE_WIDTH)
  ) u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (valid_plane),
    .in_q      (plane_plane[2]),
    .in_side   ({plane_plane[0], plane_plane[1], side_plane}),
    .out_valid (recip_valid),
    .out_r     (recip_r),
    .out_side  (recip_side)
  );

  assign recip_s        = recip_side[47+SIDE_WIDTH:24+SIDE_WIDTH];
  assign recip_t        = recip_side[23+SIDE_WIDTH:SIDE_WIDTH];
  assign recip_flags    = recip_side[SIDE_WIDTH-1:0];
  assign recip_mantissa = {1'b1, recip_r[15:0]};

  // ==========================================================================
  // u = fmul(s, r) and v = fmul(t, r), product in two halves
  // ==========================================================================

  always_ff @(posedge clk_partial) begin
    r_partial          <= recip_r;
    high_partial[0]    <= 26'({1'b1, recip_s[15:0]}) * 26'(recip_mantissa[16:8]);
    high_partial[1]    <= 26'({1'b1, recip_t[15:0]}) * 26'(recip_mantissa[16:8]);
    low_partial[0]     <= 25'({1'b1, recip_s[15:0]}) * 25'(recip_mantissa[7:0]);
    low_partial[1]     <= 25'({1'b1, recip_t[15:0]}) * 25'(recip_mantissa[7:0]);
    zero_partial[0]    <= (recip_s[22:16] == 7'd0) || (recip_r[22:16] == 7'd0);
    zero_partial[1]    <= (recip_t[22:16] == 7'd0) || (recip_r[22:16] == 7'd0);
    sign_partial[0]    <= recip_s[23] ^ recip_r[23];
    sign_partial[1]    <= recip_t[23] ^ recip_r[23];
    exp_sum_partial[0] <= {1'b0, recip_s[22:16]} + {1'b0, recip_r[22:16]};
    exp_sum_partial[1] <= {1'b0, recip_t[22:16]} + {1'b0, recip_r[22:16]};
    side_partial       <= recip_flags;
  end

  assign product[0] = {high_partial[0], 8'd0} + 34'(low_partial[0]);
  assign product[1] = {high_partial[1], 8'd0} + 34'(low_partial[1]);

  // ==========================================================================
  // Level of detail
  // ==========================================================================

  assign log_r          = flog2(r_partial);
  assign lambda         = 14'($signed(side_partial[13:2])) + 14'(log_r) * 14'sd2;
  assign top_level      = levels - 3'd1;
  assign lambda_limit   = {top_level, 4'd0};
  assign rounded       = 3'(({1'b0, lambda_clamped} + 8'd8) >> 4);
  assign nearest        = (rounded > top_level) ? top_level : rounded;

  always_comb begin
    if (lambda < 14'sd0) begin
      lambda_clamped = 7'd0;
    end else if (lambda > $signed({7'd0, lambda_limit})) begin
      lambda_clamped = lambda_limit;
    end else begin
      lambda_clamped = lambda[6:0];
    end
  end

  always_comb begin
    if (side_partial[1]) begin
      level0       = lambda_clamped[6:4];
      level1       = (level0 == top_level) ? level0 : level0 + 3'd1;
      level_weight = {lambda_clamped[3:0], 4'd0};
    end else begin
      level0       = nearest;
      level1       = nearest;
      level_weight = 8'd0;
    end
  end

  // ==========================================================================
  // Result registers
  // ==========================================================================

  always_ff @(posedge clk_result) begin
    out_u            <= fmul_pack(zero_partial[0], sign_partial[0], exp_sum_partial[0], product[0]);
    out_v            <= fmul_pack(zero_partial[1], sign_partial[1], exp_sum_partial[1], product[1]);
    out_level0       <= level0;
    out_level1       <= level1;
    out_level_weight <= level_weight;
    out_trilinear    <= side_partial[1];
    out_blank        <= side_partial[0];
  end

  assign out_valid = valid_result;

endmodule
