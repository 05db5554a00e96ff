# ============================================================================
# added_cells.tcl
# Cells added after synthesis, by step and net class
# ============================================================================
#
# Usage: STAGE_DIR=DIR [REPORT=FILE] with the placer's Tcl shell
#        DIR holds every stage's .def and the final .odb of one level.

proc fail {message} {
    puts "added_cells: FAIL $message"
    exit 1
}

if {![info exists ::env(STAGE_DIR)] || ![file isdirectory $::env(STAGE_DIR)]} {
    fail "STAGE_DIR is not a folder"
}
set stage_dir $::env(STAGE_DIR)
set report    [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]

set stages {floorplan scan_replace pdn pins place_initial scan_stitch placed
            cts repaired global_route routed eco final}
set fill_pattern {^sg13g2_(fill|decap)_|^TAP_|^FILLER_}

proc plain {name} {
    string map {\\ ""} $name
}

# ----------------------------------------------------------------------------
# Cells of each stage
# ----------------------------------------------------------------------------

# The components of each stage's DEF, which save_stage writes beside the
# database, without fill and tap cells.
proc stage_cells {file} {
    set cells [dict create]
    set channel [open $file r]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[string match "COMPONENTS *" $line]} {
                set inside 1
            }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} continue
        if {[regexp $::fill_pattern $master] || [regexp $::fill_pattern $name]} continue
        dict set cells [plain $name] $master
    }
    close $channel
    return $cells
}

set present {}
foreach stage $stages {
    set file $stage_dir/$stage.def
    if {![file readable $file]} continue
    dict set cells_of $stage [stage_cells $file]
    lappend present $stage
}
if {[lindex $present 0] ne "floorplan" || [lindex $present end] ne "final"} {
    fail "$stage_dir needs floorplan.def and final.def, found: $present"
}

# A cell belongs to the first stage from which it stays in every later one.
set final_cells [dict get $cells_of final]
set inserted_at [dict create]
set pending [dict keys $final_cells]
for {set index [expr {[llength $present] - 1}]} {$index > 0} {incr index -1} {
    set before [dict get $cells_of [lindex $present [expr {$index - 1}]]]
    set still {}
    foreach name $pending {
        if {[dict exists $before $name]} {
            lappend still $name
        } else {
            dict set inserted_at $name [lindex $present $index]
        }
    }
    set pending $still
}

set churn {}
for {set index 1} {$index < [llength $present]} {incr index} {
    set stage  [lindex $present $index]
    set before [dict get $cells_of [lindex $present [expr {$index - 1}]]]
    set after  [dict get $cells_of $stage]
    set added 0
    set removed 0
    set removed_synthesized 0
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            incr added
        }
    }
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            incr removed
            if {[dict exists [dict get $cells_of floorplan] $name]} {
                incr removed_synthesized
            }
        }
    }
    lappend churn [list $stage $added $removed $removed_synthesized]
}

# ----------------------------------------------------------------------------
# Step of each added cell
# ----------------------------------------------------------------------------

# The repair commands name their cells by what they fix. Tie cells take the
# name of the pin that they serve, so they are known by their master.
proc step_of {name master} {
    if {[regexp {^sg13g2_tie} $master]} {
        return "tie cells"
    }
    foreach {pattern step} {
        {^(input|output)\d}      "port buffers"
        {^fanout\d}              "design repair, fanout"
        {^load_slew\d}           "design repair, slew"
        {^max_cap\d}             "design repair, capacitance"
        {^wire\d}                "design repair, length"
        {^(rebuffer|split)\d}    "timing buffers"
        {^clone\d}               "setup repair, clones"
        {^remap\d}               "setup repair, rebuilt logic"
        {^hold\d}                "hold repair"
        {^clk(buf|load)_}        "clock tree"
        {^pipe_antenna_}         "antenna diodes at pipe pins"
        {^ANTENNA_}              "antenna repair"
    } {
        if {[regexp $pattern $name]} {
            return $step
        }
    }
    return "unnamed step"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

read_db $stage_dir/final.odb
set block [ord::get_db_block]
set level [$block getName]

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]
}

