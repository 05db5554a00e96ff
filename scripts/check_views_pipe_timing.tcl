# ============================================================================
# check_views_pipe_timing.tcl
# Pipe timing view against the pipe's sign-off
# ============================================================================
#
# Usage: VIEW_LIB=tmu_pipe_CORNER.lib CELL_LIB=sg13g2_stdcell_CORNER.lib
#        VIEW_SDC=tmu_pipe_MODE_CORNER.sdc SIGNOFF_DIR=RUN MODE=func
#        CORNER=slow_1p08V_125C WORK=DIR  sta -no_init -exit scripts/check_views_pipe_timing.tcl

proc fail {message} {
    puts "check_views_pipe: FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc input_file {name} {
    set path [input $name]
    if {![file readable $path] || [file size $path] == 0} {
        fail "$name: missing or empty $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Tolerances
# ----------------------------------------------------------------------------

# A view may be pessimistic, because that costs the top margin but hides no
# violation. It must never be optimistic by more than 10 ps, which is under
# a tenth of the top's worst setup and hold slack and above the few ps that
# table interpolation and the wrapper's port nets account for.
set optimistic_ns 0.010

# The top balances its tree on the view's insertion, so that figure may
# differ from the pipe's latest register arrival by the 5% derate.
set insertion_part 0.05

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set view_lib    [input_file VIEW_LIB]
set cell_lib    [input_file CELL_LIB]
set view_sdc    [input_file VIEW_SDC]
set signoff_dir [input SIGNOFF_DIR]
set mode        [input MODE]
set corner      [input CORNER]
set work        [input WORK]
set label       "$mode/$corner"

# The hand-off SDC must read in a plain session, without the sign-off
# command's helper.
set handle [open $view_sdc]
set sdc_text [read $handle]
close $handle
if {[regexp -line {^.*(signoff/sdc\.tcl|at_mean_arrival|mean_clock_arrival|-reference_pin).*$} $sdc_text line]} {
    fail "$label: $view_sdc needs the sign-off command's helper: [string trim $line]"
}

set facts_path [file join $signoff_dir timing $mode $corner sta.tsv]
if {![file readable $facts_path] || [file size $facts_path] == 0} {
    fail "$label: missing or empty $facts_path"
}

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

# Each slack row holds the worst path to one endpoint and its startpoint.
set signoff_slack {}
set latest_sink ""
set handle [open $facts_path]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        slack {
            lassign $fields - - type - value endpoint startpoint
            lappend signoff_slack [list $type $value $endpoint $startpoint]
        }
        sink {
            set time [lindex $fields 3]
            if {$latest_sink eq "" || $time > $latest_sink} {
                set latest_sink $time
            }
        }
    }
}
close $handle
if {![llength $signoff_slack] || $latest_sink eq ""} {
    fail "$label: $facts_path holds no slack or clock sink rows"
}

# ----------------------------------------------------------------------------
# View in a wrapper
# ----------------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $view_lib
set view_cell [lindex [get_lib_cells -quiet */tmu_pipe] 0]
if {$view_cell eq ""} {
    fail "$label: $view_lib holds no cell tmu_pipe"
}

set names {}
set declarations {}
set ports [$view_cell liberty_port_iterator]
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

file mkdir $work
set wrapper [file join $work tmu_pipe_context.v]
set handle [open $wrapper w]
puts $handle "module tmu_pipe_context ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "    tmu_pipe u_pipe ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design tmu_pipe_context

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# The hand-off SDC of the mode and corner gives every budget from the ideal
# edge, so it reads without the sign-off command's helper.
source $view_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Each port is held to the worst slack that the sign-off recorded for it,
# in a mode where the sign-off timed its group. The record holds the worst
# path of each endpoint, so an input port may show a higher slack there than
# its true worst, which errs to the view's side. The reset input's recovery
# and removal checks become setup and hold arcs in the view.
set groups {
    inputs       start {in_* ld_*}   {setup hold}
    reset        start {core_rst_n}  {recovery removal}
    scan_inputs  start {scan_in*}    {setup hold}
    outputs      end   {out_*}       {{output setup} {output hold}}
    scan_outputs end   {scan_out*}   {{output setup} {output hold}}
}

