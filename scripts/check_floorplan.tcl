# ============================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ============================================================================
#
# Usage: CHECK_LEVEL=tmu_pipe|pegasus_tmu CHECK_DEF=FILE.odb|FILE.def [PIPE_LEF=FILE]
#        with the placer's Tcl shell or openroad

set level    $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set failures 0

proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "check_floorplan: ok   $message"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets {
    tmu_pipe {
        utilization            {0.45 0.70}
        keep_out               10.0
        chains                 4
        limits                 signoff/tmu_pipe.limits.toml
    }
    pegasus_tmu {
        utilization            {0.00 0.70}
        keep_out               3.84
        chains                 20
        limits                 signoff/pegasus_tmu.limits.toml
        channel_max            40.0
        side_window            150.0
        dispatch_max           250.0
        span_setup_height_max  1700.0
    }
}
if {![dict exists $targets $level]} {
    puts "check_floorplan: FAIL unknown level $level"
    exit 1
}
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A database carries its own views, a DEF is read over the layout
# platform's LEFs, whose via rules the flow's grid uses.
if {[file extension $def_file] eq ".odb"} {
    read_db $def_file
} else {
    set layout_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $layout_lef/sg13g2_tech.lef
    read_lef $layout_lef/sg13g2_stdcell.lef
    read_lef $layout_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    if {$level eq "pegasus_tmu"} {
        read_lef $::env(PIPE_LEF)
    }
    read_def $def_file
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Fill, taps and decap hold no logic and stay out of every count.
set die  [$block getDieArea]
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}
              && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        lappend cells $inst
    }
}

