# ============================================================================
# place.tcl
# Top placement, legalization and keep-out check
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The run after scan stitching starts from the first run's places, so the
# chains' new nets move cells only locally.
set placed_before 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set placed_before 1
        break
    }
}

# The spines are sized for 60% with room for the tree and repair, so the
# target sits just above.
set density 0.62
if {$placed_before} {
    global_placement -incremental -timing_driven -routability_driven -density $density
} else {
    global_placement -timing_driven -routability_driven -density $density
}

# Every switching port gets a buffer of its own, which the sign-off's
# electrical check asks for. The chains' ports take theirs once they are
# stitched.
estimate_parasitics -placement
if {$placed_before} {
    buffer_ports
}

# The margins keep slew and load clear of the limits that routing would
# otherwise reach on the spines' longer nets.
repair_design -slew_margin 20 -cap_margin 20

# Weak drivers on the spines' longer nets are sized up here, where the
# placement is judged, ahead of the tree.
repair_timing -setup -setup_margin 0.0

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# The pipes' hard keep-outs and the channel blockages hold no cell once the
# rows are legal.
detailed_placement
estimate_parasitics -placement

# Legalization moves cells along the spines, so the paths that it
# lengthened are repaired once more on the legal places.
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set keep_out_cells 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax]
            && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            incr keep_out_cells
        }
    }
}
if {$keep_out_cells} {
    error "place: $keep_out_cells cells inside keep-outs or channel blockages"
}
puts "place: no cell inside a keep-out or channel blockage"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Before stitching, the scan data pins are still open and are no endpoints to
# judge; the run after stitching must find none unconstrained.
if {$placed_before} {
    with_output_to_variable endpoints {check_setup -unconstrained_endpoints}
    if {[string trim $endpoints] ne ""} {
        puts $endpoints
        error "place: unconstrained endpoints"
    }
    puts "place: every endpoint constrained"
}

report_slack place
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -digits 3

save_stage $::env(STAGE_OUT)
