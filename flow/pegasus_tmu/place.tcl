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
# West spine by function
# ----------------------------------------------------------------------------

# The west spine is placed by its data flow. Each pipe's dispatch and load
# registers stand in a strip beside that pipe's west pins, the stepper and
# the span input around the span pins, span setup south of them, and the
# AXI reader and the AHB slave at the north pins. Left free, the stepper's
# broadcast pulled span setup's lanes up to 2.4 mm apart (R26); held at the
# south end of the spine across its whole width, span setup pushed the
# dispatch registers of u_pipe2 and u_pipe3 up to 2.5 mm north of their
# pins (R28); held across the whole width beside the span pins, it pushed
# the stepper and the reader to the ends of the spine, and their nets to
# the pipes overflowed global routing (R26, build b). Each unit is held by a region while the placer spreads it; a
# region is closed to cells of no group, so the rest of the spine stays open
# to them.
set functions {}
set function_members [dict create]

proc cell_area {members} {
    set area 0.0
    dict for {name -} $members {
        set master [[$::block findInst $name] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc hold_in_region {name members boxes} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    set held 0
    dict for {member -} $members {
        set inst [$::block findInst $member]
        if {[$inst getGroup] ne "NULL"} continue
        $group addInst $inst
        incr held
    }
    lappend ::functions [list $group $region]
    dict set ::function_members $name $members
    set extent [lindex $boxes 0]
    puts [format "place: %d cells of %s held from y %.1f to %.1f um" [dict size $members] $name         [expr {double([lindex $extent 1]) / $::dbu}] [expr {double([lindex $extent 3]) / $::dbu}]]
}

# Register behind a pin, through buffers, inverters and delay cells
proc register_behind {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$net ne "NULL" && $step < 16} {incr step} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp $::register_master_pattern $master]} {
            return $driver
        }
        if {![regexp {^sg13g2_(buf|inv|dly)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The registers with the logic that feeds them alone, such as each
# register's enable multiplexer. Held apart from its register, that logic
# stood in the stepper's region, and the register's output ran there and
# back: global routing overflowed at 349% beside u_pipe2's pins.
proc with_own_logic {members} {
    set ::unit_port_pattern {^$}
    set queue {}
    dict for {name -} $members {
        lappend queue {*}[driver_insts [$::block findInst $name]]
    }
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set name [$inst getName]
            set master [$inst getMaster]
            if {[dict exists $members $name] || [$master isBlock]
                || [regexp $::register_master_pattern [$master getName]]} continue
            if {[drives_only_members $inst members]} {
                dict set members $name 1
                lappend next {*}[driver_insts $inst]
            }
        }
        set queue $next
    }
    return $members
}

# Dispatch and load registers: each pipe's strip spans its in_ and ld_ pins
# and is as wide as their area at 50% asks, so that each register stands
# within the strip's width of the pin that it drives.
set strip_margin [expr {round(10 * $dbu)}]
set strip_west $pipe_west
set strips {}
set dispatch_members [dict create]
foreach index {0 1 2 3} {
    set pipe [$block findInst u_pipe$index]
    set members [dict create]
    set pin_low  [$core yMax]
    set pin_high [$core yMin]
    foreach iterm [$pipe getITerms] {
        if {![regexp {^(in_|ld_)} [[$iterm getMTerm] getName]]} continue
        set register [register_behind $iterm]
        if {$register ne ""} {
            dict set members [$register getName] 1
        }
        lassign [pin_center $iterm] - pin_y
        set pin_low  [expr {min($pin_low, $pin_y)}]
        set pin_high [expr {max($pin_high, $pin_y)}]
    }
    if {[dict size $members] == 0} {
        error "place: no dispatch or load register found behind u_pipe$index"
    }
    set members [with_own_logic $members]
    set low   [expr {$pin_low - $strip_margin}]
    set high  [expr {$pin_high + $strip_margin}]
    set width [expr {max(round(20 * $dbu), round([cell_area $members] / 0.50 / ($high - $low)))}]
    set width [expr {min($width, round(60 * $dbu))}]
    dict set strips $index [list [expr {$pipe_west - $width}] $low $pipe_west $high]
    set strip_west [expr {min($strip_west, $pipe_west - $width)}]
    set dispatch_members [dict merge $dispatch_members $members]
    hold_in_region dispatch_$index $members [list [dict get $strips $index]]
}

# Span input and stepper: from just south of the span pins northwards, in
# the spine's part west of the strips, sized for 60% of their area
set span_low  [$core yMax]
set span_high [$core yMin]
foreach bterm [$block getBTerms] {
    if {![regexp {^span_} [$bterm getName]]} continue
    lassign [pin_center $bterm] - pin_y
    set span_low  [expr {min($span_low, $pin_y)}]
    set span_high [expr {max($span_high, $pin_y)}]
}
set west_width [expr {$strip_west - [$core xMin]}]
set stepper_members [dict merge [unit_members $block {^u_stepper[./]} {^$}] [unit_members $block {^u_span_in[./]} {^span_}]]
foreach name [dict keys $dispatch_members] {
    dict unset stepper_members $name
}
set stepper_low  [expr {$span_low - round(60 * $dbu)}]
set stepper_high [expr {$stepper_low + round([cell_area $stepper_members] / 0.60 / $west_width)}]
hold_in_region stepper $stepper_members [list [list [$core xMin] $stepper_low $strip_west $stepper_high]]

# Span setup's three lanes exchange operands every cycle of the span
# schedule, and the one-cycle add and the multipliers behind it are the
# top's longest logic, so the lanes are held together south of the stepper,
# in the west part and in the full width between the southern strips.
set span_members [unit_members $block {^u_span_setup[./]} {^$}]
set span_boxes [list [list [$core xMin] [$core yMin] $strip_west $stepper_low]]
set gap_low [$core yMin]
foreach index {3 2 1 0} {
    lassign [dict get $strips $index] - strip_low - strip_high
    set gap_high [expr {min($strip_low, $stepper_low)}]
    if {$gap_high > $gap_low} {
        lappend span_boxes [list $strip_west $gap_low $pipe_west $gap_high]
    }
    set gap_low $strip_high
}
hold_in_region span_setup $span_members $span_boxes

# AXI reader and AHB slave at the north edge, where their pins are, sized
# for 60% of their area
set north_members [dict merge [unit_members $block {^u_axi_reader[./]} {^axi_}] [unit_members $block {^u_ahb_slave[./]} {^ahb_}]]
foreach name [dict keys $dispatch_members] {
    dict unset north_members $name
}
set north_low [expr {[$core yMax] - round([cell_area $north_members] / 0.60 / $west_width)}]
hold_in_region north $north_members [list [list [$core xMin] $north_low $strip_west [$core yMax]]]
set ::unit_port_pattern {^(pix_|scan_out)}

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
# their centre in the east spine. The pass repeats until none joins, so that
# a chain of buffers joins from its end: the timing-driven placer buffers
# nets of the merge too, and the east region, closed to cells of no group,
# pushed such a chain to the west spine, from where a pipe's out_pixel
# reached the merge across the column twice (R29).
set joined 0
set joining 1
while {$joining} {
    set joining 0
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
        incr joining
    }
}
puts "place: $joined buffers and ties joined the east spine"

