# ============================================================================
# check_views_top_timing.tcl
# Top hand-off views against the top's sign-off
# ============================================================================
#
# Usage: TOP_NETLIST=pegasus_tmu.v TOP_SPEF=pegasus_tmu_CORNER.spef
#        PIPE_LIB=tmu_pipe_CORNER.lib CELL_LIB=sg13g2_stdcell_CORNER.lib
#        TOP_SDC=pegasus_tmu_MODE_CORNER.sdc SIGNOFF_DIR=RUN MODE=func
#        CORNER=slow_1p08V_125C  sta -no_init -exit scripts/check_views_top_timing.tcl

package require json

proc fail {message} {
    if {[info exists ::label]} {
        set message "$::label: $message"
    }
    puts "check_views_top: FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

proc input_file {name} {
    set path [input $name]
    if {![file readable $path] || [file size $path] == 0} {
        fail "$name: missing or empty $path"
    }
    return $path
}

# The views must give the sign-off's worst slack to within 1%.
set tolerance_part 0.01

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode        [input MODE]
set corner      [input CORNER]
set label       "$mode/$corner"
set top_netlist [input_file TOP_NETLIST]
set top_spef    [input_file TOP_SPEF]
set pipe_lib    [input_file PIPE_LIB]
set cell_lib    [input_file CELL_LIB]
set top_sdc     [input_file TOP_SDC]
set signoff_dir [input SIGNOFF_DIR]

# The hand-off SDC must read in a plain session, without the sign-off
# command's helper.
set handle [open $top_sdc]
set sdc_text [read $handle]
close $handle
if {[regexp -line {^.*(signoff/sdc\.tcl|at_mean_arrival|mean_clock_arrival|-reference_pin).*$} $sdc_text line]} {
    fail "$top_sdc needs the sign-off command's helper: [string trim $line]"
}

set report_path [file join $signoff_dir report.json]
if {![file readable $report_path]} {
    fail "missing $report_path"
}
set handle [open $report_path]
set report [json::json2dict [read $handle]]
close $handle

set signoff {}
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${corner}_ns
    if {![dict exists $report figures $key]} {
        fail "$report_path has no figure $key"
    }
    dict set signoff $side [dict get $report figures $key]
}

# ----------------------------------------------------------------------------
# Flat top, pipes as Liberty cells
# ----------------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $pipe_lib
read_verilog $top_netlist
link_design pegasus_tmu

set pipes [get_cells -quiet -filter "ref_name == tmu_pipe" *]
if {[llength $pipes] != 4} {
    fail "[llength $pipes] instances of the pipe's timing view, not 4"
}
foreach pipe $pipes {
    if {[llength [get_cells -quiet [get_full_name $pipe]/*]] > 0} {
        fail "[get_full_name $pipe] linked as a netlist, not as the pipe's timing view"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $top_spef

# An input port that nothing reads has no wire, so the extraction writes no
# net for it. Such drivers are listed, and only a driver with a load fails.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp -line {^\s*Found (\d+) .*unannotated} $text -> unannotated]} {
    fail "no unannotated count in report_parasitic_annotation"
}
set loaded {}
set idle {}
foreach {line name} [regexp -all -inline -line {^\s+(\S+)\s*$} $text] {
    set nets [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects [get_pins -quiet $name]] : [get_nets -quiet $name]}]
    set loads 0
    foreach net $nets {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    lappend [expr {$loads ? "loaded" : "idle"}] $name
}
if {[llength $loaded] + [llength $idle] != $unannotated} {
    fail "$unannotated unannotated drivers, [expr {[llength $loaded] + [llength $idle]}] of them listed"
}
if {[llength $loaded]} {
    puts $text
    fail "[llength $loaded] unannotated drivers with loads in $top_spef, such as [lindex $loaded 0]"
}
if {[llength $idle]} {
    puts "check_views_top: $label: [llength $idle] unannotated drivers without a load, such as [lindex $idle 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

source $top_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst slack against the sign-off
# ----------------------------------------------------------------------------

set failures {}
foreach side {setup hold} limit {max min} {
    set view [worst_slack -$limit]
    if {![string is double -strict $view] || abs($view) > 1e6} {
        fail "$side: no constrained path ($view)"
    }
    set figure     [dict get $signoff $side]
    set difference [expr {$view - $figure}]
    set allowed    [expr {$tolerance_part * abs($figure)}]
    set verdict ok
    if {abs($difference) > $allowed} {
        set verdict FAIL
        lappend failures [format "%s WNS %.4f ns against the sign-off's %.4f ns (%+.4f, allowed %.4f)" \
            $side $view $figure $difference $allowed]
        report_checks -path_delay $limit -digits 4
    }
    puts [format "check_views_top: %s: %-5s WNS views %8.4f ns  sign-off %8.4f ns  difference %+.4f ns  %s" \
        $label $side $view $figure $difference $verdict]
}

if {[llength $failures]} {
    fail [join $failures {, }]
}
puts "check_views_top: $label: PASS"
