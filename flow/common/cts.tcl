# ============================================================================
# cts.tcl
# Clock tree from core_clk and the scan enable tree
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the banks a macro tree of their own, balanced
# by guess against the registers. They are taken off the clock and hung on
# the register tree once it stands. A hardened block of the level keeps its
# clock pin on the tree, which balances it by the block's insertion delay.
set clock_root [[$block findBTerm core_clk] getNet]
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_cell} continue
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] ne $clock_root} {
        error "cts: [$inst getName]/A_CLK is not on core_clk"
    }
    $pin disconnect
    lappend bank_pins $pin
}
puts "cts: [llength $bank_pins] bank clock pins off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# No 16x drivers and a fanout limit of 8 on every pin, clock pins included.
# The tree is balanced for skew alone: built for data-path timing it took
# twice the buffers and a deeper tree for no slack that repair lacks. The
# skew bound keeps the port registers near their mean arrival. Options that
# only the router's own tree builder takes come from the make include.
set_max_fanout 8 [current_design]

set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis \
    -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_size 8 \
    -apply_ndr none \
    {*}$tree_options

# ----------------------------------------------------------------------------
# Banks on the register tree
# ----------------------------------------------------------------------------

# Nets of the ungated tree, reached from the port through buffers only
proc ungated_tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && $out ni $nets} {
                lappend nets $out
                lappend queue $out
            }
        }
    }
    return $nets
}

# Each bank takes the nearest tree net with room under the fanout limit. Its
# clock then arrives a gate and a leaf level before the registers' clock,
# which adds to hold at its inputs and to the read path's setup.
set tree_nets [ungated_tree_nets $clock_root]
foreach pin $bank_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach net $tree_nets {
        set loads [llength [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]]
        if {$loads >= 8 || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no tree net with room for [[$pin getInst] getName]/A_CLK"
    }
    $pin connect $best
    puts [format "cts: %s/A_CLK on %s, driver %.0f um away" \
        [[$pin getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate. Left to repair, it grew a
# third more buffers than a tree of fanout 8 needs, so the loads are split
# by location into groups of 8, each group gets a buffer at its centre, and
# the buffers are grouped alike up to one buffer at the port.
proc split_groups {items} {
    set count [llength $items]
    if {$count <= 8} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set first  [expr {($count + 7) / 8 / 2 * 8}]

    # A gap of more than 200 um, the pipe column at the top, splits first,
    # so that only the upper levels cross it.
    set gap 0
    for {set index 1} {$index < $count} {incr index} {
        set step [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$step > $gap} {
            set gap $step
            set gap_index $index
        }
    }
    if {$gap > 200 * $::dbu} {
        set first $gap_index
    }
    concat [split_groups [lrange $sorted 0 [expr {$first - 1}]]] [split_groups [lrange $sorted $first end]]
}

# A group's buffer goes to the cell pin nearest the group's centre, which is
# never over a pipe or in a channel.
proc group_location {group} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])}]
    set best [list [expr {round($x)}] [expr {round($y)}]]
    set best_distance ""
    foreach item $group {
        lassign $item item_x item_y iterm
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $item_x $item_y]
            set best_distance $distance
        }
    }
    return $best
}

proc pin_item {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set items [lmap iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} { pin_item $iterm } else continue
}]
set tree_level 0
while {[llength $items] > 1} {
    set master [[ord::get_db] findMaster [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($tree_level, 2)}]]]
    set drivers {}
    foreach group [split_groups $items] {
        set name [format "scan_enable_%d_%d" $tree_level [llength $drivers]]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $buffer setLocation {*}[group_location $group]
        $buffer setPlacementStatus PLACED
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_enable
        lappend drivers [pin_item [$buffer findITerm A]]
    }
    set items $drivers
    incr tree_level
}
global_connect
puts "cts: scan_en tree planned in $tree_level levels"

# repair_design then mends slew and load on every net, the scan enable tree
# included.
estimate_parasitics -placement
repair_design_switching

set tree_cells 0
set queue [list $scan_enable]
set worst_fanout 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            incr tree_cells
            lappend queue [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        }
    }
    set worst_fanout [expr {max($worst_fanout, $loads)}]
}
if {$worst_fanout > 8} {
    error "cts: scan_en tree has a net of $worst_fanout loads"
}
puts "cts: scan_en tree of $tree_cells cells, largest fanout $worst_fanout"

detailed_placement
check_placement -verbose

report_clock_skew
save_stage $::env(STAGE_OUT)
