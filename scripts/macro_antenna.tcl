# ============================================================================
# macro_antenna.tcl
# Router antenna check with a chosen pipe abstract
# ============================================================================

# Reads the top's routed DEF over the pipe abstract named by PIPE_LEF and
# prints the router's antenna violations. Run once with the hand-off LEF and
# once with a copy whose input gate areas are scaled down, it shows whether
# the check reads the pipe pins' antenna values.
set layout_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

read_lef $layout_lef/sg13g2_tech.lef
read_lef $layout_lef/sg13g2_stdcell.lef
read_lef $::env(PIPE_LEF)
read_def $::env(DEF)

set nets [check_antennas -report_file $::env(REPORT)]
puts "macro_antenna: $nets nets in violation with [file tail $::env(PIPE_LEF)]"
