# ============================================================================
# regions.tcl
# Return FIFO entries beside their own pipes
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The placer's spreading can trade the middle lanes' entries between pipe 1
# and pipe 2, a millimetre from the pins that write them. Each lane's 26
# entries and their clock gates are held beside their own pipe's east edge,
# in a band as tall as the pipe and as wide as the entries need at the guide
# density. The rest of the east spine, along its east edge, is left to the
# head registers, the merge and the buffers, which the regions close out.
set entry_pattern {^u_merge[./]g_lane\\?\[%d\\?\][./]g_entry}
set guide_density 0.65

proc microns {value} {
    expr {double($value) / $::dbu}
}

set keep_out_east 0
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        set keep_out_east [expr {max($keep_out_east, [[$blockage getBBox] xMax])}]
    }
}
set core_east [[$block getCoreArea] xMax]

for {set index 0} {$index < 4} {incr index} {
    set pattern [format $entry_pattern $index]
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {[llength $members] == 0} {
        error "regions: no entry of lane $index"
    }

    set pipe [[$block findInst u_pipe$index] getBBox]
    set height [microns [expr {[$pipe yMax] - [$pipe yMin]}]]
    set width [expr {$area / ($guide_density * $height)}]
    set x2 [expr {$keep_out_east + round($width * $dbu)}]
    if {$x2 > $core_east} {
        error "regions: lane $index needs [format %.1f $width] um, more than the east spine"
    }

    set region [odb::dbRegion_create $block fifo$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $keep_out_east [$pipe yMin] $x2 [$pipe yMax]
    set group [odb::dbGroup_create $region fifo$index]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "regions: fifo%d %5d cells %8.0f um2, %.1f x %.1f um at x %.1f" \
        $index [llength $members] $area $width $height [microns $keep_out_east]]
}

save_stage $::env(STAGE_OUT)
