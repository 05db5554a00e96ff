# ============================================================================
# eco_function.tcl
# Release 1.2 functional ECO on the routed top
# ============================================================================

set ::clock_tree_built 1
source flow/common/libraries.tcl
read_db $::env(ECO_START)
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

source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

set fanout_limit 8

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_centre {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [inst_centre $driver]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Repeater and scan enable nets are dont-touch from their stages, which
# bars every edit on them: the flag is lifted for the edit alone.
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

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of the patch is not in the database"
    }
    return $net
}

# Signal nets and their pins before the edits, to find the nets whose wires
# the edits make stale
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Release 1.1's own extracted parasitics, so that the start reads as its
# final stage did
foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(ECO_START_SPEF)]
}
report_slack eco_start
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]

set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
set before [net_pins]
set start_pins $before
global_route -start_incremental

# ----------------------------------------------------------------------------
# Reference places
# ----------------------------------------------------------------------------

# Each new cell gets a reference place, the mean of its neighbours' places:
# a standing cell counts where it stands, a net of the routed design at its
# driver, and the new cells' places settle over a few sweeps. Each input
# that an existing net serves then takes the copy of that signal nearest to
# the cell with a load to spare.
set new_cells [dict create]
foreach cell $eco_cells {
    lassign $cell name master pins
    dict set new_cells $name [list $master $pins]
}
foreach inverter $eco_inverters {
    lassign $inverter name candidates
    dict set new_cells $name [list sg13g2_inv_1 [list A [list existing $candidates] Y [list new ${name}_out]]]
}
set targets [dict create]
foreach target $eco_targets {
    lassign $target name kind master pins
    dict set targets $name [list $kind $master $pins]
}

# Nets of the patch and the cells on them
set net_members [dict create]
dict for {name cell} $new_cells {
    foreach {pin spec} [lindex $cell 1] {
        if {[lindex $spec 0] eq "new"} {
            dict lappend net_members [lindex $spec 1] $name
        }
    }
}
dict for {name target} $targets {
    foreach {pin spec} [lindex $target 2] {
        if {[lindex $spec 0] eq "new"} {
            dict lappend net_members [lindex $spec 1] $name
        }
    }
}

set place [dict create]
dict for {name target} $targets {
    if {[lindex $target 0] eq "changed"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: register $name of the patch is not in the database"
        }
        dict set place $name [inst_centre $inst]
    }
}

proc fixed_points {pins} {
    set points {}
    foreach {pin spec} $pins {
        if {[lindex $spec 0] eq "existing"} {
            lappend points [net_centre [find_net [lindex [lindex $spec 1] 0]]]
        }
    }
    return $points
}

set movable [dict keys $new_cells]
dict for {name target} $targets {
    if {[lindex $target 0] eq "new"} {
        lappend movable $name
    }
}
for {set sweep 0} {$sweep < 20} {incr sweep} {
    foreach name $movable {
        set pins [expr {[dict exists $new_cells $name] ? [lindex [dict get $new_cells $name] 1] : [lindex [dict get $targets $name] 2]}]
        set points [fixed_points $pins]
        foreach {pin spec} $pins {
            if {[lindex $spec 0] ne "new"} continue
            foreach member [dict get $net_members [lindex $spec 1]] {
                if {$member ne $name && [dict exists $place $member]} {
                    lappend points [dict get $place $member]
                }
            }
        }
        if {[llength $points] == 0} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------

# A port's own net is taken last, so that no pin gains a load, and with it
# other antenna figures in the abstract.
set added_loads [dict create]
proc choose_net {candidates point} {
    set best ""
    foreach name $candidates {
        set net   [find_net $name]
        set loads [expr {[net_loads $net] + ([dict exists $::added_loads $name] ? [dict get $::added_loads $name] : 0)}]
        set full  [expr {$loads >= $::fanout_limit}]
        set port  [expr {[llength [$net getBTerms]] > 0}]
        set score [list $full $port [distance [net_centre $net] $point]]
        if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1]) ||
            ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] == [lindex $best_score 1] &&
             [lindex $score 2] < [lindex $best_score 2])} {
            set best $name
            set best_score $score
        }
    }
    dict incr ::added_loads $best
    return [find_net $best]
}

set created_nets [dict create]
proc patch_net {spec point} {
    lassign $spec kind what
    if {$kind eq "existing"} {
        return [choose_net $what $point]
    }
    if {![dict exists $::created_nets $what]} {
        if {[$::block findNet $what] ne "NULL"} {
            error "eco: new net $what is already in the database"
        }
        dict set ::created_nets $what [odb::dbNet_create $::block $what]
    }
    return [dict get $::created_nets $what]
}

