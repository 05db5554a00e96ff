// ============================================================================
// tmu_reset_stage.sv
// Registered reset with test bypass
// ============================================================================

module tmu_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_stage_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  assign rst_stage_n = test_mode ? rst_n : stage;

endmodule
