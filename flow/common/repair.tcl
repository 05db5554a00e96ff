# ============================================================================
# repair.tcl
# Timing repair behind the clock tree
# ============================================================================

set ::clock_tree_built 1
source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built and its wires are estimated, so the
# constraints are read again.
estimate_parasitics -placement
read_constraints

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design_switching

# The banks' inputs need about 1 ns of hold at the slow corner. Hold cells
# are aimed 0.1 ns past zero, which covers the change from estimated to
# extracted wires.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.1}]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts [format "repair: setup WNS %.3f ns, TNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "repair: hold WNS %.3f ns, TNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $::env(STAGE_OUT)
