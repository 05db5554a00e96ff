# ============================================================================
# views.tcl
# Pixel pipe hand-off views of one corner
# ============================================================================

# One corner a session: with several loaded, every timing view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set bank_cell RM_IHPSG13_1P_256x64_c2_bm_bist

set_thread_count 4

# ----------------------------------------------------------------------------
# Corner and database
# ----------------------------------------------------------------------------

source flow/common/corners.tcl

read_liberty [cell_library $corner]
read_liberty [bank_library $bank_cell $corner]
read_db $::env(STAGE_DB)

# The layout constraints of the corner, budgets as values, without their
# set_driving_cell lines, which would add a driver to every input arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The corner's SPEF from the extraction over the DEF (extract_views.tcl).
# This router's own extraction reads about 7% more capacitance than the
# sign-off's, and from the database a tenth of the via resistance.
read_spef $views_dir/tmu_pipe_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name tmu_pipe_$corner -cell_name tmu_pipe $views_dir/tmu_pipe_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/tmu_pipe.lef
}
