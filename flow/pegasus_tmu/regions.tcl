# ============================================================================
# regions.tcl
# Placement guides for the spines' units
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Each unit gets a region of its own that holds its registers. It runs after
# the scan swap, which makes the flops anew and would drop them from groups.
set north_units    {^u_(ahb_slave|regs|axi_reader)[./]}
set span_in_unit   {^u_span_in[./]}
set setup_units    {^u_(span_setup|stepper)[./]}
set dispatch_unit  {^u_stepper[./]pipe_[a-z0-9_]+\\?\[%1$d\\?\]}
set fifo_unit      {^u_merge[./](return_[a-z]+\\?\[%1$d\\?\]|g_lane\\?\[%1$d\\?\][./])}
set merge_unit     {^u_merge[./](pix_|step_)}
set span_in_reach  100.0
set guide_density  0.55
set growth         0.20

proc to_dbu {microns} {
    expr {round($microns * $::dbu)}
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# The spines lie between the core's edges and the pipes' keep-outs.
set pipe_boxes [dict create]
set keep_out   [dict create]
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        dict set keep_out [[$blockage getInstance] getName] [$blockage getBBox]
    }
}
foreach index {0 1 2 3} {
    set box [[$block findInst u_pipe$index] getBBox]
    dict set pipe_boxes $index [list [microns [$box xMin]] [microns [$box yMin]] \
                                     [microns [$box xMax]] [microns [$box yMax]]]
}
set core       [$block getCoreArea]
set west_start [microns [$core xMin]]
set west_end   [microns [[dict get $keep_out u_pipe0] xMin]]
set east_start [microns [[dict get $keep_out u_pipe0] xMax]]
set east_end   [microns [$core xMax]]
set core_top   [microns [$core yMax]]
set middle     [microns [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]]

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------

# Every cell joins the first unit that its name matches, so the per-pipe
# stages are taken out of their parent units first.
set units {}
foreach index {0 1 2 3} {
    lappend units dispatch$index [format $dispatch_unit $index]
    lappend units fifo$index     [format $fifo_unit $index]
}
lappend units north $north_units span_in $span_in_unit setup $setup_units merge $merge_unit

set members [dict create]
set areas   [dict create]
foreach {unit pattern} $units {
    dict set members $unit {}
    dict set areas   $unit 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach {unit pattern} $units {
        if {[regexp $pattern [$inst getName]]} {
            dict lappend members $unit $inst
            dict set areas $unit [expr {[dict get $areas $unit]
                                        + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            break
        }
    }
}
dict for {unit insts} $members {
    if {[llength $insts] == 0} {
        error "regions: no cell of unit $unit ([dict get $units $unit])"
    }
}

# Height of a band of the given width that holds the unit at the guide density
proc band_height {unit width} {
    expr {[dict get $::areas $unit] * (1 + $::growth) / ($::guide_density * $width)}
}

proc make_guide {unit boxes} {
    set region [odb::dbRegion_create $::block $unit]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    }
    set group [odb::dbGroup_create $region $unit]
    foreach inst [dict get $::members $unit] {
        $group addInst $inst
    }
    puts [format "regions: %-10s %6d cells %10.0f um2" $unit [llength [dict get $::members $unit]] [dict get $::areas $unit]]
}

# The part of the span y1 to y2 that lies on its own side of a central band
proc outside_band {y1 y2 low high} {
    if {$y1 >= $high || $y2 <= $low} {
        return [list $y1 $y2]
    }
    if {$y1 + $y2 > $low + $high} {
        return [list [expr {max($y1, $high)}] $y2]
    }
    return [list $y1 [expr {min($y2, $low)}]]
}

# ----------------------------------------------------------------------------
# West spine
# ----------------------------------------------------------------------------

# The placer closes a region to every cell outside its group, so each guide
# is only as large as its own cells need, and the rest of each spine is left
# to the unnamed logic, the tree and the repair buffers.
set west_span [expr {$west_end - $west_start}]
set east_span [expr {$east_end - $east_start}]

# Bus interfaces at the north edge, under their pins
set north_bottom [expr {$core_top - max(40.0, [band_height north $west_span])}]
make_guide north [list [list $west_start $north_bottom $west_end $core_top]]

# Skid buffer beside the span pins at mid-height
set span_half   [expr {max(20.0, [band_height span_in $span_in_reach]) / 2}]
set span_bottom [expr {$middle - $span_half}]
set span_top    [expr {$middle + $span_half}]
make_guide span_in [list [list $west_start $span_bottom [expr {$west_start + $span_in_reach}] $span_top]]

# Setup and stepper around the skid buffer, between the middle pipes
set setup_half [expr {($span_half * $span_in_reach + [band_height setup 1.0] / 2) / $west_span}]
set setup_half [expr {max($setup_half, $span_half)}]
make_guide setup [list \
    [list $west_start [expr {$middle - $setup_half}] $west_end $span_bottom] \
    [list [expr {$west_start + $span_in_reach}] $span_bottom $west_end $span_top] \
    [list $west_start $span_top $west_end [expr {$middle + $setup_half}]]]

# One dispatch and load stage beside each pipe's input pins
foreach index {0 1 2 3} {
    lassign [dict get $pipe_boxes $index] x1 y1 x2 y2
    set center [expr {($y1 + $y2) / 2}]
    set half   [expr {max(10.0, [band_height dispatch$index $west_span]) / 2}]
    lassign [outside_band [expr {$center - $half}] [expr {min($center + $half, $north_bottom)}] \
                 [expr {$middle - $setup_half}] [expr {$middle + $setup_half}]] y1 y2
    make_guide dispatch$index [list [list $west_start $y1 $west_end $y2]]
}

# ----------------------------------------------------------------------------
# East spine
# ----------------------------------------------------------------------------

# Merge and pixel output registers at mid-height, beside the pixel pins
set merge_half [expr {max(20.0, [band_height merge $east_span]) / 2}]
make_guide merge [list [list $east_start [expr {$middle - $merge_half}] $east_end [expr {$middle + $merge_half}]]]

# Each return FIFO beside its own pipe's output pins
foreach index {0 1 2 3} {
    lassign [dict get $pipe_boxes $index] x1 y1 x2 y2
    set center [expr {($y1 + $y2) / 2}]
    set half   [expr {[band_height fifo$index $east_span] / 2}]
    lassign [outside_band [expr {$center - $half}] [expr {$center + $half}] \
                 [expr {$middle - $merge_half}] [expr {$middle + $merge_half}]] y1 y2
    make_guide fifo$index [list [list $east_start $y1 $east_end $y2]]
}

save_stage $::env(STAGE_OUT)