proc connect_pins {inst pins point} {
    foreach {pin spec} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        disconnect_held $iterm
        connect_held $iterm [patch_net $spec $point]
    }
}

set added {}
dict for {name cell} $new_cells {
    lassign $cell master_name pins
    set master [$db findMaster $master_name]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: new cell $name is already in the database"
    }
    set inst [odb::dbInst_create $block $master $name]
    connect_pins $inst $pins [dict get $place $name]
    lappend added $inst
}

set new_flops {}
dict for {name target} $targets {
    lassign $target kind master_name pins
    if {$kind eq "new"} {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        lappend added $inst
        lappend new_flops $inst
    } else {
        set inst [$block findInst $name]
    }
    connect_pins $inst $pins [dict get $place $name]
}
puts "eco: [llength $added] cells added by the patch, [llength $new_flops] of them flops"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates of the old cones that drive nothing now. Registers, macros, tie
# cells and clock tree cells stay, whatever they drive.
proc idle_gates {} {
    set idle {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|tie|fill|decap|antenna)} [$master getName]]} continue
        if {[string match clkbuf_* [$inst getName]]} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr loads [net_loads $net]
            }
        }
        if {$outputs > 0 && $loads == 0} {
            lappend idle $inst
        }
    }
    return $idle
}

set removed {}
while {[llength [set idle [idle_gates]]]} {
    foreach inst $idle {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}
puts "eco: [llength $removed] cells without a load removed"
set channel [open $reports/eco_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# ----------------------------------------------------------------------------
# Placement of the patch
# ----------------------------------------------------------------------------

# Every standing cell is locked, so that only new cells move.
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

foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
global_connect
place_new $added

# ----------------------------------------------------------------------------
# Clock, scan enable and scan chain of the new flops
# ----------------------------------------------------------------------------

# Groups of at most 8 new flops, nearest first, each on a new leaf buffer
# of the core clock and a new scan enable buffer.
proc flop_groups {flops} {
    set groups {}
    set left $flops
    while {[llength $left]} {
        set seed [lindex [lsort -command {apply {{a b} {
            expr {[lindex [inst_centre $a] 1] - [lindex [inst_centre $b] 1]}
        }}} $left] 0]
        set sorted [lsort -command [list apply {{seed a b} {
            expr {[distance [inst_centre $a] [inst_centre $seed]] - [distance [inst_centre $b] [inst_centre $seed]]}
        }} $seed] $left]
        lappend groups [lrange $sorted 0 [expr {$::fanout_limit - 1}]]
        set left [lrange $sorted $::fanout_limit end]
    }
    return $groups
}

proc group_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        incr x [lindex [inst_centre $inst] 0]
        incr y [lindex [inst_centre $inst] 1]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Nets one level above the core clock's leaves: the inputs of the leaf
# buffers, with a load to spare
proc leaf_parents {} {
    set parents {}
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_leaf_*_core_clk [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {[lsearch -exact $parents $net] < 0 && [net_loads $net] < $::fanout_limit} {
            lappend parents $net
        }
    }
    return $parents
}

# Nets of the scan enable tree, from the port through its buffers, with a
# load to spare
proc scan_enable_nets {} {
    set nets {}
    set queue [list [[$::block findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[net_loads $net] < $::fanout_limit} {
            lappend nets $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

proc nearest_net {nets point} {
    set best ""
    foreach net $nets {
        set gap [distance [net_centre $net] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no net with a load to spare"
    }
    return $best
}

set leaf_master [$db findMaster sg13g2_buf_4]
set tree_cells {}
set index 0
foreach group [flop_groups $new_flops] {
    set centre [group_centre $group]

    set parent [nearest_net [leaf_parents] $centre]
    set buffer [odb::dbInst_create $block $leaf_master eco_clkbuf_leaf_${index}_core_clk]
    set leaf   [odb::dbNet_create $block eco_clknet_leaf_${index}_core_clk]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    puts "eco: [$buffer getName] on [$parent getName] ([expr {[net_loads $parent] - 1}] loads before)"

    set source  [nearest_net [scan_enable_nets] $centre]
    set enable  [odb::dbInst_create $block $leaf_master eco_scan_enable_${index}_buffer]
    set enabled [odb::dbNet_create $block eco_scan_enable_$index]
    connect_held [$enable findITerm A] $source
    [$enable findITerm X] connect $enabled
    puts "eco: [$enable getName] on [$source getName] ([expr {[net_loads $source] - 1}] loads before)"

    foreach flop $group {
        [$flop findITerm CLK] connect $leaf
        [$flop findITerm SCE] connect $enabled
    }
    $enabled setDoNotTouch 1
    foreach inst [list $buffer $enable] {
        lassign $centre x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend tree_cells $inst
    }
    incr index
}
global_connect
place_new $tree_cells
set added [concat $added $tree_cells]

# The new flops go into the link of a core clock chain that lies nearest,
# between a flop and the net on its scan data pin.
set centre [group_centre $new_flops]
set best ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    if {![string match *core_clk [[[$inst findITerm CLK] getNet] getName]]} continue
    set gap [distance [inst_centre $inst] $centre]
    if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
    }
}
set link_in [[$best findITerm SCD] getNet]
disconnect_held [$best findITerm SCD]
set previous $link_in
set point [net_centre $link_in]
set left $new_flops
set order {}
while {[llength $left]} {
    set next [lindex [lsort -command [list apply {{point a b} {
        expr {[distance [inst_centre $a] $point] - [distance [inst_centre $b] $point]}
    }} $point] $left] 0]
    connect_held [$next findITerm SCD] $previous
    set previous [[$next findITerm Q] getNet]
    set point [inst_centre $next]
    lappend order [$next getName]
    set left [lsearch -all -inline -not -exact $left $next]
}
connect_held [$best findITerm SCD] $previous
puts "eco: [llength $order] flops stitched ahead of [$best getName], after net [$link_in getName]"

# ----------------------------------------------------------------------------
# Repair of the patch
# ----------------------------------------------------------------------------

# Only the patch's own cells and the nets whose pins changed may be repaired:
# every other cell and net is held.
proc hold_standing {} {
    set after [net_pins]
    set changed {}
    dict for {name members} $after {
        if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne $members} {
            dict set changed $name 1
        }
    }
    set ::held {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::added $inst] < 0 && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::held $inst
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        if {![dict exists $changed [$net getName]]} {
            $net setDoNotTouch 1
            lappend ::held $net
        }
    }
}

proc release_standing {} {
    foreach object $::held {
        $object setDoNotTouch 0
    }
}

# Cells that repair added, placed beside their nets
proc place_repairs {} {
    set repaired {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_insts [$inst getName]] && [lsearch -exact $::added $inst] < 0} {
            lappend repaired $inst
        }
    }
    global_connect
    place_new $repaired
    set ::added [concat $::added $repaired]
    return [llength $repaired]
}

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
    puts "eco: $touched nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_nets [check_antennas -report_file $::reports/antenna_eco.rpt]
    puts "antenna: $antenna_nets violations after the ECO"
}

