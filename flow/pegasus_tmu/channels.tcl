# ============================================================================
# channels.tcl
# Channel boxes and repeaters between the spines
# ============================================================================

# The channels between the pipes of the column, each with the rows inside it
proc channel_boxes {block halo} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tmu_pipe"} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes [lsort -integer -index 1 $boxes]
    set channels {}
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
        lassign $lower x1 - x2 lower_top
        set y1 [expr {$lower_top + $halo}]
        set y2 [expr {[lindex $upper 1] - $halo}]
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] >= $y1 && [$row_box yMax] <= $y2} {
                lappend rows [$row_box yMin]
            }
        }
        lappend channels [dict create box [list [expr {$x1 - $halo}] $y1 [expr {$x2 + $halo}] $y2] \
                              rows [lsort -integer -unique $rows]]
    }
    return $channels
}

# Side of a point: west spine, a channel or the pipes, east spine. A pipe's
# pins count with the spine that faces them.
proc spine_side {x pipe_west pipe_east} {
    if {$x < $pipe_west} { return west }
    if {$x > $pipe_east} { return east }
    return channel
}

proc pin_side {iterm pipe_west pipe_east} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        return [expr {$x < ($pipe_west + $pipe_east) / 2 ? "west" : "east"}]
    }
    set box [$inst getBBox]
    spine_side [expr {([$box xMin] + [$box xMax]) / 2}] $pipe_west $pipe_east
}

# Every signal net with pins in both spines gets one repeater half way along
# the channel nearest its pins, which drives the pins on the far side from
# its driver. A repeater splits the 1.6 mm crossing into two halves that a
# 4x buffer drives inside the slew limit. The clock nets are the tree's.
# With insert 0 the nets are only counted.
set upsized_drivers 0
proc repeat_crossing_nets {block channels {insert 1}} {
    set dbu [$block getDefUnits]
    set pipe_box ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tmu_pipe"} {
            set pipe_box [$inst getBBox]
            break
        }
    }
    set pipe_west [$pipe_box xMin]
    set pipe_east [$pipe_box xMax]

    set channel_count [dict create]
    set planned 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL RESET SCAN}} continue

        # The scan enable is dont-touch until its planned tree stands. The
        # tree's nets across the column get their repeaters in the ECO.
        if {[$net isDoNotTouch]} continue
        set driver_side ""
        set driver_y 0
        set driver_inst ""
        set pins [dict create west {} east {} channel {}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set side [pin_side $iterm $pipe_west $pipe_east]
            set box [$iterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver_side $side
                set driver_y $y
                set driver_inst [$iterm getInst]
            } else {
                dict lappend pins $side [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $y]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set side [spine_side [expr {([$box xMin] + [$box xMax]) / 2}] $pipe_west $pipe_east]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$bterm getIoType] eq "INPUT"} {
                set driver_side $side
                set driver_y $y
            } else {
                dict lappend pins $side [list [get_ports [$bterm getName]] $y]
            }
        }
        if {$driver_side eq ""} continue
        if {[llength [dict get $pins west]] == 0 && $driver_side ne "west"} continue
        if {[llength [dict get $pins east]] == 0 && $driver_side ne "east"} continue
        set far [expr {$driver_side eq "east" ? "west" : "east"}]
        set far_pins [dict get $pins $far]
        if {[llength $far_pins] == 0} continue
        if {!$insert} {
            incr planned
            continue
        }

        set far_y 0.0
        foreach pin $far_pins {
            set far_y [expr {$far_y + [lindex $pin 1]}]
        }
        set far_y [expr {$far_y / [llength $far_pins]}]
        set best ""
        foreach channel $channels {
            lassign [dict get $channel box] x1 y1 x2 y2
            set middle [expr {($y1 + $y2) / 2}]
            set cost [expr {abs($driver_y - $middle) + abs($far_y - $middle)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $channel
                set best_cost $cost
            }
        }

        # Repeaters of one channel spread along its rows around the middle
        lassign [dict get $best box] x1 y1 x2 y2
        set rows [dict get $best rows]
        dict incr channel_count $x1,$y1
        set index [dict get $channel_count $x1,$y1]
        set x [expr {($x1 + $x2) / 2 + ($index % 41 - 20) * round(8 * $dbu)}]
        set y [lindex $rows [expr {($index / 41) % [llength $rows]}]]
        insert_buffer -buffer_cell sg13g2_buf_4 \
            -load_pins [lmap pin $far_pins {lindex $pin 0}] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name channel_repeater -net_name channel_net

        # A register of the smallest size took 1.1 ns to drive its half of
        # the crossing, and repair leaves the crossing's drivers as they
        # are, so it gets the next size here.
        if {$driver_inst ne ""} {
            set master [[$driver_inst getMaster] getName]
            set larger [[ord::get_db] findMaster [regsub {_1$} $master _2]]
            if {[regexp {^sg13g2_s?dfrbpq?_1$} $master] && $larger ne "NULL"} {
                $driver_inst swapMaster $larger
                incr ::upsized_drivers
            }
        }
        incr planned
    }
    return $planned
}
