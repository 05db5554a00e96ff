// ============================================================================
// pegasus_tmu.f
// Sources of the top-level testbench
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
rtl/tmu_sync.sv
rtl/tmu_reset_sync.sv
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

// Top
rtl/tmu_ahb_slave.sv
rtl/tmu_regs.sv
rtl/tmu_span_in.sv
rtl/tmu_span_setup.sv
rtl/tmu_stepper.sv
rtl/tmu_axi_reader.sv
rtl/tmu_merge.sv
rtl/pegasus_tmu.sv

// Model and bench
model/tmu_model_pkg.sv
tb/pegasus_tmu_tb.sv

// Checks on the RTL
tb/tmu_pipe_checks.sv
tb/pegasus_tmu_checks.sv