proc extract_all {} {
    extract_parasitics -ext_model_file $::rules
    foreach corner $::corners {
        write_corner_spef $::stage_dir/final_$corner.spef $corner
        read_spef -corner $corner $::stage_dir/final_$corner.spef
    }
}

set rerouted [dict create]
hold_standing
estimate_parasitics -placement
repair_design
puts "eco: [place_repairs] cells added by repair of slew, load and fanout"
release_standing
save_stage eco_placed
route_changes

# ----------------------------------------------------------------------------
# Timing round
# ----------------------------------------------------------------------------

# The routed patch is timed with extracted parasitics. When setup is worse
# than at the start and under the target, or hold under its target, one
# round of setup and hold repair works on the patch's cells and nets alone,
# routed incrementally as before. Setup that the start already had is not
# the patch's to mend.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0.0}]
set hold_target  [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.02}]
extract_all
report_slack eco_routed
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {($routed_setup < $setup_target && $routed_setup < $start_setup - 0.001) ||
    [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target} {
    set before [net_pins]
    global_route -start_incremental
    hold_standing
    repair_timing -setup -setup_margin [expr {max(0.02, $setup_target)}]
    repair_timing -hold -hold_margin 0.05
    puts "eco: [place_repairs] cells added by timing repair"
    release_standing
    route_changes
    extract_all
    report_slack eco_repaired
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set channel [open $reports/eco_added.txt w]
puts $channel [join [lsort [lmap inst $added { $inst getName }]] \n]
close $channel
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $rerouted] nets routed again"

report_slack final
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage final