# The database's core is the rows' extent, which at the pipe stops short of
# the bank rows. The floorplan's core also holds the macros.
set rows_box [$block getCoreArea]
set core_x1 [$rows_box xMin]
set core_y1 [$rows_box yMin]
set core_x2 [$rows_box xMax]
set core_y2 [$rows_box yMax]
foreach inst $macros {
    set box [$inst getBBox]
    set core_x1 [expr {min($core_x1, [$box xMin])}]
    set core_y1 [expr {min($core_y1, [$box yMin])}]
    set core_x2 [expr {max($core_x2, [$box xMax])}]
    set core_y2 [expr {max($core_y2, [$box yMax])}]
}
set core [odb::new_Rect $core_x1 $core_y1 $core_x2 $core_y2]
if {[llength $cells] == 0 || [llength $macros] == 0} {
    fail "no cells or no macros in $def_file"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's own setting must stop at the limits file's top layer.
set channel [open [dict get $target limits] r]
set limits [read $channel]
close $channel
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
    fail "no top_layer in [dict get $target limits]"
    set top_layer none
}
set settings {}
foreach script [concat [glob -nocomplain flow/$level/*.tcl] [glob -nocomplain flow/common/*.tcl]] {
    set channel [open $script r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\w+)-(\w+)} $line -> low high]} {
            lappend settings [list $script $high]
        }
    }
    close $channel
}
if {[llength $settings] == 0} {
    fail "routing layers: no set_routing_layers -signal in flow/$level or flow/common"
}
foreach setting $settings {
    lassign $setting script high
    if {$high ne $top_layer} {
        fail "routing layers: $script routes signals up to $high, limit $top_layer"
    } else {
        pass "routing layers: $script up to $high"
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc overlap_area {box x1 y1 x2 y2} {
    set width  [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    if {$width <= 0 || $height <= 0} { return 0.0 }
    expr {double($width) * $height / $::dbu / $::dbu}
}

lassign [dict get $target utilization] low high
if {$level eq "tmu_pipe"} {
    set used 0.0
    foreach inst [concat $cells $macros] { set used [expr {$used + [area_of $inst]}] }
    set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
    set spans [list core $utilization]
} else {
    # Density of each spine, from the core's edges to the pipes' keep-outs
    set column_west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
    set column_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
    set gap [expr {round([dict get $target keep_out] * $dbu)}]
    set spines [list west [list [$core xMin] [$core yMin] [expr {$column_west - $gap}] [$core yMax]] \
                     east [list [expr {$column_east + $gap}] [$core yMin] [$core xMax] [$core yMax]]]
    set spans {}
    foreach {name box} $spines {
        lassign $box x1 y1 x2 y2
        set used 0.0
        foreach inst $cells { set used [expr {$used + [overlap_area [$inst getBBox] $x1 $y1 $x2 $y2]}] }
        lappend spans "$name spine" [expr {$used * $dbu * $dbu / (double($x2 - $x1) * ($y2 - $y1))}]
    }
}
foreach {name value} $spans {
    if {$value < $low || $value > $high} {
        fail [format "utilization: %s %.1f%% outside %.0f%% to %.0f%%" $name [expr {100 * $value}] [expr {100 * $low}] [expr {100 * $high}]]
    } else {
        pass [format "utilization: %s %.1f%%" $name [expr {100 * $value}]]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The pipe's edge pins reach the ends of the logic band, so a port buffer
# from global placement may stand in a bank's halo. The rows stop at the
# halo, so legalization takes it out, and it is counted but not failed.
proc port_buffer {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
    }
    return 0
}

set gap [expr {round(([dict get $target keep_out] - 0.01) * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $gap}]
    set y1 [expr {[$box yMin] - $gap}]
    set x2 [expr {[$box xMax] + $gap}]
    set y2 [expr {[$box yMax] + $gap}]
    set inside {}
    set buffers 0
    foreach inst $cells {
        if {[overlap_area [$inst getBBox] $x1 $y1 $x2 $y2] > 0} {
            if {$level eq "tmu_pipe" && [port_buffer $inst]} {
                incr buffers
            } else {
                lappend inside [$inst getName]
            }
        }
    }
    if {[llength $inside]} {
        fail "keep-out: [llength $inside] cells within [dict get $target keep_out] um of [$macro getName], such as [lindex $inside 0]"
    } elseif {$buffers} {
        pass "keep-out: [$macro getName] clear for [dict get $target keep_out] um but for $buffers port buffers"
    } else {
        pass "keep-out: [$macro getName] clear for [dict get $target keep_out] um"
    }
}

# ----------------------------------------------------------------------------
# Macro orientation by pin position
# ----------------------------------------------------------------------------

# Centre of the first shape of a macro pin, in the design's coordinates
proc pin_centre {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return {} }
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$level eq "tmu_pipe"} {
    # Every bank's A_CLK must face the logic band between the bank rows.
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach macro $macros {
        set box [$macro getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set pin [pin_centre $macro A_CLK]
        if {$pin eq {}} {
            fail "orientation: [$macro getName] has no A_CLK pin"
            continue
        }
        set faces_band [expr {($centre > $middle) == ([lindex $pin 1] < $centre)}]
        if {!$faces_band} {
            fail "orientation: A_CLK of [$macro getName] ([$macro getOrient]) faces away from the logic band"
        } else {
            pass "orientation: A_CLK of [$macro getName] faces the logic band"
        }
    }
} else {
    # Every pipe takes its inputs from the west spine and drives the east one.
    foreach macro $macros {
        set box [$macro getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set input  [pin_centre $macro in_valid]
        set output [pin_centre $macro out_valid]
        if {$input eq {} || $output eq {}} {
            fail "orientation: [$macro getName] lacks in_valid or out_valid"
        } elseif {[lindex $input 0] >= $centre || [lindex $output 0] <= $centre} {
            fail "orientation: [$macro getName] ([$macro getOrient]) has its inputs off the west side"
        } else {
            pass "orientation: [$macro getName] inputs west, outputs east"
        }
    }

    # One column, u_pipe0 at the north, channels no wider than the limit
    set column {}
    foreach index {0 1 2 3} {
        set inst [$block findInst u_pipe$index]
        if {$inst eq "NULL"} {
            fail "column: no u_pipe$index"
            continue
        }
        lappend column $inst
    }
    for {set index 1} {$index < [llength $column]} {incr index} {
        set upper [[lindex $column [expr {$index - 1}]] getBBox]
        set lower [[lindex $column $index] getBBox]
        set channel [microns [expr {[$upper yMin] - [$lower yMax]}]]
        if {[$upper xMin] != [$lower xMin]} {
            fail "column: u_pipe$index is not below u_pipe[expr {$index - 1}] in one column"
        } elseif {$channel <= 0} {
            fail "column: u_pipe$index is not south of u_pipe[expr {$index - 1}]"
        } elseif {$channel > [dict get $target channel_max]} {
            fail [format "channel: %.2f um between u_pipe%d and u_pipe%d, limit %.0f" $channel [expr {$index - 1}] $index [dict get $target channel_max]]
        } else {
            pass [format "channel: %.2f um between u_pipe%d and u_pipe%d" $channel [expr {$index - 1}] $index]
        }

        # A channel holds repeaters of the nets between the spines, spare
        # groups and no other logic.
        set logic {}
        set spares 0
        foreach inst $cells {
            if {[overlap_area [$inst getBBox] [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]] <= 0} continue
            if {[string match spare_* [$inst getName]]} {
                incr spares
                continue
            }
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            lappend logic [$inst getName]
        }
        if {[llength $logic]} {
            fail "channel: [llength $logic] logic cells between u_pipe[expr {$index - 1}] and u_pipe$index, such as [lindex $logic 0]"
        } else {
            pass "channel: only repeaters and $spares spare cells between u_pipe[expr {$index - 1}] and u_pipe$index"
        }
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Side of the die that a port's pin lies on
proc pin_side {bterm} {
    set sides {}
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set die $::die
        if {[$box xMin] <= [$die xMin]} { lappend sides west }
        if {[$box xMax] >= [$die xMax]} { lappend sides east }
        if {[$box yMin] <= [$die yMin]} { lappend sides south }
        if {[$box yMax] >= [$die yMax]} { lappend sides north }
    }
    lsort -unique $sides
}

if {$level eq "tmu_pipe"} {
    set rules {
        {^(out_|scan_out)} east
        {.}                west
    }
} else {
    set rules {
        {^span_}                                 west
        {^pix_}                                  east
        {^(axi_|ahb_|core_clk|core_rst_n|fabric_)} north
        {^(scan_|test_mode)}                     south
    }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $rules {
        if {[regexp $pattern $name]} { set want $side; break }
    }
    incr counted
    if {$want eq "" || [pin_side $bterm] ne $want} {
        lappend misplaced "$name ([pin_side $bterm], wants $want)"
        continue
    }
    if {$level eq "pegasus_tmu" && $want in {west east}} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set offset [microns [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]]
        if {$offset > [dict get $target side_window]} {
            lappend misplaced "$name ([format %.0f $offset] um from mid-height)"
        }
    }
}
if {$counted == 0} {
    fail "pins: no signal ports"
} elseif {[llength $misplaced]} {
    fail "pins: [llength $misplaced] of $counted ports misplaced, such as [lrange $misplaced 0 4]"
} else {
    pass "pins: $counted ports on their edges"
}

# ----------------------------------------------------------------------------
# Dispatch and load registers
# ----------------------------------------------------------------------------

# Register that drives a net, looking back through buffers, inverters and
# delay cells
proc register_behind {net} {
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [$driver getMaster]
        if {[$master isBlock]} break
        if {[regexp {^sg13g2_(s?df|s?dl[lh])} [$master getName]]} { return $driver }
        if {![regexp {^sg13g2_(buf|inv|dly)} [$master getName]]} break
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}
}

# Distance from each in_ and ld_ pin of a pipe to the register behind it,
# judged where CHECK_DISPATCH is 1
if {$level eq "pegasus_tmu" && [info exists ::env(CHECK_DISPATCH)] && $::env(CHECK_DISPATCH) eq "1"} {
    set listing [expr {[info exists ::env(CHECK_LIST_DISPATCH)] && $::env(CHECK_LIST_DISPATCH) eq "1"}]
    set limit [dict get $target dispatch_max]
    foreach name [lsort [lmap inst $macros {$inst getName}]] {
        set pipe [$block findInst $name]
        set distances {}
        set registers {}
        set pins 0
        set untraced {}
        set worst -1.0
        set worst_register ""
        foreach iterm [$pipe getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(in|ld)_} $pin] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            incr pins
            set register [register_behind [$iterm getNet]]
            if {$register eq ""} {
                lappend untraced $pin
                continue
            }
            lassign [box_centre [$iterm getBBox]] pin_x pin_y
            lassign [box_centre [$register getBBox]] register_x register_y
            set distance [microns [expr {abs($pin_x - $register_x) + abs($pin_y - $register_y)}]]
            lappend distances $distance
            if {$register ni $registers} { lappend registers $register }
            if {$distance > $worst} {
                set worst $distance
                set worst_register [$register getName]
            }
        }
        if {$listing} {
            foreach register $registers {
                puts "check_floorplan: note dispatch: $name register [$register getName]"
            }
        }
        set figures [format "%d registers for %d pins, median %.1f um, worst %.1f um at %s" \
            [llength $registers] $pins [expr {[llength $distances] ? [median $distances] : 0.0}] $worst $worst_register]
        if {[llength $untraced]} {
            append figures ", [llength $untraced] pins reach no register, such as [lindex $untraced 0]"
        }
        if {[llength $registers] == 0} {
            fail "dispatch: $name finds no register behind its $pins in_ and ld_ pins"
        } elseif {$worst > $limit} {
            fail [format "dispatch: %s %s, limit %.0f um" $name $figures $limit]
        } else {
            pass "dispatch: $name $figures"
        }
    }
}

# ----------------------------------------------------------------------------
# Span setup
# ----------------------------------------------------------------------------

# Extent of the span setup registers
if {$level eq "pegasus_tmu"} {
    set xs {}
    set ys {}
    foreach inst $cells {
        if {![regexp {^u_span_setup[./]} [$inst getName]]} continue
        if {![regexp {^sg13g2_(s?df|s?dl[lh])} [[$inst getMaster] getName]]} continue
        lassign [box_centre [$inst getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set limit [dict get $target span_setup_height_max]
    if {[llength $ys] == 0} {
        fail "span setup: no register named u_span_setup"
    } else {
        set width  [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
        set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set figures [format "%d registers in %.1f by %.1f um, from y %.1f to %.1f um" [llength $ys] $width $height \
            [microns [tcl::mathfunc::min {*}$ys]] [microns [tcl::mathfunc::max {*}$ys]]]
        if {$height > $limit} {
            fail [format "span setup: %s, height limit %.0f um" $figures $limit]
        } else {
            pass "span setup: $figures"
        }
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every register is a scan flop, and every chain runs from scan_in[i] to
# scan_out[i] through at most 1,200 of them.
set plain {}
set scan_flops 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdfrbp} $name]} {
        incr scan_flops
    } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfbbp|dl[hlr])} $name]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    fail "scan: [llength $plain] registers are no scan flops, such as [lindex $plain 0]"
} else {
    pass "scan: $scan_flops scan flops, no plain register"
}

# The next stop of a chain on a net: a scan data pin, a pipe's chain input or
# the chain's output port, looking through buffers, inverters and delay
# cells, whose inversions are counted.
proc chain_next {net {depth 0} {inversions 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} { return [list flop [$iterm getInst] $pin $inversions] }
        if {[string match scan_in* $pin]} { return [list block [$iterm getInst] $pin $inversions] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName] {} $inversions]
        }
    }
    if {$depth > 24} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
        set inverting [string match sg13g2_inv* $master]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set found [chain_next [$out getNet] [expr {$depth + 1}] [expr {$inversions + $inverting}]]
                if {$found ne {}} { return $found }
            }
        }
    }
    return {}
}

# Port that clocks a flop, looking back through buffers, inverters and
# clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

# A chain through a pipe counts the pipe's own chain, whose length the
# pipe's check gives in PIPE_CHAINS.
set pipe_chains [expr {[info exists ::env(PIPE_CHAINS)] ? $::env(PIPE_CHAINS) : {}}]

set chains [dict get $target chains]
for {set index 0} {$index < $chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan: chain $index has no input port"
        continue
    }
    set net [$port getNet]
    set length 0
    set own 0
    set end ""
    set last ""
    set clocks {}
    set inversions 0
    set blocked ""
    while {1} {
        set stop [chain_next $net]
        if {$stop eq {}} break
        lassign $stop kind inst pin inverted
        incr inversions $inverted
        if {$kind eq "port"} { set end $inst; break }
        if {$kind eq "block"} {
            regexp {\[(\d+)\]} $pin -> inner
            if {[llength $pipe_chains] <= $inner} {
                set blocked "no length given for [$inst getName] chain $inner"
            } else {
                incr length [lindex $pipe_chains $inner]
            }
            set out [$inst findITerm [string map {scan_in scan_out} $pin]]
            set net [$out getNet]
        } else {
            incr length
            incr own
            set last $inst
            set root [clock_root $inst]
            if {$root ni $clocks} { lappend clocks $root }
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL" || $length > 100000} break
    }
    if {$own == 0} {
        fail "scan: chain $index holds no flop of its own"
    } elseif {$end ne "scan_out\[$index\]"} {
        fail "scan: chain $index does not reach scan_out\[$index\] ($length flops traced)"
    } elseif {$blocked ne ""} {
        fail "scan: chain $index, $blocked"
    } elseif {$length > 1200} {
        fail "scan: chain $index holds $length flops, limit 1200"
    } elseif {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        fail "scan: chain $index is clocked from [llength $clocks] roots ([join $clocks {, }])"
    } elseif {[regexp {[./]stage1(\$|$)} [$last getName]]} {
        fail "scan: chain $index ends on the synchronizer stage [$last getName]"
    } else {
        pass [format "scan: chain %d holds %d flops (%d here), clock %s, %d inversions" \
            $index $length $own [lindex $clocks 0] $inversions]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $level FAIL ($failures)"
    exit 1
}
puts "check_floorplan: $level PASS"
exit 0
