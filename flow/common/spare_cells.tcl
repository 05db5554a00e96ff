# ============================================================================
# spare_cells.tcl
# Spare cell groups on a routed level
# ============================================================================

set ::clock_tree_built 1
source flow/common/libraries.tcl
read_db $::env(SPARE_START)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
apply_settings

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDefUnits]
set reports $stage_dir/reports
set rules   $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
file mkdir $reports
set_thread_count 8

source $::env(SPARE_ANCHORS)

# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------

# Name, cell, inputs tied low and inputs tied high of each spare in a group
# (specification, section 12.1). The clock buffer's output drives both
# flops' clock pins.
set group_cells {
    inv    sg13g2_inv_1     {A}             {}
    buf    sg13g2_buf_2     {A}             {}
    nand2  sg13g2_nand2_1   {}              {A B}
    nor2   sg13g2_nor2_1    {A B}           {}
    mux2   sg13g2_mux2_1    {A0 A1}         {S}
    xor2   sg13g2_xor2_1    {A B}           {}
    a21oi  sg13g2_a21oi_1   {B1}            {A1 A2}
    flop_0 sg13g2_sdfrbpq_1 {D SCD SCE}     {RESET_B}
    flop_1 sg13g2_sdfrbpq_1 {D SCD SCE}     {RESET_B}
    clkbuf sg13g2_buf_4     {A}             {}
}
set tie_fanout 8

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc place_at {inst point} {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
        [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Only new cells move: every standing cell is locked while they are legalized.
proc place_new {insts} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Signal nets and their pins, to find the nets whose wires an edit makes stale
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc disconnect_held {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPARE_START_SPEF)]
}
report_slack spare_start

set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}

remove_fillers
set before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

set added {}
set spares {}
set index 0
foreach anchor $spare_anchors {
    lassign $anchor x y served
    set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set prefix [format spare_%02d $index]

    set low {}
    set high {}
    set group {}
    foreach {name master low_pins high_pins} $group_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        foreach pin $low_pins {
            lappend low [$inst findITerm $pin]
        }
        foreach pin $high_pins {
            lappend high [$inst findITerm $pin]
        }
        dict set group $name $inst
        lappend spares $inst
    }

    set clock [odb::dbNet_create $block ${prefix}_clock]
    [[dict get $group clkbuf] findITerm X] connect $clock
    foreach flop {flop_0 flop_1} {
        [[dict get $group $flop] findITerm CLK] connect $clock
    }

    # Tie cells, each with at most its fanout of the group's inputs
    set ties 0
    foreach {pins master pin} [list $low sg13g2_tielo L_LO $high sg13g2_tiehi L_HI] {
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$ties]
            set net [odb::dbNet_create $block ${prefix}_tied_$ties]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend spares $tie
            dict set group tie_$ties $tie
            incr ties
        }
    }

    dict for {name inst} $group {
        place_at $inst $point
        lappend added $inst
    }
    incr index
}
puts "spare: $index groups, [llength $spares] cells"

# ----------------------------------------------------------------------------
# Scan input buffers
# ----------------------------------------------------------------------------

# At the top, one buffer at each scan input pin takes every load of the
# port's net, so that the port drives one input and a short wire.
set port_buffers {}
if {[info exists ::env(SCAN_INPUT_BUFFERS)] && $::env(SCAN_INPUT_BUFFERS)} {
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} continue
        set port_net [$bterm getNet]
        regsub -all {[^0-9]} [$bterm getName] {} bit
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_in_buffer_$bit]
        set buffered [odb::dbNet_create $block scan_in_buffered_$bit]
        foreach iterm [$port_net getITerms] {
            disconnect_held $iterm
            connect_held $iterm $buffered
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $buffered
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        place_at $buffer [list $pin_x $pin_y]
        lappend added $buffer
        lappend port_buffers $buffer
    }
    puts "spare: [llength $port_buffers] scan input buffers"
}

global_connect
place_new $added

