# ============================================================================
# antennas.tcl
# Antenna diodes at the pipes' pins
# ============================================================================

set ::clock_tree_built 1
source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# The pipe's abstract carries no antenna values, so the router's antenna
# check sees neither the gates behind a pipe input nor the pipe's drivers on
# its outputs. A diode goes beside every pipe input and beside every gate
# that a pipe output drives, ahead of global routing.
proc add_diode {net x y} {
    set name [format "pipe_antenna_%d" [incr ::diodes]]
    set inst [odb::dbInst_create $::block $::diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

set diodes 0
set inputs 0
set driven 0
foreach pipe [$block getInsts] {
    if {[[$pipe getMaster] getName] ne "tmu_pipe"} continue
    foreach iterm [$pipe getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            add_diode $net {*}[centre [$iterm getBBox]]
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $pipe} continue
                add_diode $net {*}[[$load getInst] getLocation]
                incr driven
            }
        }
    }
}
if {$inputs == 0 || $driven == 0} {
    error "antenna: no pipe pins found ($inputs inputs, $driven driven gates)"
}
puts "antenna: $diodes diodes, $inputs at pipe inputs and $driven beside gates that the pipes drive"

global_connect
detailed_placement
check_placement -verbose

save_stage $::env(STAGE_OUT)