proc is_tie {inst} {
    string match sg13g2_tie* [[$inst getMaster] getName]
}

proc is_diode {inst} {
    string match sg13g2_antenna* [[$inst getMaster] getName]
}

proc is_flop {inst} {
    regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return ""
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [signal_net $iterm]
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [signal_net $iterm]
        }
    }
    return ""
}

# Driver of a net: an output pin, or an input port as {port NAME}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return ""
}

proc module_of_name {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [plain $name] -> module]} {
        return $module
    }
    return ""
}

set pipes {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "tmu_pipe"} {
        lappend pipes $inst
    } else {
        lappend banks $inst
    }
}

# ----------------------------------------------------------------------------
# Pipe column and channels
# ----------------------------------------------------------------------------

set column_west  ""
set column_east  ""
set channel_boxes {}
if {[llength $pipes]} {
    set boxes {}
    foreach pipe $pipes {
        set box [$pipe getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes [lsort -integer -index 1 $boxes]
    set column_west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set column_east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set lower [lindex $boxes [expr {$index - 1}] 3]
        set upper [lindex $boxes $index 1]
        lappend channel_boxes [list $column_west $lower $column_east $upper]
    }
}
set column_middle [expr {$column_west eq "" ? 0 : ($column_west + $column_east) / 2}]

proc centre_of_inst {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of_iterm {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        return [centre_of_inst $inst]
    }
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of_port {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc in_channel {inst} {
    lassign [centre_of_inst $inst] x y
    foreach box $::channel_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through the tree's buffers and gates
proc clock_source {net} {
    for {set hops 0} {$hops < 64 && $net ne ""} {incr hops} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[lindex $driver 0] eq "port"} {
            return [lindex $driver 1]
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set net [input_net $inst]
        } elseif {[is_clock_gate $inst]} {
            set net [signal_net [$inst findITerm CLK]]
        } else {
            return ""
        }
    }
    return ""
}

set domain_bit [dict create core_clk 1 fabric_clk 2]
set domain_of [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "tmu_pipe"} {
        dict set domain_of $inst 1
        continue
    }
    if {![is_flop $inst] && ![is_clock_gate $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [signal_net $clock_pin] eq ""} continue
    set source [clock_source [signal_net $clock_pin]]
    if {[dict exists $domain_bit $source]} {
        dict set domain_of $inst [dict get $domain_bit $source]
    }
}

# ----------------------------------------------------------------------------
# Module and domain of unnamed logic
# ----------------------------------------------------------------------------

# Synthesis keeps hierarchical names on registers only. Other logic takes the
# module and domain of the nearest register ahead of it (for a driver) and
# after it (for a load). Scan, clock and reset pins take no part, so that
# neither the chains nor the trees join modules.
proc is_named {inst} {
    expr {[module_of_name [$inst getName]] ne "" || [[$inst getMaster] isBlock]}
}

proc own_module {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [$inst getName]
    }
    return [module_of_name [$inst getName]]
}

proc data_pin {iterm} {
    expr {[[$iterm getMTerm] getName] ni {SCD SCE CLK RESET_B GATE_N}}
}

set ahead [dict create]
set after [dict create]
set named {}
foreach inst [$block getInsts] {
    if {![is_named $inst]} continue
    set module [own_module $inst]
    set domain [expr {[dict exists $domain_of $inst] ? [dict get $domain_of $inst] : 0}]
    dict set ahead $inst [list $module $domain]
    dict set after $inst [list $module $domain]
    lappend named $inst
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![dict exists $ahead $inst] && ![is_named $inst]} {
                dict set ahead $inst [list port 0]
            }
        }
    }
}

