# ============================================================================
# tie_cells.tcl
# Tie cells split by load groups
# ============================================================================

# Synthesis gives each constant one tie cell with a buffer tree under it,
# which ties the reset pins of every register without a reset, thousands at
# the top. Once the loads are placed, the tree is taken out and each group
# of nearby loads gets a tie cell of its own at the group's centre. The new
# ties are kept from repair, which would merge them again. Their nets stay
# free, because scan stitching moves the scan data pins off them.
proc tie_tree {net level loads_name buffers_name} {
    upvar $loads_name loads
    upvar $buffers_name buffers
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell -> kind]} {
            set ported 0
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"
                    && [llength [[$output getNet] getBTerms]]} {
                    set ported 1
                }
            }
            if {$ported} {
                lappend loads [list $iterm $level]
                continue
            }
            lappend buffers $inst
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    tie_tree [$output getNet] [expr {$kind eq "inv" ? !$level : $level}] loads buffers
                }
            }
        } else {
            lappend loads [list $iterm $level]
        }
    }
}

proc split_tie_nets {block max_loads} {
    set dbu   [$block getDefUnits]
    set band  [expr {round(40.0 * $dbu)}]
    set db    [ord::get_db]
    set masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]

    # Buffer trees of the ties, with their cell loads
    set loads {}
    set removed 0
    set ties {}
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
            lappend ties $inst
        }
    }
    foreach tie $ties {
        regexp {^sg13g2_tie(hi|lo)$} [[$tie getMaster] getName] -> kind
        set output ""
        foreach iterm [$tie getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} continue
        set tree_loads {}
        set buffers {}
        tie_tree [$output getNet] [expr {$kind eq "hi"}] tree_loads buffers
        if {[llength $tree_loads] <= $max_loads} continue

        # A tie whose net reaches a port keeps that net and its port
        set keep_tie [expr {[llength [[$output getNet] getBTerms]] > 0}]
        foreach load $tree_loads {
            [lindex $load 0] disconnect
        }
        set removed_cells $buffers
        if {!$keep_tie} {
            lappend removed_cells $tie
        }
        foreach buffer $removed_cells {
            foreach iterm [$buffer getITerms] {
                set net [$iterm getNet]
                if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $buffer
            incr removed
        }
        lappend loads {*}$tree_loads
    }

    # Loads of each level in bands of 40 um, west to east along even bands
    # and back along odd ones, so that each group of the sequence lies close
    set added 0
    foreach level {1 0} {
        set sequence {}
        foreach load $loads {
            lassign $load iterm load_level
            if {$load_level != $level} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set row [expr {$y / $band}]
            lappend sequence [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y]
        }
        set sequence [lsort -integer -index 1 $sequence]
        set sequence [lsort -integer -index 0 $sequence]

        # A group ends when full or when the next load lies over 100 um
        # from its first, so that no tie net crosses a macro or a channel
        set groups {}
        set group {}
        set reach [expr {100 * $dbu}]
        foreach load $sequence {
            if {[llength $group]} {
                lassign [lindex $group 0] - - - x0 y0
                set far [expr {abs([lindex $load 3] - $x0) + abs([lindex $load 4] - $y0) > $reach}]
                if {[llength $group] == $max_loads || $far} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $load
        }
        if {[llength $group]} {
            lappend groups $group
        }

        foreach group $groups {
            set name tie_group_[expr {$level ? "high" : "low"}]_$added
            set tie [odb::dbInst_create $block [dict get $masters $level] $name]
            set net [odb::dbNet_create $block ${name}_net]
            foreach iterm [$tie getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    $iterm connect $net
                }
            }
            set x 0
            set y 0
            foreach load $group {
                [lindex $load 2] connect $net
                incr x [lindex $load 3]
                incr y [lindex $load 4]
            }
            set count [llength $group]
            $tie setLocation [expr {$x / $count}] [expr {$y / $count}]
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            incr added
        }
    }
    global_connect
    puts "place: $removed tie and buffer cells replaced by $added tie cells, $max_loads loads at most each"
}

# Scan stitching takes the scan data pins off their ties, so a tie whose
# group held only such pins is left with no load and goes, at the stitch
# itself and again in the top's ECO.
proc remove_idle_ties {block {stage eco}} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
        set loads 0
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads > 0} continue
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    puts "$stage: $removed tie cells without a load removed"
}
