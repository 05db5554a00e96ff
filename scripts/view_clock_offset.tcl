# ============================================================================
# view_clock_offset.tcl
# Output slacks of a level, flat or through its view
# ============================================================================
#
# Usage: ROLE=flat NETLIST=final.v SPEF=LEVEL_CORNER.spef
#        ROLE=view VIEW_LIB=LEVEL_CORNER.lib WORK=DIR
#        and CORNER=slow SDC=LEVEL_func_CORNER.sdc OUT=FILE
#        [TOP=pegasus_tmu MACRO_LIBS=VIEW_CORNER.lib]
#        sta -no_init -exit scripts/view_clock_offset.tcl

proc fail {message} {
    puts "view_clock_offset: FAIL: $message"
    exit 1
}

foreach name {ROLE CORNER SDC OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set role   $::env(ROLE)
set corner $::env(CORNER)
set level  [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "tmu_pipe"}]

source flow/common/corners.tcl
read_liberty [cell_library $corner]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$role eq "flat"} {
    read_liberty [bank_library RM_IHPSG13_1P_256x64_c2_bm_bist $corner]
    foreach library [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}] {
        read_liberty [string map [list CORNER $corner] $library]
    }
    read_verilog $::env(NETLIST)
    link_design $level
    read_spef $::env(SPEF)
} elseif {$role eq "view"} {
    read_liberty $::env(VIEW_LIB)
    set cell [lindex [get_lib_cells -quiet */$level] 0]
    if {$cell eq ""} {
        fail "$::env(VIEW_LIB) holds no cell $level"
    }

    # The view alone in a wrapper whose ports carry its pins' names.
    set names {}
    set declarations {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port      [$ports next]
        set direction [sta::liberty_port_direction $port]
        if {$direction ni {input output}} continue
        set name [$port bus_name]
        if {[regexp {^(\w+)(\[\d+:\d+\])$} $name -> base range]} {
            lappend declarations "    $direction $range $base;"
        } else {
            set base $name
            lappend declarations "    $direction $base;"
        }
        lappend names $base
    }
    file mkdir $::env(WORK)
    set wrapper [file join $::env(WORK) ${level}_offset.v]
    set channel [open $wrapper w]
    puts $channel "module ${level}_offset ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    $level u_view ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${level}_offset
} else {
    fail "ROLE is flat or view, not $role"
}

source $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Output slacks
# ----------------------------------------------------------------------------

# Each output with the clock of its worst path, so that a level with two
# clocks is aligned one clock at a time.
set channel [open $::env(OUT) w]
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {![string is double -strict $slack] || abs($slack) >= 1e6} continue
    set clock [[lindex [find_timing_paths -to $port -path_delay max] 0] target_clk]
    if {$clock eq "NULL" || $clock eq ""} continue
    puts $channel "[get_full_name $port]\t$slack\t[get_name $clock]"
}
close $channel
puts "view_clock_offset: $role: $::env(OUT)"