# Displacement from the planned place, for the record
set worst 0
foreach inst $spares {
    set anchor [lindex $spare_anchors [scan [lindex [split [$inst getName] _] 1] %d]]
    set gap [distance [inst_centre $inst] [list [expr {round([lindex $anchor 0] * $dbu)}] [expr {round([lindex $anchor 1] * $dbu)}]]]
    set worst [expr {max($worst, $gap)}]
}
puts [format "spare: largest distance of a spare from its group's place %.1f um" [expr {double($worst) / $dbu}]]

foreach inst $spares {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Sources with a load to spare
# ----------------------------------------------------------------------------

# For each group, the nearest net that a metal-only fix could join its
# spare flops to: a leaf of each clock, a net one level above the leaves
# (for the group's clock buffer), and a net of the scan enable tree. The
# distance runs from the net's driver to the group's clock buffer.
set sources [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(core_clk|fabric_clk)$} [$inst getName] -> clock]} continue
    set leaf [[$inst findITerm X] getNet]
    set parent [[$inst findITerm A] getNet]
    if {$leaf ne "NULL" && [net_loads $leaf] < 8} {
        dict set sources "$clock leaf" [$leaf getName] $leaf
    }
    if {$parent ne "NULL" && [net_loads $parent] < 8} {
        dict set sources "$clock above the leaves" [$parent getName] $parent
    }
}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[net_loads $net] < 8} {
        dict set sources "scan enable" [$net getName] $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}

proc driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_centre [$iterm getInst]]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set channel [open $reports/spare_sources.txt w]
dict for {kind nets} $sources {
    set points [dict create]
    dict for {name net} $nets {
        dict set points $name [driver_centre $net]
    }
    set worst 0
    foreach inst $spares {
        if {![string match *_clkbuf [$inst getName]]} continue
        set best ""
        dict for {name point} $points {
            set gap [distance $point [inst_centre $inst]]
            if {$best eq "" || $gap < $best_gap} {
                set best $name
                set best_gap $gap
            }
        }
        puts $channel [format "%-28s %-16s %-32s %2d loads %8.1f um" $kind [$inst getName] $best \
            [net_loads [dict get $nets $best]] [expr {double($best_gap) / $dbu}]]
        set worst [expr {max($worst, $best_gap)}]
    }
    puts [format "spare_sources: %-28s %4d nets with a load to spare, farthest from a group %7.1f um" \
        $kind [dict size $nets] [expr {double($worst) / $dbu}]]
}
close $channel

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The nets whose pins changed lose their wires and are routed again
proc route_changes {} {
    set after [net_pins]
    set touched 0
    dict for {name members} $after {
        if {[dict exists $::before $name] && [dict get $::before $name] eq $members} continue
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set ::rerouted $name 1
        incr touched
    }
    puts "spare: $touched nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::reports/spare_drc.rpt -droute_end_iter 64 -verbose 1
}

set rerouted [dict create]
route_changes

set antenna_nets [check_antennas -report_file $reports/antenna_spare.rpt]
puts "antenna: $antenna_nets violations after the spare routing"
if {$antenna_nets} {
    set before [net_pins]
    global_route -start_incremental
    repair_antennas -iterations 5 -ratio_margin 30
    set repaired {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_insts [$inst getName]] && [lsearch -exact $added $inst] < 0} {
            lappend repaired $inst
        }
    }
    global_connect
    place_new $repaired
    set added [concat $added $repaired]
    route_changes
    set antenna_nets [check_antennas -report_file $reports/antenna_spare_repaired.rpt]
    puts "antenna: $antenna_nets violations after repair, [llength $repaired] cells added by it"
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Extraction and figures
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
foreach corner $corners {
    write_corner_spef $stage_dir/final_$corner.spef $corner
    read_spef -corner $corner $stage_dir/final_$corner.spef
}

set channel [open $reports/spare_added.txt w]
puts $channel [join [lsort [lmap inst $added { $inst getName }]] \n]
close $channel

set kinds [dict create]
foreach inst $added {
    dict incr kinds [[$inst getMaster] getName]
}
dict for {kind count} $kinds {
    puts "spare_cells: $kind $count"
}
puts "spare: [llength $added] cells added, 0 removed, [dict size $rerouted] nets routed again"

report_slack final
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage final
