# ============================================================================
# place.tcl
# Global placement with its legality and constraint checks
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A second run after scan stitching starts from the first run's places, so
# the chains' new nets move cells only locally.
set placed_before 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set placed_before 1
        break
    }
}

set density 0.65
if {$placed_before} {
    global_placement -incremental -timing_driven -routability_driven -density $density
} else {
    global_placement -timing_driven -routability_driven -density $density
    source flow/common/tie_cells.tcl
    split_tie_nets $block 8
}

estimate_parasitics -placement

# Every switching port gets its own buffer, so the top sees one known pin
# load and drive. The chains' ports take theirs once they are stitched.
if {$placed_before} {
    buffer_ports
}
repair_design

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "place: macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "place: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
            && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            error "place: macros $name and [$other getName] overlap"
        }
    }
}
puts "place: [llength $macros] macros fixed, inside the core, on grid, apart"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Before stitching, the scan data pins are still open and are no endpoints
# to judge; the run after stitching must find none unconstrained.
if {$placed_before} {
    with_output_to_variable endpoints {check_setup -unconstrained_endpoints}
    if {[string trim $endpoints] ne ""} {
        puts $endpoints
        error "place: unconstrained endpoints"
    }
    puts "place: every endpoint constrained"
}

report_worst_slack -max
report_tns

save_stage $::env(STAGE_OUT)
