# ============================================================================
# pegasus_tmu_shift.sdc
# Top level constraints, mode shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clock ports carry the tester clock
# Period and budgets of the speed grade that GRADE names
source constraints/grade.tcl

create_clock -name core_clk   -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk fabric_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: the tester holds shift enable and test mode high, so every
# clock gate is open and every reset pin follows its reset port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]
set_max_fanout   8                             [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk: scan chains 0 to 18 and core interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                             scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
                             scan_in[17] scan_in[18]
                             span_valid span_data[*] pix_ready
                             axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]
                             scan_out[17] scan_out[18]
                             span_ready pix_valid pix_data[*] pix_mask[*] pix_end
                             axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                             axi_arprot[*] axi_arcache[*] axi_rready}]

set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# fabric_clk: scan chain 19 and AHB-Lite slave
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival fabric_clk]

set fabric_inputs  [get_ports {scan_in[19] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                               ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {scan_out[19] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$fabric -max 10.0 $fabric_inputs
set_input_delay  {*}$fabric -min 0.0  $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0  $fabric_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In test mode every reset pin is driven from its port through the bypass
# muxes. The tester holds the resets inactive during shift, so bound the
# wire at one shift period and drop the hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold on the core reset input, held constant by the tester as above
set_false_path -hold -from [get_ports core_rst_n]

# Same bound for the fabric reset
set_max_delay 40.0 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Hold on the fabric reset input, held constant by the tester as above
set_false_path -hold -from [get_ports fabric_rst_n]

# ----------------------------------------------------------------------------
# Clock crossing: AHB bridge
# ----------------------------------------------------------------------------

# Chains never cross domains, so only the bridge's capture paths join the
# clocks. Keep the functional bound of one core period on them.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Same bound on the acknowledge and read data back into the fabric domain
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The bridge's synchronizers make a hold check across it meaningless
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold across the bridge, core to fabric, as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
