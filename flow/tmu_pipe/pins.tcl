# ============================================================================
# pins.tcl
# Pixel pipe pins on the west and east edges
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Logic band
# ----------------------------------------------------------------------------

# Pins stay between the bank rows, a halo clear of each bank, so that every
# port wire enters the band that holds its logic.
set bank_halo 10.0
set band_y0   [expr {double([$die yMin]) / $dbu}]
set band_y1   [expr {double([$die yMax]) / $dbu}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_cell} continue
    set box [$inst getBBox]
    set low  [expr {double([$box yMin]) / $dbu}]
    set high [expr {double([$box yMax]) / $dbu}]
    if {$high < $band_middle} {
        set band_y0 [expr {max($band_y0, $high + $bank_halo)}]
    } else {
        set band_y1 [expr {min($band_y1, $low - $bank_halo)}]
    }
}
set band [format "%.2f-%.2f" $band_y0 $band_y1]
puts "pins: logic band y $band um"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set west {}
set east {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend east [$bterm getName]
    } else {
        lappend west [$bterm getName]
    }
}

set_io_pin_constraint -pin_names $west -region left:$band
set_io_pin_constraint -pin_names $east -region right:$band

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

puts "pins: [llength $west] on the west edge, [llength $east] on the east edge, Metal3"

save_stage $::env(STAGE_OUT)
