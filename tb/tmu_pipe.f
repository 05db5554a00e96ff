// ============================================================================
// tmu_pipe.f
// Sources of the pipe testbench
// ============================================================================

--timescale 1ns/1ps
+define+FUNCTIONAL

// Kit cell and SRAM models
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

// Pipe
rtl/tmu_pkg.sv
rtl/tmu_float_pkg.sv
rtl/tmu_clock_gate.sv
rtl/tmu_reset_stage.sv
rtl/tmu_recip.sv
rtl/tmu_coord.sv
rtl/tmu_addr.sv
rtl/tmu_bank.sv
rtl/tmu_texsel.sv
rtl/tmu_filter.sv
rtl/tmu_pipe.sv

// Model and bench
model/tmu_model_pkg.sv
tb/tmu_pipe_tb.sv

// Checks on the RTL
tb/tmu_pipe_checks.sv
