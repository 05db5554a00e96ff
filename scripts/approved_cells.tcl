# ============================================================================
# approved_cells.tcl
# Approved standard cells, derived from the library
# ============================================================================
#
# Usage: tclsh scripts/approved_cells.tcl LIBERTY OUTPUT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: approved_cells.tcl LIBERTY OUTPUT_DIR"
    exit 2
}
lassign $argv liberty output_dir

# ----------------------------------------------------------------------------
# Cells of the library
# ----------------------------------------------------------------------------

set channel [open $liberty r]
set text [read $channel]
close $channel

set names {}
set body [dict create]
set current ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set current $name
        lappend names $name
        dict set body $name ""
        continue
    }
    if {$current ne ""} {
        dict append body $current "$line\n"
    }
}
if {[llength $names] == 0} {
    puts stderr "approved_cells: no cell found in $liberty"
    exit 1
}

# ----------------------------------------------------------------------------
# Removal rules
# ----------------------------------------------------------------------------

# Each rule is a reason and a test on the cell's name and Liberty text. A
# cell is removed by the first rule that matches it and is kept otherwise.
proc removal_reason {name cell_text} {
    if {[regexp {three_state\s*:} $cell_text] || [regexp {_(ebufn|einvn)_} $name]} {
        return "tri-state buffer or inverter"
    }
    if {[regexp {\mlatch\s*\(} $cell_text] && ![regexp {clock_gating_integrated_cell} $cell_text]} {
        return "latch other than an integrated clock gate"
    }
    if {[regexp {_(lgcp|slgcp)_} $name]} {
        return ""
    }
    if {([regexp {\mff\s*\(} $cell_text] && [regexp {\mpreset\s*:} $cell_text]) || [regexp {_sdfbbp_} $name]} {
        return "flip-flop with asynchronous set"
    }
    if {[regexp {_mux4_} $name]} {
        return "four-input multiplexer"
    }
    if {[regexp {_(buf|inv)_16$} $name]} {
        return "16x buffer or inverter"
    }
    if {[regexp {_sighold$} $name]} {
        return "bus-hold cell"
    }
    return ""
}

set approved {}
set removed {}
foreach name $names {
    set reason [removal_reason $name [dict get $body $name]]
    if {$reason eq ""} {
        lappend approved $name
    } else {
        lappend removed [list $name $reason]
    }
}

# The integrated clock gates must survive, because the RTL instantiates one.
foreach gate {sg13g2_lgcp_1 sg13g2_slgcp_1} {
    if {$gate ni $approved} {
        puts stderr "approved_cells: $gate is missing from the approved list"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir $output_dir

set channel [open [file join $output_dir approved.txt] w]
puts $channel [join $approved "\n"]
close $channel

set channel [open [file join $output_dir dont_use.txt] w]
puts $channel [join [lmap entry $removed {lindex $entry 0}] "\n"]
close $channel

set channel [open [file join $output_dir removed.txt] w]
puts $channel [format "# %-22s %s" "cell" "reason"]
foreach entry $removed {
    puts $channel [format "%-24s %s" {*}$entry]
}
puts $channel "# source: [file normalize $liberty]"
close $channel

puts [format "approved_cells: %d cells in the library, %d approved, %d removed" \
    [llength $names] [llength $approved] [llength $removed]]
