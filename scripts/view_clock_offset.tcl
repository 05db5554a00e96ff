# ============================================================================
# view_clock_offset.tcl
# Output slacks of the pipe, flat or through its view
# ============================================================================
#
# Usage: ROLE=flat NETLIST=final.v SPEF=tmu_pipe_CORNER.spef
#        ROLE=view VIEW_LIB=tmu_pipe_CORNER.lib WORK=DIR
#        and CORNER=slow SDC=tmu_pipe_func_CORNER.sdc OUT=FILE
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

source flow/common/corners.tcl
read_liberty [cell_library $corner]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$role eq "flat"} {
    read_liberty [bank_library RM_IHPSG13_1P_256x64_c2_bm_bist $corner]
    read_verilog $::env(NETLIST)
    link_design tmu_pipe
    read_spef $::env(SPEF)
} elseif {$role eq "view"} {
    read_liberty $::env(VIEW_LIB)
    set cell [lindex [get_lib_cells -quiet */tmu_pipe] 0]
    if {$cell eq ""} {
        fail "$::env(VIEW_LIB) holds no cell tmu_pipe"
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
    set wrapper [file join $::env(WORK) tmu_pipe_offset.v]
    set channel [open $wrapper w]
    puts $channel "module tmu_pipe_offset ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    tmu_pipe u_pipe ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design tmu_pipe_offset
} else {
    fail "ROLE is flat or view, not $role"
}

source $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Output slacks
# ----------------------------------------------------------------------------

set channel [open $::env(OUT) w]
foreach port [get_ports -quiet {out_* scan_out*}] {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        puts $channel "[get_full_name $port]\t$slack"
    }
}
close $channel
puts "view_clock_offset: $role: $::env(OUT)"
