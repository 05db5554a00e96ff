# ============================================================================
# write_netlist.tcl
# Netlists of a stage, whole and for equivalence
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]

# Filler cells hold no logic and stay out of the netlists.
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fillers $stage_dir/$::env(STAGE_IN).v

# ----------------------------------------------------------------------------
# Equivalence copy
# ----------------------------------------------------------------------------

# The RTL ties scan_out low while the layout drives it from each chain's
# last flop, so the copy for the equivalence check drops these ports. With
# scan_en held low, everything else must match the RTL.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "write_netlist: no scan_out port found"
}
write_verilog -remove_cells $fillers $stage_dir/$::env(STAGE_IN).noscan.v
puts "netlist: $::env(STAGE_IN).v and a copy without $removed scan outputs"
