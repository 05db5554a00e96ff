# ============================================================================
# libraries.tcl
# Libraries, wire values and dont-use for every stage
# ============================================================================

set level      $::env(LEVEL)
set stage_dir  $::env(STAGE_DIR)
set platform   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set bank_cell  RM_IHPSG13_1P_256x64_c2_bm_bist

set_thread_count 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The layout platform's LEFs, which sign-off reads too: its technology LEF
# differs from the kit's in via rules and TopMetal1 spacing.
read_lef $layout_lef/sg13g2_tech.lef
read_lef $layout_lef/sg13g2_stdcell.lef
read_lef $layout_lef/$bank_cell.lef

read_liberty $platform/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/sg13g2_sram/lib/${bank_cell}_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

set channel [open $::env(DONT_USE) r]
set dont_use [string trim [read $channel]]
close $channel
if {[llength $dont_use] == 0} {
    error "empty dont-use list $::env(DONT_USE)"
}

# ----------------------------------------------------------------------------
# Stage checkpoints
# ----------------------------------------------------------------------------

proc open_stage {name} {
    read_db $::stage_dir/$name.odb
    read_sdc $::env(SDC)
    set_dont_use $::dont_use
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc save_stage {name} {
    write_db  $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}
