# ============================================================================
# tmu_pipe_flow.sdc
# Pixel pipe constraints for layout, test ports free
# ============================================================================

# ----------------------------------------------------------------------------
# Clock core_clk
# ----------------------------------------------------------------------------

# Period and budgets of the speed grade that GRADE names
source constraints/grade.tcl

create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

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

# The in_ and ld_ inputs and the registered reset leave a register stage of
# the top beside the west edge, and out_ enters a return FIFO beside the east
# edge. Each side gets 2.5 ns of the period, which covers the top's
# clock-to-output or setup and a channel of wire with repeaters.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set west_inputs  [get_ports {core_rst_n in_* ld_* scan_in* scan_en test_mode}]
set east_outputs [get_ports {out_* scan_out*}]

set_input_delay  {*}$outside -max 2.5 $west_inputs
set_input_delay  {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 2.5 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
