// ============================================================================
// fadd_paths.sv
// One-cycle add against the split add steps
// ============================================================================

module fadd_paths (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] split,
  output logic [23:0] paths
);
  import tmu_float_pkg::*;

  assign split = fadd_norm(fadd_sum(fadd_align(a, b)));
  assign paths = fadd(a, b);
endmodule
