# ============================================================================
# channel_tracks.tcl
# Free routing tracks in the channels between pipes
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $::env(PIPE_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDefUnits]

proc microns {value} {
    format %.2f [expr {double($value) / $::units}]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Pipes from north to south, with a channel in each gap between neighbours
set pipes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tmu_pipe"} {
        lappend pipes [list $inst [[$inst getBBox] yMax]]
    }
}
set pipes [lmap entry [lsort -integer -decreasing -index 1 $pipes] {lindex $entry 0}]

set channels {}
foreach upper [lrange $pipes 0 end-1] lower [lrange $pipes 1 end] {
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set west  [expr {max([$upper_box xMin], [$lower_box xMin])}]
    set east  [expr {min([$upper_box xMax], [$lower_box xMax])}]
    set south [$lower_box yMax]
    set north [$upper_box yMin]
    if {$north <= $south || $east <= $west} continue
    set channel "[$upper getName]/[$lower getName]"
    lappend channels $channel
    set channel_box($channel) [list $west $south $east $north]
}
if {[llength $channels] == 0} {
    error "channel_tracks: no channel between [llength $pipes] pipes in $::env(CHECK_DEF)"
}

# Band that holds every channel, to skip shapes far from all of them
set band_west  [tcl::mathfunc::min {*}[lmap channel $channels {lindex $channel_box($channel) 0}]]
set band_south [tcl::mathfunc::min {*}[lmap channel $channels {lindex $channel_box($channel) 1}]]
set band_east  [tcl::mathfunc::max {*}[lmap channel $channels {lindex $channel_box($channel) 2}]]
set band_north [tcl::mathfunc::max {*}[lmap channel $channels {lindex $channel_box($channel) 3}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Routing layers Metal1 to TopMetal1, each with its preferred tracks. A
# track counts when its centre line lies inside the channel box, so tracks
# on a pipe's edge are left out.
set top_layer [$tech findLayer TopMetal1]
if {$top_layer eq "NULL"} {
    error "channel_tracks: no TopMetal1 in the technology"
}
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} continue
    set name [$layer getName]
    set direction [string tolower [$layer getDirection]]
    if {$direction ni {horizontal vertical}} {
        error "channel_tracks: $name has no preferred direction ([$layer getDirection])"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "channel_tracks: $name has no TRACKS in $::env(CHECK_DEF)"
    }
    set coordinates [expr {$direction eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]
    if {[llength $coordinates] == 0} {
        error "channel_tracks: $name has no $direction tracks in $::env(CHECK_DEF)"
    }
    lappend layers $name
    set layer_direction($name) $direction
    foreach channel $channels {
        lassign $channel_box($channel) west south east north
        if {$direction eq "horizontal"} {
            set tracks($channel,$name) [lmap y $coordinates {expr {$y > $south && $y < $north ? $y : [continue]}}]
            if {[llength $tracks($channel,$name)] == 0} {
                error "channel_tracks: no $name track inside $channel"
            }
        } else {
            set tracks($channel,$name) [lmap x $coordinates {expr {$x > $west && $x < $east ? $x : [continue]}}]
        }
    }
}

# A shape uses a track when it covers the track's centre line inside the
# channel box. Layers outside the list (cuts, TopMetal2) are ignored.
proc mark {kind layer x0 y0 x1 y1} {
    if {![info exists ::layer_direction($layer)]} return
    foreach channel $::channels {
        lassign $::channel_box($channel) west south east north
        if {$x1 <= $west || $x0 >= $east || $y1 <= $south || $y0 >= $north} continue
        if {$::layer_direction($layer) eq "horizontal"} {
            set low $y0
            set high $y1
        } else {
            set low $x0
            set high $x1
        }
        foreach track $::tracks($channel,$layer) {
            if {$track >= $low && $track <= $high} {
                set ::covered($channel,$layer,$track,$kind) 1
            }
        }
    }
}

# Metal boxes of a via about its origin, kept by via name
proc via_boxes {via} {
    set name [$via getName]
    if {![info exists ::via_shapes($name)]} {
        set ::via_shapes($name) {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                lappend ::via_shapes($name) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $::via_shapes($name)
}

proc mark_via {kind via x y} {
    foreach shape [via_boxes $via] {
        lassign $shape layer x0 y0 x1 y1
        mark $kind $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
}

proc outside_band {x0 y0 x1 y1 {margin 0}} {
    expr {$x1 < $::band_west - $margin || $x0 > $::band_east + $margin
          || $y1 < $::band_south - $margin || $y0 > $::band_north + $margin}
}

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

# The path iterator returns segments and vias but skips RECT patches. Those
# are read from the wire's own opcodes (14 is RECT, its four offsets follow),
# with the layer from a decoder pass, and only for nets that come within
# 10 um of a channel.
set rect_opcode 14
set near_margin [expr {10 * $units}]
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set decoder [odb::new_dbWireDecoder]
set wired_nets 0
set near_nets 0
set patches 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired_nets
    set near 0
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            if {[outside_band $x0 $y0 $x1 $y1 $near_margin]} continue
            set near 1
            if {[outside_band $x0 $y0 $x1 $y1]} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                mark_via signal $via {*}[$shape getViaXY]
            } else {
                mark signal [[$shape getTechLayer] getName] $x0 $y0 $x1 $y1
            }
        }
    }
    if {!$near} continue
    incr near_nets

    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == $rect_opcode} {
            lappend rects $index
        }
    }
    if {[llength $rects] == 0} continue
    $decoder begin $wire
    set ordinal 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $::odb::dbWireDecoder_RECT} continue
        if {$ordinal >= [llength $rects]} {
            error "channel_tracks: [$net getName] decodes more patches than its RECT opcodes"
        }
        set index [lindex $rects $ordinal]
        incr ordinal
        lassign [$wire getCoord $index] x y
        lassign [lsort -integer [list [$wire getData $index] [$wire getData [expr {$index + 2}]]]] x0 x1
        lassign [lsort -integer [list [$wire getData [expr {$index + 1}]] [$wire getData [expr {$index + 3}]]]] y0 y1
        mark signal [[$decoder getLayer] getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        incr patches
    }
    if {$ordinal != [llength $rects]} {
        error "channel_tracks: [$net getName] has [llength $rects] RECT opcodes but $ordinal decoded patches"
    }
}
if {$wired_nets == 0} {
    error "channel_tracks: no routed net in $::env(CHECK_DEF)"
}