# The same holds in the west spine: a buffer that the placer put on a net
# of one unit's region goes to its loads in that region.
set ::unit_port_pattern {^$}
set rejoined 0
dict for {name members} $function_members {
    set joining 1
    while {$joining} {
        set joining 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
            if {[dict exists $west_members [$inst getName]] || [dict exists $east_members [$inst getName]]
                || [dict exists $members [$inst getName]]} continue
            if {![drives_only_members $inst members]} continue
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
            $inst setLocation [expr {min($x / $count, $pipe_west - [$master getWidth])}] [expr {$y / $count}]
            dict set members [$inst getName] 1
            incr rejoined
            incr joining
        }
    }
}
set ::unit_port_pattern {^(pix_|scan_out)}
puts "place: $rejoined buffers joined their unit in the west spine"

# The region does not hold the few other cells that the placer's repair
# leaves east of the pipes; they go to the near edge of the west spine. The
# placer's new buffers that drive no merge cell and no east port count as
# west cells too: left east, those of one build sent the pixel count's adder
# across the column eight times. A chain of the repair's inverters counts
# as driving east where its end does: judged by its first stage alone, an
# inverter on the path from a merge register to scan_out[0] went to the
# west spine, and the path crossed the column twice (R29).
proc drives_east {inst {depth 0}} {
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} continue
            set load [$iterm getInst]
            if {[dict exists $::east_members [$load getName]]} {
                return 1
            }
            if {$depth < 12 && [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] && [drives_east $load [expr {$depth + 1}]]} {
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

# Likewise each dispatch and load register stands beside the pipe pin that
# it drives. Its strip only bounds it to the pins' whole span, and the
# placer left some 470 um from their pins, pulled by the logic ahead.
proc dispatch_registers {block} {
    set registers {}
    foreach index {0 1 2 3} {
        foreach iterm [[$block findInst u_pipe$index] getITerms] {
            if {![regexp {^(in_|ld_)} [[$iterm getMTerm] getName]]} continue
            set register [register_behind $iterm]
            if {$register ne ""} {
                lappend registers [list $register $iterm]
            }
        }
    }
    return $registers
}

proc move_dispatch_registers {block} {
    set count 0
    foreach pair [dispatch_registers $block] {
        lassign $pair register iterm
        lassign [pin_center $iterm] pin_x pin_y
        set box [$register getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $pin_x) + abs($y - $pin_y) < round(50 * $::dbu)} continue
        $register setLocation [expr {$::pipe_west - ([$box xMax] - [$box xMin])}] \
            [expr {$pin_y - ([$box yMax] - [$box yMin]) / 2}]
        incr count
    }
    return $count
}
set dispatch_moved [move_dispatch_registers $block]
if {$moved || $dispatch_moved} {
    detailed_placement
}
puts "place: $moved port registers moved beside their ports"
puts "place: $dispatch_moved dispatch and load registers moved beside their pipe pins"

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

