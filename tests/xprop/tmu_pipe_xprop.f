// ============================================================================
// tmu_pipe_xprop.f
// Sources of the pipe four-state reset check
// ============================================================================

--timescale 1ns/1ps
+define+FUNCTIONAL

// Kit cell and SRAM models
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

// Packages and wrappers
rtl/tmu_pkg.sv
rtl/tmu_float_pkg.sv
rtl/tmu_reset_stage.sv
rtl/tmu_clock_gate.sv

// Pipe
rtl/tmu_recip.sv
rtl/tmu_coord.sv
rtl/tmu_addr.sv
rtl/tmu_bank.sv
rtl/tmu_texsel.sv
rtl/tmu_filter.sv
rtl/tmu_pipe.sv

// Bench
tests/xprop/tmu_pipe_xprop_tb.sv
