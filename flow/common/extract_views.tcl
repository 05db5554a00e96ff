# ============================================================================
# extract_views.tcl
# Hand-off SPEF of every corner from the final DEF
# ============================================================================

set views_dir $::env(VIEWS_DIR)
set level     $::env(LEVEL)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set bank_cell RM_IHPSG13_1P_256x64_c2_bm_bist

source flow/common/corners.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The DEF over the platform's LEFs, as the sign-off reads it. The database
# would bring the flow's wire values (setRC.tcl), whose vias have a tenth of
# the LEF's cut resistance.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$bank_cell.lef
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

foreach corner {slow typ fast} {
    write_corner_spef $views_dir/${level}_$corner.spef $corner
}
