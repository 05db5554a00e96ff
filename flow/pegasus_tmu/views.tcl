# ============================================================================
# views.tcl
# Top hand-off views of one corner
# ============================================================================

# One corner a session, as for the pipe's views, so that each view keeps
# its own corner's clock-to-output.
set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)

set_thread_count 4

# ----------------------------------------------------------------------------
# Corner and database
# ----------------------------------------------------------------------------

source flow/common/corners.tcl

read_liberty [cell_library $corner]
read_liberty [string map [list CORNER $corner] $::env(MACRO_LIBS)]
read_db $::env(STAGE_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The corner's SPEF from the extraction over the DEF, as for the pipe.
read_spef $views_dir/pegasus_tmu_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name pegasus_tmu_$corner -cell_name pegasus_tmu \
    $views_dir/pegasus_tmu_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/pegasus_tmu.lef
}
