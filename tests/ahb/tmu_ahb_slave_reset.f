// ============================================================================
// tmu_ahb_slave_reset.f
// Sources of the AHB-Lite slave's reset-release test
// ============================================================================

--timescale 1ns/1ps

rtl/tmu_reset_sync.sv
rtl/tmu_sync.sv
rtl/tmu_ahb_slave.sv
tests/ahb/tmu_ahb_slave_reset_tb.sv
