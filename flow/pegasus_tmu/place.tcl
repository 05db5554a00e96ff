# ============================================================================
# place.tcl
# Top placement, legalization and keep-out check
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The run after scan stitching starts from the first run's places, so the
# chains' new nets move cells only locally.
set placed_before 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set placed_before 1
        break
    }
}

source flow/pegasus_tmu/spines.tcl

proc pin_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set east_members [east_spine_members $block]

# The scan input buffers stand fixed at their pins on the south edge, also
# where their chain starts in the merge.
foreach name [dict keys $east_members] {
    if {[[$block findInst $name] getPlacementStatus] eq "FIRM"} {
        dict unset east_members $name
    }
}

set core      [$block getCoreArea]
set halo_dbu  [expr {round(3.84 * $dbu)}]
set pipe_box  [[$block findInst u_pipe0] getBBox]
set pipe_west [expr {[$pipe_box xMin] - $halo_dbu}]
set pipe_east [expr {[$pipe_box xMax] + $halo_dbu}]

# The merge's cells are held in the east spine by a region while the placer
# spreads them, so that no merge logic lands west of the pipes and no other
# logic east of them. Only the merge is held: the placer's own buffers join
# no group, and a region is closed to cells of no group, so the west spine
# stays open to them.
set region [odb::dbRegion_create $block east_spine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $pipe_east [$core yMin] [$core xMax] [$core yMax]
set east_group [odb::dbGroup_create $region east_spine]
dict for {name -} $east_members {
    $east_group addInst [$block findInst $name]
}
puts "place: [dict size $east_members] cells held in the east spine"

# ----------------------------------------------------------------------------
# Span setup
# ----------------------------------------------------------------------------

# Span setup's three lanes exchange operands every cycle of the span
# schedule (the q lane's products and start values feed the s and t lanes,
# and the s lane's feed the q lane), and the one-cycle float add and the
# multipliers behind them are the top's longest logic. Left free, the
# stepper's broadcast to the four pipes pulled the lanes up to 2.4 mm apart
# along the west spine, with 1.7 ns of wire and buffers on the worst path
# at 150 MHz. Its cells are held in a region at the south end of the west
# spine, sized for 55% of their area: at the spine's middle, beside the
# span port, the region pushed the stepper and the reader to the ends and
# their nets to the pipes overflowed global routing (R26, build b). A plan
# with every unit of the spine in a region of its own and each pipe's
# dispatch and load registers in a strip beside its pins routed, but left
# a crossing and port paths up to 0.28 ns short at 150 MHz, and moving the
# dispatch registers of u_pipe2 and u_pipe3 beside their pins after
# placement overflowed global routing in span setup's region (R29).
set span_density 0.55
set span_members [unit_members $block {^u_span_setup[./]} {^$}]
set ::unit_port_pattern {^(pix_|scan_out)}
set span_area 0
dict for {name -} $span_members {
    set master [[$block findInst $name] getMaster]
    set span_area [expr {$span_area + double([$master getWidth]) * [$master getHeight]}]
}
set span_width  [expr {$pipe_west - [$core xMin]}]
set span_height [expr {round($span_area / $span_density / $span_width)}]
set span_bottom [$core yMin]
set span_top    [expr {min([$core yMax], $span_bottom + $span_height)}]
set span_region [odb::dbRegion_create $block span_setup]
$span_region setRegionType INCLUSIVE
odb::dbBox_create $span_region [$core xMin] $span_bottom $pipe_west $span_top
set span_group [odb::dbGroup_create $span_region span_setup]
dict for {name -} $span_members {
    $span_group addInst [$block findInst $name]
}
set functions [list [list $span_group $span_region]]
puts [format "place: %d span setup cells held in the west spine from y %.1f to %.1f um" \
    [dict size $span_members] [expr {double($span_bottom) / $dbu}] [expr {double($span_top) / $dbu}]]

set west_members [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $east_members [$inst getName]]} {
        dict set west_members [$inst getName] 1
    }
}

# Nets between the spines stay dont-touch until their channel repeater
# stands in the second run. Buffered by the placer first, the core reset net
# wove across one channel seven times, 2.5 ns over its recovery budget.
if {!$placed_before} {
    set pipe_middle [expr {([$pipe_box xMin] + [$pipe_box xMax]) / 2}]
    set held 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL RESET}} continue
        set sides {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^sg13g2_tie} [$master getName]]} {
                set sides {}
                break
            }
            if {[$master isBlock]} {
                lappend sides [expr {[lindex [pin_center $iterm] 0] < $pipe_middle ? "west" : "east"}]
            } else {
                lappend sides [expr {[dict exists $east_members [[$iterm getInst] getName]] ? "east" : "west"}]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sides [expr {[lindex [pin_center $bterm] 0] < $pipe_middle ? "west" : "east"}]
        }
        if {"west" in $sides && "east" in $sides} {
            $net setDoNotTouch 1
            incr held
        }
    }
    puts "place: $held nets between the spines held unbuffered"
}