proc spread {labels direction seeds} {
    set queue $seeds
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set label [dict get $labels $inst]
            foreach iterm [$inst getITerms] {
                if {$direction eq "forward" && ![$iterm isOutputSignal]} continue
                if {$direction eq "backward" && (![$iterm isInputSignal] || ![data_pin $iterm])} continue
                set net [signal_net $iterm]
                if {$net eq ""} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$direction eq "forward" && (![$other isInputSignal] || ![data_pin $other])} continue
                    if {$direction eq "backward" && ![$other isOutputSignal]} continue
                    if {[dict exists $labels $neighbour] || [is_named $neighbour]} continue
                    dict set labels $neighbour $label
                    lappend next $neighbour
                }
            }
        }
        set queue $next
    }
    return $labels
}

set ahead [spread $ahead forward [dict keys $ahead]]
set after [spread $after backward $named]

proc driver_module {inst} {
    if {[is_tie $inst]} {
        return "tie"
    }
    if {[dict exists $::ahead $inst]} {
        return [lindex [dict get $::ahead $inst] 0]
    }
    return "glue"
}

proc load_module {inst} {
    if {[dict exists $::after $inst]} {
        return [lindex [dict get $::after $inst] 0]
    }
    return "glue"
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------

# A tree is the net of an original driver with every net behind the buffers,
# inverters and delay cells that repeat it.
proc root_of {net} {
    for {set hops 0} {$hops < 256} {incr hops} {
        set driver [driver_of $net]
        if {$driver eq "" || [lindex $driver 0] eq "port"} {
            return $net
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return $net
        }
        set input [input_net $inst]
        if {$input eq ""} {
            return $net
        }
        set net $input
    }
    return $net
}

proc tree_of {root} {
    set repeaters {}
    set loads {}
    set ports {}
    set queue [list $root]
    set seen [dict create $root 1]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_diode $inst]} continue
            if {[is_repeater $inst]} {
                lappend repeaters $inst
                set out [output_net $inst]
                if {$out ne "" && ![dict exists $seen $out]} {
                    dict set seen $out 1
                    lappend queue $out
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
    }
    list $repeaters $loads $ports
}

set classes {clock constant {scan enable, test mode} {scan chain} reset {clock crossing}
             broadcast {channel crossing} {bank inputs} other}

# Registers that drive a pipe input, each beside its own pipe
set register_pipe [dict create]
foreach pipe $pipes {
    foreach iterm [$pipe getITerms] {
        if {![$iterm isInputSignal] || [signal_net $iterm] eq ""} continue
        set driver [driver_of [root_of [signal_net $iterm]]]
        if {[llength $driver] == 2 || $driver eq ""} continue
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            dict lappend register_pipe $inst [$pipe getName]
        }
    }
}

# The enable logic in front of such a register belongs to its stage.
dict for {inst names} $register_pipe {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [signal_net $data] eq ""} continue
    set driver [driver_of [root_of [signal_net $data]]]
    if {[llength $driver] == 2 || $driver eq ""} continue
    set front [$driver getInst]
    if {![is_flop $front] && ![[$front getMaster] isBlock] && ![is_tie $front]} {
        dict lappend register_pipe $front {*}$names
    }
}

proc side_of {x} {
    expr {$x < $::column_middle ? "west" : "east"}
}

