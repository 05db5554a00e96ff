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

# Cells that the rounds' routing put in a channel, such as an antenna diode
# of the router's (R29), go to the spine 5 um beside the channel's mouth,
# where legalization finds them a site, since only repeaters and spare
# groups stand in a channel.
proc channel_strays {} {
    set strays {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|fill|decap)} [$master getName]]} continue
        set cell [$inst getBBox]
        foreach channel $::channels {
            lassign [dict get $channel box] x1 y1 x2 y2
            if {[$cell xMin] < $x2 && $x1 < [$cell xMax] && [$cell yMin] < $y2 && $y1 < [$cell yMax]} {
                lappend strays [list $inst $x1 $x2]
                break
            }
        }
    }
    return $strays
}

proc stray_edits {} {
    foreach stray [channel_strays] {
        lassign $stray inst x1 x2
        set cell  [$inst getBBox]
        set width [expr {[$cell xMax] - [$cell xMin]}]
        set room  [expr {round(5 * [$::block getDefUnits])}]
        if {([$cell xMin] + [$cell xMax]) / 2 < ($x1 + $x2) / 2} {
            set x [expr {$x1 - $width - $room}]
        } else {
            set x [expr {$x2 + $room}]
        }
        $inst setPlacementStatus PLACED
        $inst setLocation $x [$cell yMin]
    }
}

proc stray_names {} {
    lmap stray [channel_strays] {
        set inst [lindex $stray 0]
        format "%s (%s) at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
    }
}

set strays [stray_names]
puts "eco: [llength $strays] cells other than repeaters in the channels: [join $strays {, }]"
if {[llength $strays]} {
    repair_round stray_edits
    set strays [stray_names]
    if {[llength $strays]} {
        error "eco: [llength $strays] cells other than repeaters stay in the channels: [join $strays {, }]"
    }
}

# Antenna ratios on the detailed routes. In release 2.0's first sign-off
# build one net into a pipe pin broke the cumulative rule on Metal4 in the
# sign-off's check (237 against 200, at u_pipe3/ld_data[61]), which is
# OpenROAD's, where this tool's own check read 152 and its repair left the
# net alone (R27). OpenROAD's check is therefore run on the ECO'd layout,
# and each pin that it names gets an antenna diode beside it, whose net is
# routed again; the check then runs once more and must name none.
proc openroad_antenna_pins {label} {
    set def $::stage_dir/antenna_$label.def
    set report $::reports/antenna_openroad_$label.rpt
    write_def $def
    set lefs [list $::layout_lef/sg13g2_tech.lef $::layout_lef/sg13g2_stdcell.lef \
                   $::layout_lef/$::bank_cell.lef {*}$::macro_lefs]
    set ::env(ANTENNA_DEF) $def
    set ::env(ANTENNA_LEFS) $lefs
    set ::env(ANTENNA_REPORT) $report
    exec openroad -no_init -exit flow/common/antenna_check.tcl > $::stage_dir/logs/antenna_openroad_$label.log 2>@1
    set channel [open $report r]
    set text [read $channel]
    close $channel
    # A violated rule is reported under its net and pin
    set pins {}
    set net ""
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match {*(VIOLATED)*} $line] && [lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    return $pins
}

set antenna_pins [openroad_antenna_pins eco]
puts "eco: OpenROAD's antenna check names [llength $antenna_pins] pins"

proc antenna_edits {} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width  [$master getWidth]
    set count 0
    foreach name $::antenna_pins {
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
        set iterm [[$::block findInst $inst_name] findITerm $pin_name]
        set net [$iterm getNet]
        set diode [odb::dbInst_create $::block $master antenna_diode_$count]
        [$diode findITerm A] connect $net
        # Beside the pin, outside the pipe's keep-out
        set box [$iterm getBBox]
        set inst_box [[$iterm getInst] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$inst_box xMin] + 1000} {
            set x [expr {[$inst_box xMin] - $::halo - $width}]
        } else {
            set x [expr {[$inst_box xMax] + $::halo}]
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
    }
    global_connect
    puts "eco: $count antenna diodes added beside the pins that OpenROAD's check names"
}

if {[llength $antenna_pins]} {
    repair_round antenna_edits
    set antenna_pins [openroad_antenna_pins diodes]
    if {[llength $antenna_pins]} {
        error "eco: OpenROAD's antenna check still names [llength $antenna_pins] pins, such as [lindex $antenna_pins 0]"
    }
    puts "eco: OpenROAD's antenna check names no pin after the diodes"
}
