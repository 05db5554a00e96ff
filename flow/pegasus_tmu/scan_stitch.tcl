# ============================================================================
# scan_stitch.tcl
# Top scan chains by location, through the pipes
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Nets held unbuffered for their channel repeaters take scan data pins too,
# so they are released for the stitch and held again after it.
set held_nets [lmap net [$block getNets] {
    if {[$net isDoNotTouch]} { set net } else continue
}]
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chains 0 to 15 pass through pipe chain/4, pipe chain chain%4, with a top
# segment in the west spine before the pipe and one in the east spine after
# it. Chains 16 to 18 hold core flops only and chain 19 the fabric domain.
set pipe_chains      4
set pipe_chain_flops 600
set max_chain_flops  1200
set core_chains      {16 17 18}
set fabric_chain     19
set column_width     [expr {round(25.0 * $dbu)}]

set chain_inputs  [dict create]
set chain_outputs [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set chain_inputs $index $bterm
    }
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set chain_outputs $index $bterm
    }
}
if {[dict size $chain_inputs] != 20 || [dict size $chain_outputs] != 20} {
    error "scan_stitch: [dict size $chain_inputs] scan_in and [dict size $chain_outputs] scan_out ports, 20 each expected"
}

# ----------------------------------------------------------------------------
# Flops by clock domain and spine
# ----------------------------------------------------------------------------

set fabric [dict create]
foreach cell [all_registers -clock fabric_clk -cells] {
    dict set fabric [get_full_name $cell] 1
}
set core [dict create]
foreach cell [all_registers -clock core_clk -cells] {
    dict set core [get_full_name $cell] 1
}

set column_west 1e30
set column_east -1e30
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tmu_pipe"} continue
    set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
}
set column_middle [expr {($column_west + $column_east) / 2}]

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set in_fabric [dict exists $fabric $name]
    set in_core   [dict exists $core $name]
    if {$in_fabric == $in_core} {
        error "scan_stitch: [$inst getName] is clocked by [expr {$in_core ? "both clocks" : "neither clock"}]"
    }
    lappend flops $inst
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so no chain ends on it and its output feeds nothing else.
set follower [dict create]
set followed [dict create]
foreach inst $flops {
    if {![regexp {[./]stage1(\$|$)} [$inst getName]]} continue
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            set next [$iterm getInst]
        }
    }
    if {$next eq "" || ![regexp {[./]stage2(\$|$)} [$next getName]]} {
        error "scan_stitch: no second stage behind [$inst getName]"
    }
    dict set follower $inst $next
    dict set followed $next 1
}

# Each placing unit is a flop, or a first stage with its second stage.
proc unit_of {inst} {
    lassign [$inst getLocation] x y
    list $inst $x $y
}

set fabric_units {}
set west_units   {}
set east_units   {}
foreach inst $flops {
    if {[dict exists $followed $inst]} continue
    set unit [unit_of $inst]
    if {[dict exists $fabric [string map {\\ ""} [$inst getName]]]} {
        lappend fabric_units $unit
    } elseif {[lindex $unit 1] < $column_middle} {
        lappend west_units $unit
    } else {
        lappend east_units $unit
    }
}

proc unit_flops {units} {
    set count 0
    foreach unit $units {
        incr count [expr {[dict exists $::follower [lindex $unit 0]] ? 2 : 1}]
    }
    return $count
}

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

# Every core chain gets the same count, counting 600 flops of the pipe in
# chains 0 to 15. Chains 16 and 17 take the west flops nearest mid-height,
# chain 18 the east ones, and the rest go to the pipe whose rows they face.
set core_flops [expr {[unit_flops $west_units] + [unit_flops $east_units]}]
set share [expr {int(ceil(double($core_flops + 16 * $pipe_chain_flops) / 19))}]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]

proc by_distance_to {units y} {
    lsort -real -index 0 [lmap unit $units {list [expr {abs([lindex $unit 2] - $y)}] $unit}]
}