# Class, crossing flag and endpoints of one tree
proc judge {root} {
    lassign [tree_of $root] repeaters loads ports
    set driver [driver_of $root]
    set root_port ""
    set root_inst ""
    if {[llength $driver] == 2 && [lindex $driver 0] eq "port"} {
        set root_port [lindex $driver 1]
    } elseif {$driver ne ""} {
        set root_inst [$driver getInst]
    }

    set pipe_loads {}
    set staged_pipes {}
    set reset_loads 0
    set scan_loads 0
    set clock_loads 0
    set bank_loads 0
    set load_domains 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {[$master getName] eq "tmu_pipe" && [$inst getName] ni $pipe_loads} {
            lappend pipe_loads [$inst getName]
        }
        if {[$master isBlock] && [$master getName] ne "tmu_pipe"} {
            incr bank_loads
        }
        if {[dict exists $::register_pipe $inst]} {
            lappend staged_pipes {*}[dict get $::register_pipe $inst]
        }
        if {$pin eq "RESET_B" || [string match *rst_n* $pin]} {
            incr reset_loads
        }
        if {$pin eq "SCD" || [string match scan_in* $pin]} {
            incr scan_loads
        }
        if {$pin in {CLK A_CLK core_clk fabric_clk}} {
            incr clock_loads
        }
        if {[data_pin $iterm]} {
            set label [expr {[dict exists $::after $inst] ? [lindex [dict get $::after $inst] 1] : 0}]
            if {[is_named $inst] && [dict exists $::domain_of $inst]} {
                set label [dict get $::domain_of $inst]
            }
            set load_domains [expr {$load_domains | $label}]
        }
    }
    set load_count [expr {[llength $loads] + [llength $ports]}]
    incr scan_loads [llength [lsearch -all $ports scan_out*]]

    set root_domain 0
    if {$root_inst ne ""} {
        if {[dict exists $::domain_of $root_inst]} {
            set root_domain [dict get $::domain_of $root_inst]
        } elseif {[dict exists $::ahead $root_inst]} {
            set root_domain [lindex [dict get $::ahead $root_inst] 1]
        }
    }

    set root_name [expr {$root_inst ne "" ? [plain [$root_inst getName]] : ""}]
    if {$root_port in {core_clk fabric_clk} || ($root_inst ne "" && [is_clock_gate $root_inst])
        || [$root getSigType] eq "CLOCK" || ($load_count && $clock_loads == $load_count)} {
        set class clock
    } elseif {$root_inst ne "" && [is_tie $root_inst]} {
        set class constant
    } elseif {$root_port in {scan_en test_mode}} {
        set class {scan enable, test mode}
    } elseif {$load_count && $scan_loads == $load_count} {
        set class {scan chain}
    } elseif {$root_port in {core_rst_n fabric_rst_n} || [regexp {(^|\.)u_[a-z0-9_]*reset[a-z0-9_]*\.} $root_name]
              || ($load_count && 2 * $reset_loads >= $load_count)} {
        set class reset
    } elseif {$root_domain in {1 2} && ($load_domains & (3 - $root_domain))} {
        set class {clock crossing}
    } elseif {[llength $pipe_loads] > 1 || [llength [lsort -unique $staged_pipes]] > 1} {
        set class broadcast
    } else {
        set class ""
    }

    # Endpoints on both sides of the pipe column make a channel crossing.
    set crossing 0
    set root_side ""
    set far_modules {}
    if {$::column_west ne "" && ($root_port ne "" || $root_inst ne "")} {
        if {$root_port ne ""} {
            set root_side [side_of [lindex [centre_of_port $root_port] 0]]
        } else {
            set root_side [side_of [lindex [centre_of_iterm $driver] 0]]
        }
        foreach iterm $loads {
            if {[side_of [lindex [centre_of_iterm $iterm] 0]] ne $root_side} {
                set crossing 1
                lappend far_modules [load_module [$iterm getInst]]
            }
        }
        foreach port $ports {
            if {[side_of [lindex [centre_of_port $port] 0]] ne $root_side} {
                set crossing 1
                lappend far_modules "port"
            }
        }
    }
    if {$class eq "" && $crossing} {
        set class {channel crossing}
    }
    if {$class eq "" && $bank_loads} {
        set class {bank inputs}
    }
    if {$class eq ""} {
        set class other
    }

    set in_channel 0
    foreach inst $repeaters {
        if {[in_channel $inst]} {
            set in_channel 1
            break
        }
    }
    set driver_module [expr {$root_port ne "" ? "port" : ($root_inst ne "" ? [driver_module $root_inst] : "none")}]
    dict create class $class crossing $crossing in_channel $in_channel repeaters [llength $repeaters] \
        direct [llength $pipe_loads] \
        driver_module $driver_module far_modules $far_modules root_side $root_side
}

# Every tree of the level, judged once
set verdict [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [driver_of $net]
    if {$driver ne "" && [lindex $driver 0] ne "port" && [is_repeater [$driver getInst]]} continue
    dict set verdict $net [judge $net]
}

