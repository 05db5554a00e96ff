# ============================================================================
# pdn.tcl
# Pixel pipe power grid and bank supplies
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD         -pin_pattern {^VDD!$}
add_global_connection -net VDD         -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS         -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps are the pipe's supply pins; the top joins them from
# TopMetal2. Metal5 straps stay over the banks, because over the logic band
# they block the rails' via stacks to TopMetal1 and take signal tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 20.00 -spacing 4.00

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

# The bank supply pins run upright on Metal4, which the core grid never
# reaches. Metal5 straps cross them every 12 um and rise to TopMetal1.
define_pdn_grid -name banks -macro -cells $bank_cell -voltage_domains CORE \
    -halo {10 10 10 10} -grid_over_boundary

add_pdn_stripe -grid banks -layer Metal5 -width 2.00 -pitch 12.00 -offset 4.00 -spacing 2.00

add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "pdn: [llength $open_supplies] supply pins on no net: [lrange $open_supplies 0 9]"
}

check_power_grid -net VDD
check_power_grid -net VSS
puts "pdn: every supply pin on VDD or VSS, grid checked"

save_stage $::env(STAGE_OUT)
