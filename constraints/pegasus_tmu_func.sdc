# ============================================================================
# pegasus_tmu_func.sdc
# Top level constraints, mode func
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Period and budgets of the speed grade that GRADE names
source constraints/grade.tcl

create_clock -name core_clk   -period $::core_period [get_ports core_clk]
create_clock -name fabric_clk -period 10.0  [get_ports fabric_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk fabric_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: shift enable and test mode are held low by the integration
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]
set_max_fanout   8                             [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk: span input, west edge
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set span_inputs  [get_ports {span_valid span_data[*]}]
set span_outputs [get_ports span_ready]

set_input_delay  {*}$core -max $::span_budget $span_inputs
set_input_delay  {*}$core -min 0.0  $span_inputs
set_output_delay {*}$core -max $::span_budget $span_outputs
set_output_delay {*}$core -min 0.0  $span_outputs

# ----------------------------------------------------------------------------
# core_clk: pixel output, east edge
# ----------------------------------------------------------------------------

set pix_inputs  [get_ports pix_ready]
set pix_outputs [get_ports {pix_valid pix_data[*] pix_mask[*] pix_end}]

set_input_delay  {*}$core -max $::pix_budget $pix_inputs
set_input_delay  {*}$core -min 0.0 $pix_inputs
set_output_delay {*}$core -max $::pix_budget $pix_outputs
set_output_delay {*}$core -min 0.0 $pix_outputs

# ----------------------------------------------------------------------------
# core_clk: AXI4 read master, north edge
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                            axi_arprot[*] axi_arcache[*] axi_rready}]

set_input_delay  {*}$core -max $::axi_budget $axi_inputs
set_input_delay  {*}$core -min 0.0 $axi_inputs
set_output_delay {*}$core -max $::axi_budget $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# core_clk: scan chains 0 to 18, south edge
# ----------------------------------------------------------------------------

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
                                  scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]
                                  scan_out[17] scan_out[18]}]

set_input_delay  {*}$core -max 2.0 $core_scan_inputs
set_input_delay  {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# ----------------------------------------------------------------------------
# fabric_clk: AHB-Lite slave and scan chain 19
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival fabric_clk]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
                            ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$fabric -max 5.0 $ahb_inputs
set_input_delay  {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

set_input_delay  {*}$fabric -max 2.0 [get_ports {scan_in[19]}]
set_input_delay  {*}$fabric -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 2.0 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a two-flop
# reset synchronizer in their own domain. Bound the wire to the synchronizer
# at one period of that domain and drop the hold check, which the
# synchronizer makes irrelevant.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold on the core reset input is covered by the synchronizer, as above
set_false_path -hold -from [get_ports core_rst_n]

# Same bound for the fabric reset at one fabric period
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Hold on the fabric reset input is covered by the synchronizer, as above
set_false_path -hold -from [get_ports fabric_rst_n]

# ----------------------------------------------------------------------------
# Clock crossing: AHB bridge
# ----------------------------------------------------------------------------

# The AHB bridge is the only crossing between the asynchronous clocks. Its
# request and acknowledge pass through two-flop synchronizers, and its payload
# registers are held stable for the whole handshake. Bound every crossing
# path to one core period so the payload settles before the synchronized
# request is seen.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Same bound on the acknowledge and read data back into the fabric domain
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks have no phase relation, so a hold check across the bridge has no
# meaning and is removed in both directions
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold across the bridge, core to fabric, as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