set failures {}
set compared 0

foreach {group end patterns types} $groups {
    foreach type $types side {max min} check {setup hold} {
        set recorded {}
        foreach row $signoff_slack {
            lassign $row row_type value endpoint startpoint
            if {$row_type ne $type} continue
            set port [expr {$end eq "start" ? $startpoint : $endpoint}]
            if {![matches $patterns $port]} continue
            if {![dict exists $recorded $port] || $value < [dict get $recorded $port]} {
                dict set recorded $port $value
            }
        }
        if {![dict size $recorded]} {
            puts "check_views_pipe: $label: $group $check: not timed by the sign-off in this mode"
            continue
        }

        set view_worst    ""
        set signoff_worst ""
        set largest       ""
        set unmatched     {}
        dict for {port figure} $recorded {
            set object [get_ports -quiet $port]
            set value  [expr {[llength $object] == 1 ? [get_property $object slack_$side] : ""}]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                lappend unmatched $port
                continue
            }
            if {$view_worst eq "" || $value < $view_worst} {
                set view_worst $value
                set view_port  $port
            }
            if {$signoff_worst eq "" || $figure < $signoff_worst} {
                set signoff_worst $figure
                set signoff_port  $port
            }
            set difference [expr {$value - $figure}]
            if {$largest eq "" || $difference > $largest} {
                set largest      $difference
                set largest_port $port
            }
        }
        if {[llength $unmatched]} {
            lappend failures "$group $check: [llength $unmatched] ports that the sign-off timed have no arc in the view, first [lindex $unmatched 0]"
        }
        if {$view_worst eq ""} continue

        incr compared
        set verdict ok
        if {$largest > $optimistic_ns} {
            set verdict FAIL
            lappend failures [format "%s %s: at %s the view is %.4f ns above the sign-off" \
                $group $check $largest_port $largest]
        }
        puts [format "check_views_pipe: %s: %-12s %-5s %3d ports  worst view %8.4f (%s)  sign-off %8.4f (%s)  largest view excess %+.4f ns (%s)  %s" \
            $label $group $check [dict size $recorded] $view_worst $view_port $signoff_worst $signoff_port \
            $largest $largest_port $verdict]
    }
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# The view's latest insertion is the clock pin's arrival plus its
# max_clock_tree_path, midway between early and late as the sign-off
# records its sinks.
with_output_to_variable latency_text { report_clock_latency -include_internal_latency -digits 6 }
set network {}
set internal {}
foreach line [split [lindex [split $latency_text >] 1] \n] {
    if {[regexp {^\s*([-0-9.]+)\s+network latency} $line -> value]} {
        lappend network $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+internal clock latency} $line -> low high]} {
        set internal $high
    }
}
if {[llength $network] < 2 || $internal eq ""} {
    fail "$label: no internal clock latency at the view's clock pin"
}
set view_latest [expr {([lindex $network 0] + [lindex $network 1]) / 2 + $internal}]
set difference  [expr {$view_latest - $latest_sink}]
set verdict ok
if {abs($difference) > $insertion_part * $latest_sink} {
    set verdict FAIL
    lappend failures [format "insertion: view %.4f ns against the sign-off's latest register %.4f ns" \
        $view_latest $latest_sink]
}
puts [format "check_views_pipe: %s: %-12s       view %8.4f  sign-off %8.4f (latest register)  difference %+.4f ns  %s" \
    $label insertion $view_latest $latest_sink $difference $verdict]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$compared == 0} {
    lappend failures "no port group was compared"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "check_views_pipe: FAIL: $label: $failure"
    }
    exit 1
}
puts "check_views_pipe: $label: PASS"
