// ============================================================================
// check_cells_bad.v
// Netlist with removed cells, for the list check
// ============================================================================

module check_cells_bad (clk, enable, select, data, q);
  input clk;
  input enable;
  input [1:0] select;
  input [3:0] data;
  output q;
  wire latched;
  wire chosen;

  sg13g2_dlhq_1 u_latch (.D(data[0]), .GATE(enable), .Q(latched));
  sg13g2_mux4_1 u_mux (.A0(latched), .A1(data[1]), .A2(data[2]), .A3(data[3]), .S0(select[0]), .S1(select[1]), .X(chosen));
  sg13g2_buf_16 u_drive (.A(chosen), .X(q));
endmodule
