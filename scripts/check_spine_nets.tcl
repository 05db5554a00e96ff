# ============================================================================
# check_spine_nets.tcl
# Channel crossings, slew and load of the top
# ============================================================================

# A signal net may join the two spines only through a repeater in a channel,
# and every signal net keeps slew and load within 80% of its limits at the
# slow corner. Inputs: DEF, PIPE_LEF, PIPE_LIB, SDC and SPEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PIPE_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PIPE_LIB)
read_def $::env(DEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set failures 0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# West spine, channels and east spine by the pipes' edges. A pipe's pins
# count with the spine that faces them.
set pipes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tmu_pipe"} {
        lappend pipes $inst
    }
}
if {[llength $pipes] != 4} {
    error "check_spine_nets: [llength $pipes] pipes found, expected 4"
}
set pipe_box [[lindex $pipes 0] getBBox]
set pipe_west [$pipe_box xMin]
set pipe_east [$pipe_box xMax]
set middle [expr {($pipe_west + $pipe_east) / 2}]

proc zone {x} {
    if {$x < $::pipe_west} { return west }
    if {$x > $::pipe_east} { return east }
    return channel
}

proc center_x {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}

set signal_nets 0
set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN}} continue
    incr signal_nets
    set zones {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "tmu_pipe"} {
            lappend zones [expr {[center_x [$iterm getBBox]] < $middle ? "west" : "east"}]
        } else {
            lappend zones [zone [center_x [$inst getBBox]]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend zones [zone [center_x [$bterm getBBox]]]
    }
    if {"west" in $zones && "east" in $zones} {
        lappend crossing [$net getName]
    }
}
if {$signal_nets == 0} {
    error "check_spine_nets: no signal net read"
}
if {[llength $crossing]} {
    puts "FAIL crossing: [llength $crossing] of $signal_nets signal nets join the spines with no repeater, such as [lrange $crossing 0 4]"
    incr failures
} else {
    puts "PASS crossing: none of $signal_nets signal nets joins the spines but through a channel repeater"
}

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------

# The worst pin's slack over its limit; 0.2 and more keeps it within 80%
set margin 0.2
foreach {check ratio} [list slew [sta::max_slew_check_slack_limit] capacitance [sta::max_capacitance_check_slack_limit]] {
    if {![string is double -strict $ratio]} {
        error "check_spine_nets: no $check figure ($ratio)"
    }
    set used [expr {100.0 * (1.0 - $ratio)}]
    if {$ratio < $margin} {
        puts [format "FAIL %s: worst pin at %.1f%% of its limit, over 80%%" $check $used]
        incr failures
    } else {
        puts [format "PASS %s: worst pin at %.1f%% of its limit" $check $used]
    }
}
report_check_types -max_slew -max_capacitance

if {$failures} {
    error "check_spine_nets: $failures checks failed"
}
puts "check_spine_nets: PASS"
