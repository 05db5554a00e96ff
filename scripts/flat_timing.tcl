# ============================================================================
# flat_timing.tcl
# Flat setup and hold across both levels
# ============================================================================

proc fail {message} {
    if {[info exists ::label]} {
        set message "$::label: $message"
    }
    puts "flat_timing: FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

proc input_files {name} {
    set paths [input $name]
    foreach path $paths {
        if {![file readable $path] || [file size $path] == 0} {
            fail "$name: missing or empty $path"
        }
    }
    return $paths
}

# ----------------------------------------------------------------------------
# Inputs, one mode and corner a session
# ----------------------------------------------------------------------------

set mode         [input FLAT_MODE]
set corner       [input FLAT_CORNER]
set label        "$mode/$corner"
set sdc          [input_files FLAT_SDC]
set top_netlist  [input_files FLAT_TOP_NETLIST]
set pipe_netlist [input_files FLAT_PIPE_NETLIST]
set pipes        [input FLAT_PIPES]
set lefs         [input_files FLAT_LEFS]
set libs         [input_files FLAT_LIBS]
set parasitics   [input FLAT_PARASITICS]

set_thread_count 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

# The pipe is read as a netlist, so the top's instances link to its gates
# and no timing view of the pipe takes part.
read_verilog $pipe_netlist
read_verilog $top_netlist
link_design -hier pegasus_tmu

foreach pipe $pipes {
    if {[llength [get_cells -quiet $pipe/*]] == 0} {
        fail "$pipe holds no cells: the pipe did not link as a netlist"
    }
}
puts "flat_timing: $label: [llength [get_cells -hierarchical *]] cells, pipes $pipes"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$parasitics eq "spef"} {
    set top_spef  [input_files FLAT_TOP_SPEF]
    set pipe_spef [input_files FLAT_PIPE_SPEF]
    read_spef $top_spef
    foreach pipe $pipes {
        read_spef -path $pipe $pipe_spef
    }
} elseif {$parasitics eq "none"} {
    puts "flat_timing: $label: no parasitics, so the figures are estimates"
} else {
    fail "FLAT_PARASITICS is $parasitics, not spef or none"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# With extracted parasitics the layout has its clock trees, so the clocks
# are propagated and the port budgets count from the mean clock arrival.
set clock_tree_built [expr {$parasitics eq "spef"}]
read_sdc $sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}

# A driver with no load has no wire to annotate; such drivers are listed
# but do not fail the check.
if {$parasitics eq "spef"} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    puts $text
    set unannotated 0
    foreach {line count} [regexp -all -inline -line {^\s*Found (\d+) .*unannotated} $text] {
        incr unannotated $count
    }
    set loaded {}
    set idle {}
    foreach {line pin_name} [regexp -all -inline -line {^\s+(\S+)\s*$} $text] {
        set loads 0
        set object [expr {[string first / $pin_name] >= 0 ? [get_pins $pin_name] : [get_ports $pin_name]}]
        foreach net [get_nets -quiet -of_objects $object] {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        lappend [expr {$loads ? "loaded" : "idle"}] $pin_name
    }
    if {![regexp -line {^\s*Found \d+ .*unannotated} $text]} {
        lappend failures "no unannotated count in report_parasitic_annotation"
    } elseif {[llength $loaded] + [llength $idle] != $unannotated} {
        lappend failures "$unannotated unannotated drivers, [expr {[llength $loaded] + [llength $idle]}] of them listed"
    } elseif {[llength $loaded]} {
        lappend failures "[llength $loaded] unannotated drivers with loads, such as [lindex $loaded 0]"
    }
    if {[llength $idle]} {
        puts "flat_timing: $mode/$corner: [llength $idle] unannotated drivers without a load: $idle"
    }
}

# An input port without load is listed as an unconstrained endpoint once
# its input delay has a reference pin, although it ends no path (the ignored
# span beat bits, for example), so input ports are counted apart.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set listed 0
foreach {line count} [regexp -all -inline -line {There (?:is|are) (\d+) unconstrained endpoints?} $text] {
    incr listed $count
}
set unconstrained {}
set listed_inputs {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        lappend listed_inputs $name
    } else {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained] + [llength $listed_inputs] != $listed} {
    lappend failures "check_setup listed $listed unconstrained endpoints but [expr {[llength $unconstrained] + [llength $listed_inputs]}] were read"
}
puts "flat_timing: $label: [llength $unconstrained] unconstrained endpoints, [llength $listed_inputs] input ports listed, which end no path"
if {[llength $unconstrained] > 0} {
    puts [join [lrange $unconstrained 0 19] "\n"]
    lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
        fail "slack is not a number ($value)"
    }
    if {abs($value) > 1e6} {
        fail "no constrained path ($value)"
    }
}

puts [format "flat_timing: %-12s setup WNS %8.3f ns  TNS %10.3f ns" $label $setup_wns $setup_tns]
puts [format "flat_timing: %-12s hold  WNS %8.3f ns  TNS %10.3f ns" $label $hold_wns $hold_tns]

if {$setup_wns < 0} {
    lappend failures [format "setup WNS %.3f ns" $setup_wns]
    report_checks -path_delay max -group_path_count 3 -digits 3
}
if {$hold_wns < 0} {
    lappend failures [format "hold WNS %.3f ns" $hold_wns]
    report_checks -path_delay min -group_path_count 3 -digits 3
}

if {[llength $failures]} {
    fail [join $failures {, }]
}
puts "flat_timing: $label: PASS"