# ----------------------------------------------------------------------------
# Special wires
# ----------------------------------------------------------------------------

set special_boxes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr special_boxes
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {[outside_band $x0 $y0 $x1 $y1]} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                mark_via power $via {*}[$box getViaXY]
            } else {
                mark power [[$box getTechLayer] getName] $x0 $y0 $x1 $y1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Cells in the channels
# ----------------------------------------------------------------------------

# A cell stands in a channel when its centre does. Spare groups share the
# name prefix before the second underscore (spare_12 of spare_12_mux2); the
# other standard cells of type CORE are the repeaters, so fillers, taps and
# diodes are left out.
foreach channel $channels {
    set spares($channel) [dict create]
    set repeaters($channel) [dict create]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
        lassign $channel_box($channel) west south east north
        if {$x <= $west || $x >= $east || $y <= $south || $y >= $north} continue
        if {[regexp {^(spare_[^_]+)_} [$inst getName] -> group]} {
            dict incr spares($channel) $group
        } elseif {$type eq "CORE"} {
            dict incr repeaters($channel) [$master getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "channel_tracks: [llength $pipes] pipes, [llength $channels] channels, $wired_nets routed nets\
      ($near_nets near a channel, $patches patches read), $special_boxes special boxes"

set rows {}
foreach channel $channels {
    lassign $channel_box($channel) west south east north
    set groups [lmap {group count} [dict get $spares($channel)] {format "%s (%d)" $group $count}]
    set repeater_count [tcl::mathop::+ 0 {*}[dict values $repeaters($channel)]]
    set masters [lmap {master count} [lsort -stride 2 -index 0 [dict get $repeaters($channel)]] {format "%s %d" $master $count}]
    set group_text [expr {[llength $groups] ? [join $groups ", "] : "none"}]
    puts "channel_tracks: $channel box ([microns $west] [microns $south]) ([microns $east] [microns $north]) um,\
          height [microns [expr {$north - $south}]] um, spare groups $group_text,\
          repeaters $repeater_count ([join $masters ", "])"

    set first 1
    foreach layer $layers {
        set total [llength $tracks($channel,$layer)]
        set signal 0
        set power 0
        set used 0
        foreach track $tracks($channel,$layer) {
            set on_signal [info exists covered($channel,$layer,$track,signal)]
            set on_power [info exists covered($channel,$layer,$track,power)]
            incr signal $on_signal
            incr power $on_power
            incr used [expr {$on_signal || $on_power}]
        }
        set free [expr {$total - $used}]
        set direction $layer_direction($layer)
        set sense [expr {$direction eq "horizontal" ? "along" : "across"}]
        puts "channel_tracks: $channel $layer $direction tracks $sense $total signal $signal power $power\
              used $used free $free"
        lappend rows [list $channel $layer $direction $total $signal $power $free \
            [expr {$first ? $group_text : ""}] [expr {$first ? $repeater_count : ""}]]
        set first 0
    }
}

# Simple table, columns as wide as their widest cell
set header {Channel Layer Direction Tracks Signal Power Free {Spare groups (cells)} Repeaters}
set widths [lmap title $header {string length $title}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set lines [list $rule [join [lmap width $widths title $header {format %-*s $width $title}] "  "] $rule]
foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
}
lappend lines $rule

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts "channel_tracks: wrote $::env(REPORT)"