# test_mode and the nets that it reaches through buffers and inverters are
# one static control along the west spine and across to the merge. Held
# unbuffered where it crosses a channel, an inverter of it drove 0.53 pF to
# the four pipes' pins and the channel, a slew of 3.29 ns against 2.51 ns
# (R29), so repair may buffer those nets along the spines.
set test_mode_nets [dict create]
set queue [list [[$block findBTerm test_mode] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $test_mode_nets [$net getId]]} continue
    dict set test_mode_nets [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend queue [$output getNet]
            }
        }
    }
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
            # The clock's nets go to the tree builder, and test_mode's to
            # repair.
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set clock_pins [lmap pin [$net getITerms] {
                    if {[[$pin getMTerm] getSigType] eq "CLOCK"} { set pin } else continue
                }]
                if {[llength $clock_pins] == 0 && ![dict exists $test_mode_nets [$net getId]]} {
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

# Setup repair also moves cells along late paths: it pulled one load
# register 200 um north of its pin, toward the logic of the AXI reader that
# the register also feeds, 283 um from the pin against the 250 um of
# specification section 15.2. Behind the last repair the dispatch and load
# registers are moved beside their pins once more and fixed there, so that
# no later repair or legalization moves them.
if {$placed_before} {
    set dispatch_again [move_dispatch_registers $block]
}
detailed_placement
if {$placed_before} {
    set dispatch_fixed 0
    foreach pair [dispatch_registers $block] {
        [lindex $pair 0] setPlacementStatus FIRM
        incr dispatch_fixed
    }
    puts "place: $dispatch_again dispatch and load registers moved back beside their pipe pins after repair, $dispatch_fixed fixed"
}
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
