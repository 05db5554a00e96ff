# ============================================================================
# write_handoff_sdc.tcl
# Mode constraints with port budgets as plain values
# ============================================================================
#
# Usage: NETLIST=final.v TOP=tmu_pipe CORNER=slow SPEF=LEVEL_slow.spef
#        SDC=constraints/LEVEL_MODE.sdc OUT=LEVEL_MODE_slow.sdc
#        [MACRO_LIBS=VIEW_CORNER.lib] sta -no_init -exit scripts/write_handoff_sdc.tcl

proc fail {message} {
    puts "write_handoff_sdc: FAIL: $message"
    exit 1
}

foreach name {NETLIST TOP SPEF SDC CORNER OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set sdc    $::env(SDC)
set out    $::env(OUT)
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

source flow/common/corners.tcl

read_liberty [cell_library $corner]
read_liberty [bank_library RM_IHPSG13_1P_256x64_c2_bm_bist $corner]
foreach library [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}] {
    read_liberty [string map [list CORNER $corner] $library]
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# The constraints run as written, helper and all, so that every budget
# finds its reference register as in the sign-off.
set clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference latency of each budget
# ----------------------------------------------------------------------------

# Each variable that holds a reference gets the arrival of the rising clock
# at its register, late for the maximum delays and early for the minimum.
set channel [open $sdc r]
set text [read $channel]
close $channel

set references {}
foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        fail "$name holds no reference pin: $words"
    }
    set pin [lindex $words $at+1]
    dict set references $name clock $clock
    dict set references $name pin   [get_full_name $pin]
    dict set references $name late  [get_property $pin arrival_max_rise]
    dict set references $name early [get_property $pin arrival_min_rise]
}
if {![dict size $references]} {
    fail "$sdc calls at_mean_arrival nowhere"
}

# ----------------------------------------------------------------------------
# Plain copy
# ----------------------------------------------------------------------------

# An input's budget adds the reference latency and an output's subtracts it.
# The source's own banner gives way to the header below.
set lines {}
set banner 1
foreach line [split [string trimright $text \n] \n] {
    if {$banner && [string match {#*} $line]} {
        continue
    }
    set banner 0
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        continue
    }
    # The grade's file is read once, and its values are written in place of
    # its variables, so that the hand-off SDC stands alone.
    if {[regexp {^\s*source\s+constraints/grade\.tcl\s*$} $line]} {
        if {[llength $lines] && [string match {# Period and budgets of the speed grade*} [lindex $lines end]]} {
            set lines [lrange $lines 0 end-1]
        }
        lappend lines "# Period and budgets of the $::grade MHz grade"
        continue
    }
    foreach {match name} [regexp -all -inline {\$::(\w+)} $line] {
        if {![info exists ::$name]} {
            fail "no value for $match in: $line"
        }
        set line [string map [list $match [set ::$name]] $line]
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set reference [dict get $references $name]
        lappend lines [format "# %s budgets count from %s, %.4f ns late and %.4f ns early (%s)" \
            $clock [dict get $reference pin] [dict get $reference late] [dict get $reference early] $corner]
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)(\s+.*)$} \
            $line -> indent command space name side value rest]} {
        if {![dict exists $references $name]} {
            fail "no reference for \$$name in: $line"
        }
        set reference [dict get $references $name]
        set latency [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set line [format "%s%s%s-clock %s -%s %.4f%s" $indent $command $space \
            [dict get $reference clock] $side [expr {$value + $sign * $latency}] $rest]
    }
    if {[regexp {at_mean_arrival|\{\*\}\$|reference_pin} $line]} {
        fail "line left with the helper: $line"
    }
    lappend lines $line
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set rule "# [string repeat = 76]"
set channel [open $out w]
puts $channel $rule
puts $channel "# [file tail $out]"
puts $channel "# [file rootname [file tail $sdc]] at the $corner corner, budgets as values"
puts $channel $rule
puts $channel "# Generated by scripts/write_handoff_sdc.tcl from $sdc"
puts $channel [join $lines \n]
close $channel
puts "write_handoff_sdc: $out: [dict size $references] references"
