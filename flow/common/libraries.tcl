# ============================================================================
# libraries.tcl
# Libraries, wire values and dont-use for every stage
# ============================================================================

set level      $::env(LEVEL)
set stage_dir  $::env(STAGE_DIR)
set layout_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set bank_cell  RM_IHPSG13_1P_256x64_c2_bm_bist

set_thread_count 4

# The router's commands beside OpenROAD's (a trial that can be taken back,
# repair effort) are reached through procedures of the file that ROUTER_HOOKS
# names; without it each of them stops the stage.
if {[info exists ::env(ROUTER_HOOKS)]} {
    source $::env(ROUTER_HOOKS)
} else {
    foreach hook {repair_effort_high trial_begin trial_undo trial_keep} {
        proc $hook {} "error {$hook: ROUTER_HOOKS names no file of the router's commands}"
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The layout platform's LEFs, which sign-off reads too: its technology LEF
# differs from the kit's in via rules and TopMetal1 spacing.
read_lef $layout_lef/sg13g2_tech.lef
read_lef $layout_lef/sg13g2_stdcell.lef
read_lef $layout_lef/$bank_cell.lef

# Hardened blocks of the level: MACRO_LEFS lists their abstracts, and
# MACRO_LIBS their timing views, with CORNER standing for the corner's name.
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
foreach lef $macro_lefs {
    read_lef $lef
}

# CORNERS names the corners that a stage times and repairs; the banks'
# fast view is characterized at -55 C, the cells' at -40 C.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
source flow/common/corners.tcl

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [cell_library $corner]
    read_liberty -corner $corner [bank_library $bank_cell $corner]
    foreach lib $macro_libs {
        read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Behind the tree a level whose flow constraints hold the mode func alone
# names the mode shift's constraints in SHIFT_SDC. Each corner then gets a
# second scene in that mode, so that every hold repair, and every removal
# of a buffer, sees both modes: the top's constraints of func hold scan_en
# low, and its repairs had never timed the chains' shift paths.
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] && [info exists ::clock_tree_built] ? $::env(SHIFT_SDC) : ""}]
set modes func
if {$shift_sdc ne ""} {
    set_mode func
    set_mode shift
    foreach corner $corners {
        set libraries [list [cell_library $corner] [bank_library $bank_cell $corner]]
        foreach lib $macro_libs {
            lappend libraries [string map [list CORNER $corner] $lib]
        }
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    set_mode func
    lappend modes shift
}

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

set channel [open $::env(DONT_USE) r]
set dont_use [string trim [read $channel]]
close $channel
if {[llength $dont_use] == 0} {
    error "empty dont-use list $::env(DONT_USE)"
}

# ----------------------------------------------------------------------------
# Stage checkpoints
# ----------------------------------------------------------------------------

proc apply_settings {} {
    set_dont_use $::dont_use
    # The slow Liberty marks sg13g2_slgcp_1 dont_use, but the RTL's clock
    # gates are that cell, so it is freed to keep repair from swapping them.
    unset_dont_use sg13g2_slgcp_1
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

    # setRC.tcl gives the vias a tenth of the technology LEF's cut
    # resistance, which the sign-off's extraction reads. The LEF's values
    # are put back, so that the flow's extraction counts vias alike.
    foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
        set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
    }
    if {[file exists flow/$::level/layers.tcl]} {
        source flow/$::level/layers.tcl
    }
    if {[file exists flow/$::level/optimization.tcl]} {
        source flow/$::level/optimization.tcl
    }
}

# Behind the tree, ::clock_tree_built makes the constraints count the port
# budgets from the register nearest the mean clock arrival, which is chosen
# when they are read. They are read again whenever the wires' parasitics
# change: chosen on ideal wires, the top's reference register read the span
# inputs' hold at +0.094 ns where the sign-off read +0.007 ns (R28).
proc read_constraints {} {
    read_sdc $::env(SDC)
    if {$::shift_sdc ne ""} {
        read_sdc -mode shift $::shift_sdc
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        for_each_mode {set_propagated_clock [all_clocks]}
    }
}

# Runs a command in every mode; the level's only mode is the default one
proc for_each_mode {command} {
    if {$::shift_sdc eq ""} {
        uplevel 1 $command
        return
    }
    foreach mode $::modes {
        set_mode $mode
        uplevel 1 $command
    }
    set_mode func
}

proc open_stage {name} {
    read_db $::stage_dir/$name.odb
    read_constraints
    apply_settings
}

# A corner's parasitics serve its scene in every mode
proc read_corner_spef {corner path} {
    read_spef -corner $corner $path
    if {$::shift_sdc ne ""} {
        read_spef -corner shift_$corner $path
    }
}

# Ports that both modes hold constant (func at 0, shift at 1) still switch
# when a tester enters test, so slew and load repair judge their nets too
proc repair_design_switching {args} {
    set ports [expr {[info exists ::env(SWITCHING_PORTS)] ? $::env(SWITCHING_PORTS) : ""}]
    for_each_mode {
        foreach port $ports {
            unset_case_analysis [get_ports $port]
        }
    }
    repair_design {*}$args
    set value 0
    for_each_mode {
        foreach port $ports {
            set_case_analysis $value [get_ports $port]
        }
        set value 1
    }
}

proc report_slack {label} {
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns (%s)" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [join [concat $::corners $::modes]]]
}

proc save_stage {name} {
    write_db  $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}