# The east spine is sized for 60% with room for the tree and repair, so the
# target sits just above.
set density 0.62
if {$placed_before} {
    global_placement -incremental -timing_driven -routability_driven -density $density
} elseif {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    global_placement -timing_driven -routability_driven -density $density -random_seed $::env(PLACE_SEED)
} else {
    global_placement -timing_driven -routability_driven -density $density
}
odb::dbGroup_destroy $east_group
odb::dbRegion_destroy $region
foreach function $functions {
    lassign $function group function_region
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $function_region
}

if {!$placed_before} {
    source flow/common/tie_cells.tcl
    split_tie_nets $block 8
}

# A buffer or tie of the placer's whose loads are all in the merge goes to
# their centre in the east spine
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $east_members [$inst getName]]} continue
    if {[dict exists $west_members [$inst getName]]} continue
    if {![drives_only_members $inst east_members]} continue
    set x 0
    set y 0
    set count 0
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} continue
            lassign [pin_center [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
    }
    if {$count == 0} continue
    set x [expr {max($x / $count, $pipe_east)}]
    $inst setLocation $x [expr {$y / $count}]
    dict set east_members [$inst getName] 1
    incr joined
}
puts "place: $joined buffers and ties joined the east spine"

# The region does not hold the few other cells that the placer's repair
# leaves east of the pipes; they go to the near edge of the west spine. The
# placer's new buffers that drive no merge cell and no east port count as
# west cells too: left east, those of one build sent the pixel count's adder
# across the column eight times.
proc drives_east {inst} {
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" && [dict exists $::east_members [[$iterm getInst] getName]]} {
                return 1
            }
        }
        foreach bterm [$net getBTerms] {
            if {[regexp $::unit_port_pattern [$bterm getName]]} {
                return 1
            }
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $east_members [$inst getName]]} continue
    if {![dict exists $west_members [$inst getName]] && ![drives_east $inst]} {
        dict set west_members [$inst getName] 1
    }
}
set returned 0
foreach inst [$block getInsts] {
    if {![dict exists $west_members [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    if {[$box xMax] > $pipe_west} {
        $inst setLocation [expr {$pipe_west - ([$box xMax] - [$box xMin])}] [$box yMin]
        incr returned
    }
}
puts "place: $returned cells returned to the west spine"
detailed_placement

# Registers on a port's own net stand beside the port, because the port
# budgets leave them little more than the wire to the pin. The placer,
# without its buffering, can leave one a millimetre away among the logic
# that it also drives. The chains' ends stay where stitching put them.
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^scan_} [$bterm getName]]} continue
    lassign [pin_center $bterm] port_x port_y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp $register_master_pattern [[$inst getMaster] getName]]
            || [[$iterm getMTerm] getName] ni {D Q}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $port_x) + abs($y - $port_y) < round(100 * $dbu)} continue
        set target_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - ([$box xMax] - [$box xMin]))}]
        set target_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - ([$box yMax] - [$box yMin]))}]
        $inst setLocation $target_x $target_y
        incr moved
    }
}

if {$moved} {
    detailed_placement
}
puts "place: $moved port registers moved beside their ports"

set strays {}
foreach inst [$block getInsts] {
    set x [[$inst getBBox] xMin]
    if {[dict exists $east_members [$inst getName]] && $x < $pipe_east
        || [dict exists $west_members [$inst getName]] && $x >= $pipe_east} {
        lappend strays [$inst getName]
    }
}
if {[llength $strays]} {
    error "place: [llength $strays] cells placed outside their spine, such as [lrange $strays 0 4]"
}
puts "place: every cell in its spine"

# ----------------------------------------------------------------------------
# Channel repeaters
# ----------------------------------------------------------------------------

# A net between the spines crosses a channel of about 1.6 mm. Once the cells
# are legal with the channels blocked, the channels are opened to the buffers
# of the first repair, which places them along the nets' routes. The
# repeaters that then stand in a channel are fixed with their nets dont-touch,
# and the channel is blocked again around them, so that legalization moves
# out any other cell and later stages put none there.
proc overlaps {inst x1 y1 x2 y2} {
    set cell [$inst getBBox]
    expr {[$cell xMin] < $x2 && $x1 < [$cell xMax] && [$cell yMin] < $y2 && $y1 < [$cell yMax]}
}

set channels {}
if {$placed_before} {
    detailed_placement
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne "NULL"} continue
        set box [$blockage getBBox]
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
                lappend rows [$row_box yMin]
            }
        }
        lappend channels [dict create box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                              rows [lsort -integer -unique $rows]]
        odb::dbBlockage_destroy $blockage
    }
}

# ----------------------------------------------------------------------------
# Planned channel repeaters
# ----------------------------------------------------------------------------

