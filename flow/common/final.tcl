# ============================================================================
# final.tcl
# Final database, checks and parasitics of each corner
# ============================================================================

set ::clock_tree_built 1
source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block   [ord::get_db_block]
set reports $stage_dir/reports
set rules   $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
file mkdir $reports

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/antenna_final.rpt]
if {$antenna_nets} {
    error "final: $antenna_nets antenna violations"
}

set cell_area 0.0
set cells 0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
report_design_area
puts [format "final: %d cells, %.0f um2 without fill" $cells $cell_area]

# ----------------------------------------------------------------------------
# Extracted timing and parasitics
# ----------------------------------------------------------------------------

# Each corner's file carries the same wires at that corner's scale
extract_parasitics -ext_model_file $rules
foreach corner $corners {
    write_corner_spef $stage_dir/final_$corner.spef $corner
    read_corner_spef $corner $stage_dir/final_$corner.spef
}
read_constraints
report_slack final
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

save_stage $::env(STAGE_OUT)
