# ============================================================================
# picture.tcl
# Layout picture of a placed or routed stage
# ============================================================================

set layout_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

read_lef $layout_lef/sg13g2_tech.lef
read_lef $layout_lef/sg13g2_stdcell.lef
read_lef $layout_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
read_def $::env(STAGE_DIR)/$::env(STAGE_IN).def

# Microns a pixel: the routed picture is kept small enough to commit.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.0}]
save_image -resolution $resolution $::env(STAGE_DIR)/$::env(STAGE_IN).png
