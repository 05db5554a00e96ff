# ============================================================================
# tmu_pipe_shift.sdc
# Pixel pipe constraints, mode shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0  [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: reset pins follow core_rst_n through the bypass muxes, so
# shifted data never reaches a reset pin.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]
set_max_fanout   8                             [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# The tester clock runs at 40 ns, and the ports keep the budgets of the mode
# func, so the top's chain segments and register stages see one figure.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set west_inputs  [get_ports {core_rst_n in_* ld_* scan_in* scan_en test_mode}]
set east_outputs [get_ports {out_* scan_out*}]

set_input_delay  {*}$outside -max 2.5 $west_inputs
set_input_delay  {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 2.5 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
