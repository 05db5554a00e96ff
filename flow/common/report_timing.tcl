# ============================================================================
# report_timing.tcl
# Slow-corner timing of a placed stage
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "timing: setup WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "timing: hold  WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
