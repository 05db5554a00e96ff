# ============================================================================
# views.tcl
# Pixel pipe hand-off views of one corner
# ============================================================================

# One corner a session: with several loaded, every timing view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set rules     $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set bank_cell RM_IHPSG13_1P_256x64_c2_bm_bist

set_thread_count 4

# ----------------------------------------------------------------------------
# Corner and database
# ----------------------------------------------------------------------------

source flow/common/corners.tcl

read_liberty [cell_library $corner]
read_liberty [bank_library $bank_cell $corner]
read_db $::env(STAGE_DB)

# The constraints carry no set_driving_cell, which would add the slow
# library's driver to every input arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
write_corner_spef $views_dir/tmu_pipe_$corner.spef $corner
read_spef $views_dir/tmu_pipe_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name tmu_pipe_$corner -cell_name tmu_pipe $views_dir/tmu_pipe_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/tmu_pipe.lef
}
