# ============================================================================
# pdn.tcl
# Top power grid joined to the pipes
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and channel grid
# ----------------------------------------------------------------------------

# Metal1 rails join TopMetal1 straps directly, so Metal2 to Metal5 stay free
# for the spines' signals apart from the via stacks. TopMetal2 straps run
# east to west over the whole die and are the top's supply pins. They stay
# 4 um wide, under the 5 um at which TM2.bR asks for wider spacing, and a
# VDD and a VSS strap still keep more than 5 um apart.
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid top_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.20 -pitch 49.20 -offset 8.20  -spacing 22.40
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 4.00 -pitch 40.00 -offset 10.00 -spacing 16.00

add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Pipes
# ----------------------------------------------------------------------------

# Each pipe's supply pins are its TopMetal1 straps. The TopMetal2 straps
# that cross them join them through vias alone.
define_pdn_grid -name pipe_grid -macro -cells tmu_pipe -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid pipe_grid -layers {TopMetal1 TopMetal2}

pdngen

save_stage $::env(STAGE_OUT)
