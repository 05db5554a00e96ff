# ============================================================================
# global_route.tcl
# Global route, timing on its wires and antenna repair
# ============================================================================

set ::clock_tree_built 1
source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set reports $stage_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity is held back most on the pin-access layers, least on Metal4 and
# Metal5, which carry the long wires across the logic band. Set here and not
# before placement, because the placer would read it as congestion.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints
report_slack route

# ----------------------------------------------------------------------------
# Repair on global-route wires
# ----------------------------------------------------------------------------

set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.1}]
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    global_route -start_incremental
    repair_design_switching
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_slack route
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes are placed with 30% of margin under the ratio limits, because the
# detailed route's wires run longer than the guides.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental
check_placement -verbose

set antenna_nets [check_antennas -report_file $reports/antenna_global.rpt]
puts "antenna: $antenna_nets violations on the global route"

estimate_parasitics -global_routing
report_slack route
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

save_stage $::env(STAGE_OUT)