proc take {sorted count} {
    set taken {}
    set rest {}
    set flops 0
    foreach entry $sorted {
        set unit [lindex $entry 1]
        if {$flops < $count} {
            lappend taken $unit
            incr flops [expr {[dict exists $::follower [lindex $unit 0]] ? 2 : 1}]
        } else {
            lappend rest $unit
        }
    }
    list $taken $rest
}

set segments [dict create]
lassign [take [by_distance_to $west_units $middle] [expr {2 * $share}]] middle_west west_units
lassign [take [by_distance_to $east_units $middle] $share] middle_east east_units

# The two west chains split the middle band at its middle.
set middle_west [lsort -integer -index 2 $middle_west]
set half [expr {[llength $middle_west] / 2}]
dict set segments 16 west [lrange $middle_west 0 [expr {$half - 1}]]
dict set segments 17 west [lrange $middle_west $half end]
dict set segments 18 east $middle_east
dict set segments 19 west $fabric_units

# The other flops go to the nearest pipe, and within it to the chain whose
# pin is nearest, in the order of the pins from south to north.
set pipe_pins [dict create]
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set inst [$block findInst u_pipe$pipe]
    set box [$inst getBBox]
    dict set pipe_pins $pipe centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set order {}
    for {set chain 0} {$chain < $pipe_chains} {incr chain} {
        set pin [$inst findITerm "scan_in\[$chain\]"]
        if {$pin eq "NULL"} {
            error "scan_stitch: u_pipe$pipe has no scan_in\[$chain\]"
        }
        set pin_box [$pin getBBox]
        lappend order [list $chain [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
    dict set pipe_pins $pipe order [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
}

proc nearest_pipe {y} {
    set best 0
    set best_distance 1e30
    dict for {pipe pins} $::pipe_pins {
        set distance [expr {abs([dict get $pins centre] - $y)}]
        if {$distance < $best_distance} {
            set best $pipe
            set best_distance $distance
        }
    }
    return $best
}

foreach side {west east} {
    set by_pipe [dict create 0 {} 1 {} 2 {} 3 {}]
    foreach unit [set ${side}_units] {
        dict lappend by_pipe [nearest_pipe [lindex $unit 2]] $unit
    }
    dict for {pipe units} $by_pipe {
        set units [lsort -integer -index 2 $units]
        set count [llength $units]
        set position 0
        foreach chain [dict get $pipe_pins $pipe order] {
            set end [expr {round(double($count) * ($position + 1) / $pipe_chains)}]
            set start [expr {round(double($count) * $position / $pipe_chains)}]
            dict set segments [expr {$pipe * $pipe_chains + $chain}] $side \
                [lrange $units $start [expr {$end - 1}]]
            incr position
        }
    }
}

# ----------------------------------------------------------------------------
# Order within a segment
# ----------------------------------------------------------------------------

# West to east in columns, alternately up and down, so each segment ends
# towards the pipe or the east edge it leads to.
proc walk {units} {
    set keyed {}
    foreach unit $units {
        lassign $unit inst x y
        set column [expr {$x / $::column_width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $entry 2]
        lappend ordered $inst
        if {[dict exists $::follower $inst]} {
            lappend ordered [dict get $::follower $inst]
        }
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Data leaves each flop from Q; a flop without a Q net gets one.
proc output_net {inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $output connect $net
    }
    $output getNet
}

# Joins the flops in order from a net and returns the net of the last one.
proc string_flops {net ordered} {
    foreach inst $ordered {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    return $net
}

# The net behind a buffer at the port. The port drives only the buffer,
# which stands at the pin and drives the chain's wire, so that the tester
# sees one gate's input at each scan input and the top's timing view lumps
# no long wire into the port. The buffer is fixed on the free row site
# nearest its pin and kept from repair: placed and sized freely, such buffers stood
# up to 1.5 mm from their pins as buf_1 or delay cells, and the view read
# the scan inputs' hold up to 0.1 ns above the sign-off (R28).
set scan_buffer_spots {}
proc input_net {chain} {
    set bterm [dict get $::chain_inputs $chain]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_in_$chain"]
        $bterm connect $net
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $::block "scan_in_buffered_$chain"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set box  [$bterm getBBox]
    set core [$::block getCoreArea]
    set east [$core xMax]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set east [expr {min($east, [[$inst getBBox] xMin] - round(3.84 * [$::block getDefUnits]))}]
        }
    }
    set width  [[$buffer getMaster] getWidth]
    set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]

    # Nearest free site of the rows next to the pin; the pins stand in two
    # groups a few microns wide, so the buffers of a group share those rows.
    set best ""
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $pin_y) > 20 * [$::block getDefUnits]} continue
        set origin [lindex [$row getOrigin] 0]
        set site [[$row getSite] getWidth]
        set start [expr {min(max($pin_x - $width / 2, [$core xMin]), $east - $width)}]
        set start [expr {$origin + (($start - $origin) / $site) * $site}]
        for {set step -40} {$step <= 40} {incr step} {
            set x [expr {$start + $step * $site}]
            if {$x < [$core xMin] || $x + $width > $east} continue
            set taken 0
            foreach spot $::scan_buffer_spots {
                lassign $spot other_x other_y other_width
                if {$other_y == $row_y && $x < $other_x + $other_width && $other_x < $x + $width} {
                    set taken 1
                    break
                }
            }
            if {$taken} continue
            set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $row]
            }
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no free site near scan input [$bterm getName]"
    }
    lassign $best - x nearest
    lappend ::scan_buffer_spots [list $x [[$nearest getBBox] yMin] $width]
    $buffer setOrient [$nearest getOrient]
    $buffer setLocation $x [[$nearest getBBox] yMin]
    set placed [$buffer getBBox]
    $buffer setLocation [expr {2 * $x - [$placed xMin]}] [expr {2 * [[$nearest getBBox] yMin] - [$placed yMin]}]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    return $buffered
}

