// ============================================================================
// tmu_pipe_checks.sv
// Assertions on pipe internals, bound into the RTL
// ============================================================================

// The sign-off bench may not reach inside the design, so these checks stand
// apart from it. The file lists compile them with the RTL alone, and a bind
// by module name finds no instance in a netlist.

// ============================================================================
// Bank
// ============================================================================

// A bank write happens only while the pipe holds no pixel, so a bank never
// sees a read and a write in one cycle.
module tmu_bank_checks (
  input logic clk,
  input logic rst_n,
  input logic read,
  input logic write
);

  assert property (@(posedge clk) disable iff (!rst_n) !(read && write))
    else $error("tmu_bank: read and write in one cycle");

endmodule

bind tmu_bank tmu_bank_checks u_checks (.clk(clk), .rst_n(rst_n), .read(read), .write(write));
