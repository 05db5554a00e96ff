# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block   [ord::get_db_block]
set reports $stage_dir/reports
set rules   $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
file mkdir $reports
set_thread_count 8

proc extract_all {} {
    extract_parasitics -ext_model_file $::rules
    foreach corner $::corners {
        write_corner_spef $::stage_dir/eco_$corner.spef $corner
        read_corner_spef $corner $::stage_dir/eco_$corner.spef
    }
    read_constraints
}

# Cells, places and masters on each signal net, to find the nets whose
# wires an edit has made stale
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] \
                [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

# Buffers and inverters that drive nothing or that nothing drives, which
# netlist edits ahead of the tree can leave behind
proc idle_buffers {} {
    set idle {}
    foreach inst [$::block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm isInputSignal]
            if {!$input && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend idle $inst
                break
            }
            if {[llength [$net getBTerms]]} continue
            set others 0
            foreach other [$net getITerms] {
                if {$other ne $iterm && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
                    incr others
                }
            }
            if {$others == 0} {
                lappend idle $inst
                break
            }
        }
    }
    return $idle
}

proc remove_idle_buffers {} {
    set removed 0
    while {[llength [set idle [idle_buffers]]]} {
        foreach inst $idle {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_all
report_slack eco

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.06}]
# ECO_SETUP_TARGET asks a round for setup slack above zero, as when the
# sign-off's extraction reads a path later than this one.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0.0}]
# The router's extraction reads about 7% more capacitance than the
# sign-off's, so hold reads later here: the pipe's bank data inputs met hold
# by 0.000 ns in the flow and missed by 0.0035 ns at sign-off, and with a
# target of 0.02 ns the sign-off read 0.017 ns at the pipe's bank 3 (R28).
# A round is asked for below ECO_HOLD_TARGET.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.05}]
# REPAIR_MARGIN keeps slew and load that many percent inside their limits,
# for a level whose long wires the sign-off's extraction reads heavier; only
# a repair round can meet it, so it asks for one, as do idle buffers.
set repair_margin [expr {[info exists ::env(REPAIR_MARGIN)] ? $::env(REPAIR_MARGIN) : 0}]
set idle [llength [idle_buffers]]
set failing [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_target || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target
                   || $repair_margin > 0 || $idle > 0}]
if {!$failing} {
    puts "eco: nothing to fix"
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Hold cells that an earlier stage put where hold now has time to spare
# hold back setup: one input path of the top kept 0.54 ns of hold and 0.065
# ns of setup behind two of them. Those on paths under the setup target by
# less than 0.1 ns, with more than 0.25 ns of hold, go ahead of the round's
# repair, whose hold repair puts back what its margin needs.
proc remove_spare_hold_cells {} {
    set spare {}
    foreach inst [get_cells -quiet hold*] {
        set pin [get_pins -quiet [get_full_name $inst]/X]
        if {[llength $pin] != 1} continue
        if {[get_property $pin slack_max] < $::setup_target + 0.1 && [get_property $pin slack_min] > 0.25} {
            lappend spare [get_full_name $inst]
        }
    }
    if {[llength $spare]} {
        remove_buffers {*}$spare
    }
    puts "eco: [llength $spare] hold cells with hold to spare removed"
}

# A round makes the repairs, or the edits given, on the locked placement
proc repair_round {{edits ""}} {
    global block reports hold_margin setup_target repair_margin
    # Standing cells are locked, so that only new and resized cells move, and
    # only nets whose pins changed are routed again.
    remove_fillers
    set before [net_pins]
    puts "eco: [remove_idle_buffers] idle buffers removed"
    if {$edits eq ""} {
        remove_spare_hold_cells
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    if {$edits eq ""} {
        repair_design_switching -slew_margin $repair_margin -cap_margin $repair_margin
        repair_timing -setup -setup_margin [expr {max(0.02, $setup_target)}]
        repair_timing -hold -hold_margin $hold_margin
    } else {
        uplevel #0 $edits
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set after [net_pins]
    set touched 0
    dict for {name members} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "eco: $touched nets routed again"
    global_route -end_incremental

    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_nets [check_antennas -report_file $reports/antenna_eco.rpt]
    puts "antenna: $antenna_nets violations after the ECO"

    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
    check_placement -verbose

    extract_all
    report_slack eco
}

# Up to three rounds, while a miss stays. Each round routes again what it
# changed, and the new wiring can read later than the old: in one build of
# the top at 150 MHz the rounds went from -0.021 to +0.074, +0.048 and
# -0.018 ns. A round that leaves setup worse than it found it, where hold
# had already met its target, is taken back with its wiring and
# parasitics, and the rounds end. Worse means a worst slack lower by more
# than 5 ps, or lower with no gain in total negative slack: a round of the
# top that took TNS from -1.88 to -0.82 ns and WNS from -0.256 to -0.259 ns
# was taken back, and with it the removal of hold cells that held the span
# inputs 0.18 ns short of setup.
set rounds 0
while {$failing && $rounds < 3} {
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns_before   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    trial_begin
    repair_round
    incr rounds
    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns_after   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set worse [expr {$setup_after < $setup_before - 0.005
                     || ($setup_after < $setup_before && $tns_after <= $tns_before)}]
    if {$worse && $hold_before >= $hold_target} {
        trial_undo
        puts [format "eco: round %d taken back, setup WNS %.3f ns after it against %.3f ns before" \
            $rounds $setup_after $setup_before]
        report_slack eco
        break
    }
    trial_keep
    set failing [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_target || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target}]
}

# A round taken back takes its slew and load repair with it, and detailed
# routing lengthens some nets: one of the top's repair buffers ended with
# 81% of its load limit (R27). Slew and load are repaired once more, in a
# round that is kept. Repair reads the global routes' parasitics, which
# read lighter than the extraction: with the margin of 20% one net kept
# 80.8% of its load limit in the extraction (R29), so this round keeps 5%
# more.
if {$repair_margin > 0} {
    set last_margin [expr {$repair_margin + 5}]
    repair_round {repair_design_switching -slew_margin $::last_margin -cap_margin $::last_margin}
}

# The level's own last edits
if {[file exists flow/$level/eco_edits.tcl]} {
    source flow/$level/eco_edits.tcl
}

save_stage $::env(STAGE_OUT)