# ----------------------------------------------------------------------------
# Added cells by step and class
# ----------------------------------------------------------------------------

set dbu [$block getDefUnits]
proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# The loads that a hold cell itself delays, behind it and its followers
proc hold_target {inst} {
    set net [output_net $inst]
    if {$net eq ""} {
        return "none"
    }
    set counts [dict create]
    lassign [tree_of $net] repeaters loads ports
    foreach iterm $loads {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$load getMaster]
        if {[$master getName] eq "tmu_pipe"} {
            set kind "pipe inputs"
        } elseif {[$master isBlock]} {
            set kind "bank inputs"
        } elseif {$pin eq "SCD"} {
            set kind "scan data"
        } elseif {[is_flop $load] && $pin eq "D"} {
            set kind "register data"
        } else {
            set kind "other pins"
        }
        dict incr counts $kind
    }
    if {[llength $ports]} {
        dict incr counts "output ports" [llength $ports]
    }
    if {[dict size $counts] == 0} {
        return "none"
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

set by_step   [dict create]
set area_of_step [dict create]
set by_class  [dict create]
set by_both   [dict create]
set by_hold   [dict create]
set crossing_cells [dict create]
set broadcast_direct 0
set added_on [dict create]
set floating 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp $fill_pattern $master] || [regexp $fill_pattern $name]} continue
    if {![dict exists $inserted_at $name]} continue
    set stage [dict get $inserted_at $name]
    set step [step_of $name $master]

    if {[is_diode $inst]} {
        set net [input_net $inst]
    } elseif {[is_repeater $inst]} {
        set net [input_net $inst]
    } else {
        set net [output_net $inst]
    }
    if {$net eq ""} {
        set class other
        set crossing 0
        incr floating
    } else {
        set root [root_of $net]
        if {![dict exists $verdict $root]} {
            dict set verdict $root [judge $root]
        }
        set class [dict get $verdict $root class]
        set crossing [dict get $verdict $root crossing]
        dict incr added_on $root
        if {$class eq "broadcast" && [dict get $verdict $root direct] > 1} {
            incr broadcast_direct
        }
    }
    if {$step eq "hold repair"} {
        dict incr by_hold [hold_target $inst]
    }
    dict incr by_step [list $stage $step]
    dict set area_of_step [list $stage $step] \
        [expr {([dict exists $area_of_step [list $stage $step]] ? [dict get $area_of_step [list $stage $step]] : 0) + [area_of $inst]}]
    dict incr by_class $class
    dict incr by_both [list $step $class]
    if {$crossing} {
        dict incr crossing_cells $class
    }
}

# ----------------------------------------------------------------------------
# Channel crossings and merge placement
# ----------------------------------------------------------------------------