# The held nets are released for their repeaters. The scan enable stays
# held for its planned tree.
source flow/pegasus_tmu/channels.tcl
if {$placed_before} {
    set scan_enable_net [[$block findBTerm scan_en] getNet]
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] && $net ne $scan_enable_net} {
            $net setDoNotTouch 0
        }
    }
    puts "place: [repeat_crossing_nets $block $channels] planned repeaters on the nets between the spines"
    puts "place: $upsized_drivers registers that drive a crossing sized up"

    # test_mode is a constant of both modes' constraints, so buffer_ports
    # leaves it, and its port drove 0.79 pF of wire to the reset bypass
    # muxes along the west spine, a slew of 3.16 ns at the slow corner
    # against the library's 2.5 ns (R26). A buffer at the pin takes every
    # load, and the repairs then treat the net as any other.
    set test_mode [$block findBTerm test_mode]
    set loads {}
    foreach iterm [[$test_mode getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    lassign [pin_center $test_mode] pin_x pin_y
    set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name test_mode_buffer -net_name test_mode_buffered
    puts "place: test_mode buffered at its pin for [llength $loads] loads"
}

# Every switching port gets a buffer of its own, which the sign-off's
# electrical check asks for. The chains' ports take theirs once they are
# stitched.
estimate_parasitics -placement
if {$placed_before} {
    buffer_ports
}

# The margins keep slew and load clear of the limits that routing would
# otherwise reach on the spines' longer nets. Both modes' constraints hold
# test_mode constant, which hides its net's slew from repair, while the
# sign-off's electrical check judges every net: behind its pin's buffer the
# net still drove 0.79 pF of wire, 2.9 ns of slew (R26). Repair takes it as
# a switching net here.
if {$placed_before} {
    unset_case_analysis [get_ports test_mode]
}
repair_design -slew_margin 20 -cap_margin 20
if {$placed_before} {
    set_case_analysis 0 [get_ports test_mode]
}

if {$placed_before} {
    detailed_placement
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set repeaters 0
    foreach channel $channels {
        lassign [dict get $channel box] x1 y1 x2 y2
        set spans [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![overlaps $inst $x1 $y1 $x2 $y2]} continue
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1

            # Its nets keep the planned crossing: later repair may size their
            # drivers but not rebuffer them. Rebuffered, one path from the
            # merge to the registers crossed the column four times.
            # The clock's nets go to the tree builder.
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set clock_pins [lmap pin [$net getITerms] {
                    if {[[$pin getMTerm] getSigType] eq "CLOCK"} { set pin } else continue
                }]
                if {[llength $clock_pins] == 0} {
                    $net setDoNotTouch 1
                }
            }
            set cell [$inst getBBox]
            dict lappend spans [$cell yMin] [list [$cell xMin] [$cell xMax]]
            incr repeaters
        }

        # One blockage for each row's gaps between repeaters, and one above
        # and one below the rows
        foreach row_y [dict get $channel rows] {
            set left $x1
            set taken [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}]
            foreach span [lsort -integer -index 0 $taken] {
                lassign $span start end
                if {$start > $left} {
                    odb::dbBlockage_create $block $left $row_y $start [expr {$row_y + $row_height}]
                }
                set left [expr {max($left, $end)}]
            }
            if {$left < $x2} {
                odb::dbBlockage_create $block $left $row_y $x2 [expr {$row_y + $row_height}]
            }
        }
        set row_bottom [lindex [dict get $channel rows] 0]
        set row_top    [expr {[lindex [dict get $channel rows] end] + $row_height}]
        if {$row_bottom > $y1} {
            odb::dbBlockage_create $block $x1 $y1 $x2 $row_bottom
        }
        if {$row_top < $y2} {
            odb::dbBlockage_create $block $x1 $row_top $x2 $y2
        }
    }
    puts "place: $repeaters repeaters fixed in the channels"
}

# Weak drivers on the spines' longer nets are sized up here, where the
# placement is judged, ahead of the tree.
repair_timing -setup -setup_margin 0.0

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# The pipes' hard keep-outs and the channel blockages hold no cell once the
# rows are legal.
detailed_placement
estimate_parasitics -placement

# Legalization moves cells along the spines, so the paths that it
# lengthened are repaired once more on the legal places.
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set keep_out_cells 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax]
            && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            incr keep_out_cells
        }
    }
}
if {$keep_out_cells} {
    error "place: $keep_out_cells cells inside keep-outs or channel blockages"
}
puts "place: no cell inside a keep-out or channel blockage"

set channel_logic 0
foreach channel $channels {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps $inst {*}[dict get $channel box]]
            && ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            incr channel_logic
        }
    }
}
if {$channel_logic} {
    error "place: $channel_logic logic cells in the channels"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Before stitching, the scan data pins are still open and are no endpoints to
# judge; the run after stitching must find none unconstrained.
if {$placed_before} {
    with_output_to_variable endpoints {check_setup -unconstrained_endpoints}
    if {[string trim $endpoints] ne ""} {
        puts $endpoints
        error "place: unconstrained endpoints"
    }
    puts "place: every endpoint constrained"
}

report_slack place
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -digits 3

save_stage $::env(STAGE_OUT)
