# ============================================================================
# scan_replace.tcl
# Swap every flip-flop for its scan twin
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# The placer's scan insertion crashes on this kit once the grid is built, so
# the swap is made here, on the floorplan, by editing the database.
set scan_twin [dict create \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "scan_replace: no net on port scan_en"
}
set scan_enable_net [$scan_enable getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue

    set master [$db findMaster [dict get $scan_twin $plain]]
    set name   [$inst getName]
    set pins   {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable_net
    incr swapped
}

# The scan enable stays unbuffered through placement and gets a tree of its
# own at the clock tree stage.
$scan_enable_net setDoNotTouch 1

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^sg13g2_(dfrbp|dl|sdfbbp)} [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} {
    error "scan_replace: [llength $left] registers without a scan twin: [lrange $left 0 9]"
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

save_stage $::env(STAGE_OUT)
