# ============================================================================
# pins.tcl
# Top ports at release 1.4's places
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Pins of release 1.4
# ----------------------------------------------------------------------------

# The 150 MHz part drops into the 137 MHz part's floorplan, so every signal
# pin keeps release 1.4's layer, shape and place, from a table written from
# that release's abstract (make pin-places). Release 1.0 placed them by
# interface and edge: span input and pixel output within 240 um of
# mid-height on the west and east edges; buses, clocks and resets on the
# north edge above the west spine; chain inputs, scan enable and test mode
# on the south edge under the west spine, chain outputs under the east
# spine; on Metal3 across and Metal2 or Metal4 along an edge.
source flow/pegasus_tmu/pin_places.tcl

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]]} continue
    lappend unplaced [$bterm getName]
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] signal pins not in the table, such as [lindex $unplaced 0]"
}
puts "pins: [llength [$block getBTerms]] pins, every signal pin placed from release 1.4's table"

save_stage $::env(STAGE_OUT)
