# ============================================================================
# eco_edits.tcl
# Channel repeaters for nets that repair drew across
# ============================================================================

# Repair after placement can split a net between the spines anew, such as a
# pair of inverters that setup repair puts at its two ends. Each such net
# gets its channel repeater in a round of its own, with the channel
# blockages gone so that the repeater finds a row there.
source flow/pegasus_tmu/channels.tcl
source flow/common/tie_cells.tcl

remove_idle_ties $block

set halo     [expr {round(3.84 * [$block getDefUnits])}]
set channels [channel_boxes $block $halo]
set crossing [repeat_crossing_nets $block $channels 0]
puts "eco: $crossing nets between the spines without a channel repeater"

proc channel_edits {} {
    foreach blockage [$::block getBlockages] {
        if {[$blockage getInstance] eq "NULL"} {
            odb::dbBlockage_destroy $blockage
        }
    }
    puts "eco: [repeat_crossing_nets $::block $::channels] channel repeaters added"
}

if {$crossing} {
    repair_round channel_edits
}
