// ============================================================================
// pegasus_tmu_checks.sv
// Assertions on top-level internals, bound into the RTL
// ============================================================================

// The sign-off bench may not reach inside the design, so these checks stand
// apart from it. The file lists compile them with the RTL alone, and a bind
// by module name finds no instance in a netlist.

// ============================================================================
// Span setup
// ============================================================================

// Step 11 adds the same two products as step 10, so N_ty equals the sum of
// the s adder for as long as the span waits there.
module tmu_span_setup_checks (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  step,
  input logic [23:0] sum_s,
  input logic [23:0] numerator_ty
);

  assert property (@(posedge clk) disable iff (!rst_n) step == 4'd11 |-> sum_s == numerator_ty)
    else $error("tmu_span_setup: s adder %h at step 11, N_ty %h", sum_s, numerator_ty);

endmodule

bind tmu_span_setup tmu_span_setup_checks u_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .step         (step),
  .sum_s        (sum[0]),
  .numerator_ty (numerator_ty)
);

// ============================================================================
// Stepper
// ============================================================================

// Every step starts at lane 0 and a step's credits return together, so a
// lane above 0 is never the only one short of credits.
module tmu_stepper_checks
  import tmu_pkg::*;
(
  input logic                                clk,
  input logic                                rst_n,
  input logic [$clog2(RETURN_DEPTH + 1)-1:0] credits [LANES-1:0]
);

  localparam int                     CREDIT_BITS  = $clog2(RETURN_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] FULL_CREDITS = CREDIT_BITS'(RETURN_DEPTH);

  for (genvar lane = 1; lane < LANES; lane++) begin : g_lane
    logic others_full;

    always_comb begin
      others_full = 1'b1;
      for (int other = 0; other < LANES; other++)
        if (other != lane && credits[other] != FULL_CREDITS)
          others_full = 1'b0;
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(credits[lane] != FULL_CREDITS && others_full))
      else $error("tmu_stepper: lane %0d alone short of credits", lane);
  end

endmodule

bind tmu_stepper tmu_stepper_checks u_checks (.clk(clk), .rst_n(rst_n), .credits(credits));

// ============================================================================
// Merge
// ============================================================================

// A valid pixel beat comes from an output entry that a pop has written since
// the merge reset, so its span-end flag never shows the value from before.
module tmu_merge_checks (
  input logic clk,
  input logic rst_n,
  input logic pop,
  input logic entry_write,
  input logic entry_read,
  input logic pix_valid
);

  logic [1:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      written <= 2'b00;
    else if (pop)
      written[entry_write] <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n) pix_valid |-> written[entry_read])
    else $error("tmu_merge: valid beat from output entry %0d, not written since reset", entry_read);

endmodule

bind tmu_merge tmu_merge_checks u_checks (
  .clk         (clk),
  .rst_n       (merge_reset_n),
  .pop         (pop),
  .entry_write (entry_write),
  .entry_read  (entry_read),
  .pix_valid   (pix_valid)
);