# The port leaves its old net, which goes with its tie cell once unread.
proc drive_output {chain net} {
    set bterm [dict get $::chain_outputs $chain]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]]} return
    set readers 0
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$readers} return
    foreach inst $drivers {
        if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $old
}

set lengths [dict create]
for {set chain 0} {$chain < 20} {incr chain} {
    set west [walk [expr {[dict exists $segments $chain west] ? [dict get $segments $chain west] : {}}]]
    set east [walk [expr {[dict exists $segments $chain east] ? [dict get $segments $chain east] : {}}]]
    set net [string_flops [input_net $chain] $west]

    if {$chain < 16} {
        set pipe  [expr {$chain / $pipe_chains}]
        set inner [expr {$chain % $pipe_chains}]
        set inst  [$block findInst u_pipe$pipe]
        set pipe_in  [$inst findITerm "scan_in\[$inner\]"]
        set pipe_out [$inst findITerm "scan_out\[$inner\]"]
        $pipe_in disconnect
        $pipe_in connect $net
        set old [$pipe_out getNet]
        $pipe_out disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        set net [odb::dbNet_create $block "u_pipe${pipe}_scan_out_$inner"]
        $pipe_out connect $net
        set top_flops [expr {[llength $west] + [llength $east]}]
        set total [expr {$top_flops + $pipe_chain_flops}]
        set route [format "west %d, u_pipe%d chain %d, east %d" [llength $west] $pipe $inner [llength $east]]
    } else {
        set total [expr {[llength $west] + [llength $east]}]
        set route [format "%s %d" [expr {$chain == $fabric_chain ? "fabric" : "core"}] $total]
    }

    set net [string_flops $net $east]
    drive_output $chain $net

    if {$total > $max_chain_flops} {
        error "scan_stitch: chain $chain holds $total flops, limit $max_chain_flops"
    }
    if {[llength $west] + [llength $east] == 0 && $chain >= 16} {
        error "scan_stitch: chain $chain holds no flop"
    }
    set last [lindex [concat $west $east] end]
    if {$last ne "" && [regexp {[./]stage1(\$|$)} [$last getName]]} {
        error "scan_stitch: chain $chain ends on the first stage [$last getName]"
    }
    puts [format "scan: chain %2d, %4d flops with the pipe's, %s" $chain $total $route]
}

foreach net $held_nets {
    $net setDoNotTouch 1
}

# Supplies of the scan input buffers
global_connect

save_stage $::env(STAGE_OUT)
