// ============================================================================
// tmu_recip.sv
// Reciprocal of q by seed table and Newton step
// ============================================================================

module tmu_recip
  import tmu_float_pkg::*;
#(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [23:0]           in_q,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [23:0]           out_r,
  output logic [SIDE_WIDTH-1:0] out_side
);

  logic                  valid_seed;
  logic                  valid_error;
  logic                  valid_refine;
  logic                  clk_seed;
  logic                  clk_error;
  logic                  clk_refine;
  logic [23:0]           q_seed;
  logic [23:0]           q_error;
  logic [23:0]           q_refine;
  logic [SIDE_WIDTH-1:0] side_seed;
  logic [SIDE_WIDTH-1:0] side_error;
  logic [SIDE_WIDTH-1:0] side_refine;
  logic [11:0]           seed_seed;
  logic [11:0]           seed_error;
  logic [22:0]           error_error;
  logic [26:0]           y1_refine;

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_seed   <= 1'b0;
      valid_error  <= 1'b0;
      valid_refine <= 1'b0;
    end else begin
      valid_seed   <= in_valid;
      valid_error  <= valid_seed;
      valid_refine <= valid_error;
    end
  end

  tmu_clock_gate u_gate_seed   (.clk(clk), .enable(in_valid),    .scan_en(scan_en), .gated_clk(clk_seed));
  tmu_clock_gate u_gate_error  (.clk(clk), .enable(valid_seed),  .scan_en(scan_en), .gated_clk(clk_error));
  tmu_clock_gate u_gate_refine (.clk(clk), .enable(valid_error), .scan_en(scan_en), .gated_clk(clk_refine));

  // ==========================================================================
  // Seed lookup
  // ==========================================================================

  always_ff @(posedge clk_seed) begin
    q_seed    <= in_q;
    side_seed <= in_side;
    seed_seed <= recip_seed(in_q[15:10]);
  end

  // ==========================================================================
  // Error of the seed, e1 = m x y0
  // ==========================================================================

  always_ff @(posedge clk_error) begin
    q_error     <= q_seed;
    side_error  <= side_seed;
    seed_error  <= seed_seed;
    error_error <= recip_error({1'b1, q_seed[15:0]}, seed_seed);
  end

  // ==========================================================================
  // Newton step, y1 = y0 x d14
  // ==========================================================================

  always_ff @(posedge clk_refine) begin
    q_refine    <= q_error;
    side_refine <= side_error;
    y1_refine   <= recip_refine(seed_error, error_error);
  end

  assign out_valid = valid_refine;
  assign out_r     = recip_pack(q_refine, y1_refine);
  assign out_side  = side_refine;

endmodule