set crossings [dict create]
dict for {root entry} $verdict {
    if {![dict get $entry crossing]} continue
    set far [dict get $entry far_modules]
    set counts [dict create]
    foreach module $far {
        dict incr counts $module
    }
    set top_module [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    if {[dict size $counts] > 1} {
        set top_module "$top_module+"
    }
    set key [list [dict get $entry class] [dict get $entry root_side] [dict get $entry driver_module] $top_module]
    if {![dict exists $crossings $key]} {
        dict set crossings $key [list 0 0 0 0]
    }
    lassign [dict get $crossings $key] nets repeated repeaters added
    incr nets
    incr repeated [dict get $entry in_channel]
    incr repeaters [dict get $entry repeaters]
    incr added [expr {[dict exists $added_on $root] ? [dict get $added_on $root] : 0}]
    dict set crossings $key [list $nets $repeated $repeaters $added]
}

set merge_named_west 0
set merge_logic_west 0
set merge_logic 0
set merge_logic_area 0.0
set merge_named_area 0.0
set channel_repeaters 0
if {$column_west ne ""} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp $fill_pattern [$master getName]]} continue
        if {[in_channel $inst]} {
            incr channel_repeaters
        }
        lassign [centre_of_inst $inst] x y
        if {[module_of_name [$inst getName]] eq "u_merge"} {
            set merge_named_area [expr {$merge_named_area + [area_of $inst]}]
            if {$x < $column_west} {
                incr merge_named_west
            }
        } elseif {![is_repeater $inst] && ![is_diode $inst] && [load_module $inst] eq "u_merge"} {
            incr merge_logic
            set merge_logic_area [expr {$merge_logic_area + [area_of $inst]}]
            if {$x < $column_west} {
                incr merge_logic_west
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
proc say {args} {
    lappend ::lines [format {*}$args]
}

set synthesized [dict size [dict get $cells_of floorplan]]
set placed [dict size $final_cells]
set blocks [expr {[llength $pipes] + [llength $banks]}]
set added [dict size $inserted_at]
say "added_cells: %s, %d synthesized cells, %d placed, %d added, %d synthesized removed" \
    $level [expr {$synthesized - $blocks}] [expr {$placed - $blocks}] $added \
    [expr {$synthesized - ($placed - $added)}]

# Stage churn
say ""
say "%-14s %8s %8s %10s" stage added removed synthesized
foreach entry $churn {
    lassign $entry stage plus minus synthesized_minus
    if {$plus == 0 && $minus == 0} continue
    say "%-14s %8d %8d %10d" $stage $plus $minus $synthesized_minus
}

# Added cells by stage and step
say ""
say "%-14s %-30s %8s %10s" stage step cells "area um2"
foreach stage $present {
    foreach key [lsort [dict keys $by_step]] {
        lassign $key key_stage step
        if {$key_stage ne $stage} continue
        say "%-14s %-30s %8d %10.0f" $stage $step [dict get $by_step $key] [dict get $area_of_step $key]
    }
}

# Added cells by class
say ""
say "%-26s %8s %10s" class cells crossing
foreach class $classes {
    set cells [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]
    set crossing [expr {[dict exists $crossing_cells $class] ? [dict get $crossing_cells $class] : 0}]
    say "%-26s %8d %10d" $class $cells $crossing
}
if {[llength $pipes]} {
    say "added_cells: broadcast, %d cells on nets to pins of several pipes, %d on nets to their register stages" \
        $broadcast_direct [expr {([dict exists $by_class broadcast] ? [dict get $by_class broadcast] : 0) - $broadcast_direct}]
}

say ""
set steps [lsort -unique [lmap key [dict keys $by_both] {lindex $key 0}]]
set short {clock tie scan_en chain reset cdc bcast channel bank other}
say "%-28s%s" "step by class" [join [lmap label $short {format %8s $label}] ""]
foreach step $steps {
    set row [format "%-28s" $step]
    foreach class $classes {
        set key [list $step $class]
        append row [format %8d [expr {[dict exists $by_both $key] ? [dict get $by_both $key] : 0}]]
    }
    say "%s" $row
}

# Hold cells by the pins that they delay
say ""
say "%-26s %8s" "hold cells before" cells
foreach kind [lsort [dict keys $by_hold]] {
    say "%-26s %8d" $kind [dict get $by_hold $kind]
}

# Nets across the pipe column
if {$column_west ne ""} {
    say ""
    say "%-24s %-5s %-13s %-13s %6s %9s %9s %7s" class from driver loads nets repeated repeaters added
    foreach key [lsort [dict keys $crossings]] {
        lassign $key class side driver loads
        lassign [dict get $crossings $key] nets repeated repeaters added
        say "%-24s %-5s %-13s %-13s %6d %9d %9d %7d" $class $side $driver $loads $nets $repeated $repeaters $added
    }
    say ""
    say "added_cells: %d cells in the channels" $channel_repeaters
    say "added_cells: u_merge west of the pipe column: %d of its named cells (%.0f um2 in all),\
 %d of its %d logic cells (%.0f um2 in all)" \
        $merge_named_west $merge_named_area $merge_logic_west $merge_logic $merge_logic_area
}
if {$floating} {
    say "added_cells: %d added cells on no signal net" $floating
}

foreach line $lines {
    puts $line
}
if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
}
