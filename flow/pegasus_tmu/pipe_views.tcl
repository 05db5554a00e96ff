# ============================================================================
# pipe_views.tcl
# Pipe abstract and timing view of one corner
# ============================================================================

# One session writes one corner, because with several corners loaded every
# view takes the slow corner's clock-to-output and hides hold at the top.
set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set platform  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bank_cell RM_IHPSG13_1P_256x64_c2_bm_bist

set_thread_count 4

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set bank_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/sg13g2_sram/lib/${bank_cell}_$bank_corner.lib

# ----------------------------------------------------------------------------
# Pipe database
# ----------------------------------------------------------------------------

read_db $::env(PIPE_DB)

# The constraints are the pipe's own without set_driving_cell, which would
# add the driver's delay to every arc of the view.
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name tmu_pipe_$corner -cell_name tmu_pipe $views_dir/tmu_pipe_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/tmu_pipe.lef
}
