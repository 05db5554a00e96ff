# ============================================================================
# check_views_top_liberty.tcl
# Top timing view against the top's sign-off
# ============================================================================
#
# Usage: VIEW_LIB=pegasus_tmu_CORNER.lib CELL_LIB=sg13g2_stdcell_CORNER.lib
#        VIEW_SDC=pegasus_tmu_MODE_CORNER.sdc SIGNOFF_SDC=constraints/pegasus_tmu_MODE.sdc
#        SIGNOFF_DIR=RUN MODE=func CORNER=slow_1p08V_125C WORK=DIR
#        sta -no_init -exit scripts/check_views_top_liberty.tcl

proc fail {message} {
    if {[info exists ::label]} {
        set message "$::label: $message"
    }
    puts "check_views_top_liberty: FAIL: $message"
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

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Tolerances
# ----------------------------------------------------------------------------

# The same figures as for the pipe's view. A view may be pessimistic, which
# costs the integration margin but hides no violation. It must never be
# optimistic by more than 10 ps at a port, and its insertion of each clock
# may differ from the latest register by the 5% derate.
set optimistic_ns  0.010
set insertion_part 0.05

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set view_lib    [input_file VIEW_LIB]
set cell_lib    [input_file CELL_LIB]
set view_sdc    [input_file VIEW_SDC]
set signoff_sdc [input_file SIGNOFF_SDC]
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
    fail "$view_sdc needs the sign-off command's helper: [string trim $line]"
}

set facts_path [file join $signoff_dir timing $mode $corner sta.tsv]
if {![file readable $facts_path] || [file size $facts_path] == 0} {
    fail "missing or empty $facts_path"
}

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

# Each slack row holds the worst path to one endpoint and its startpoint.
# A startpoint without a hierarchy separator is a port.
set signoff_slack {}
set latest_sink {}
set handle [open $facts_path]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        slack {
            lassign $fields - side type end_port value endpoint startpoint
            lappend signoff_slack [list $side $type $value \
                [expr {$end_port ? $endpoint : ""}] \
                [expr {[string first / $startpoint] < 0 ? $startpoint : ""}]]
        }
        sink {
            lassign $fields - clock - time
            if {![dict exists $latest_sink $clock] || $time > [dict get $latest_sink $clock]} {
                dict set latest_sink $clock $time
            }
        }
    }
}
close $handle
if {![llength $signoff_slack] || ![dict size $latest_sink]} {
    fail "$facts_path holds no slack or clock sink rows"
}

# ----------------------------------------------------------------------------
# View in a wrapper
# ----------------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $view_lib
set view_cell [lindex [get_lib_cells -quiet */pegasus_tmu] 0]
if {$view_cell eq ""} {
    fail "$view_lib holds no cell pegasus_tmu"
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
set wrapper [file join $work pegasus_tmu_context.v]
set handle [open $wrapper w]
puts $handle "module pegasus_tmu_context ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "    pegasus_tmu u_top ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design pegasus_tmu_context

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

source $view_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# A port's slack through the view is its worst over every check behind it,
# so each side takes the worst sign-off row of any type that starts (inputs)
# or ends (outputs) at the port. The reset inputs' recovery and removal
# checks count on the setup and hold sides. The record holds the worst path
# of each endpoint only, so an input may show a higher slack there than its
# true worst, which errs to the view's side.
# The reset ports are asynchronous: their bound lies in the hand-off SDC
# and not in the view (specification, section 12.6), so the resets group
# is checked apart below.
set reset_ports {core_rst_n fabric_rst_n}
set groups {
    span_inputs  start {span_valid span_data*}
    pix_inputs   start {pix_ready}
    axi_inputs   start {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast}
    ahb_inputs   start {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
    scan_inputs  start {scan_in*}
    resets       start {core_rst_n fabric_rst_n}
    span_outputs end   {span_ready}
    pix_outputs  end   {pix_valid pix_data* pix_mask* pix_end}
    axi_outputs  end   {axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arprot* axi_arcache* axi_rready}
    ahb_outputs  end   {ahb_hreadyout ahb_hresp ahb_hrdata*}
    scan_outputs end   {scan_out*}
}

set failures {}
set compared 0
set grouped  {}
set reset_bound {}

foreach {group end patterns} $groups {
    foreach side {max min} check {setup hold} {
        set recorded {}
        foreach row $signoff_slack {
            lassign $row row_side type value end_port start_port
            if {$row_side ne $side} continue
            set port [expr {$end eq "start" ? $start_port : $end_port}]
            if {$port eq "" || ![matches $patterns $port]} continue
            dict set grouped $end,$port 1
            if {$group eq "resets"} {
                if {![dict exists $reset_bound $port] || $value < [dict get $reset_bound $port]} {
                    dict set reset_bound $port $value
                }
                continue
            }
            if {![dict exists $recorded $port] || $value < [dict get $recorded $port]} {
                dict set recorded $port $value
            }
        }
        if {$group eq "resets"} continue
        if {![dict size $recorded]} {
            puts "check_views_top_liberty: $label: $group $check: not timed by the sign-off in this mode"
            continue
        }

        set view_worst    ""
        set signoff_worst ""
        set largest       ""
        set unmatched     {}
        set optimistic    {}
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
            if {$difference > $optimistic_ns} {
                lappend optimistic [list $port $value $figure $difference]
            }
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
        puts [format "check_views_top_liberty: %s: %-12s %-5s %3d ports  worst view %8.4f (%s)  sign-off %8.4f (%s)  largest view excess %+.4f ns (%s)  %s" \
            $label $group $check [dict size $recorded] $view_worst $view_port $signoff_worst $signoff_port \
            $largest $largest_port $verdict]

        # Every optimistic port is named with its figures, the worst five first.
        set optimistic [lsort -real -decreasing -index 3 $optimistic]
        foreach entry [lrange $optimistic 0 4] {
            lassign $entry port value figure difference
            puts [format "check_views_top_liberty: %s: %-12s %-5s   %-14s view %8.4f  sign-off %8.4f  excess %+.4f ns" \
                $label $group $check $port $value $figure $difference]
        }
        if {[llength $optimistic] > 5} {
            puts "check_views_top_liberty: $label: $group $check: [expr {[llength $optimistic] - 5}] more ports over $optimistic_ns ns"
        }
    }
}

# ----------------------------------------------------------------------------
# Reset bounds
# ----------------------------------------------------------------------------

# The view must hold no check arc at a reset port, and the hand-off SDC must
# bound each reset port exactly as the sign-off SDC does.
proc liberty_pin_block {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        return ""
    }
    set open [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text $start $index]
                }
            }
        }
    }
    return ""
}

proc reset_lines {text port} {
    set lines {}
    foreach line [split $text \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {[regexp "^set_\\w+ .*-from \\\[get_ports \\\{?$port\\\}?\\\]" $line]} {
            lappend lines $line
        }
    }
    return [lsort $lines]
}

set handle [open $view_lib]
set lib_text [read $handle]
close $handle
set handle [open $signoff_sdc]
set signoff_sdc_text [read $handle]
close $handle
# The repository's SDC reads the grade's period and budgets from
# constraints/grade.tcl, as variables, where the hand-off SDC holds their
# values: read them for the grade that GRADE names and compare the values.
if {[string match {*constraints/grade.tcl*} $signoff_sdc_text]} {
    if {[catch {source constraints/grade.tcl} message]} {
        fail "the sign-off SDC reads constraints/grade.tcl, which did not load: $message"
    }
    foreach {match name} [regexp -all -inline {\$::(\w+)} $signoff_sdc_text] {
        if {![info exists ::$name]} {
            fail "no value of $match from constraints/grade.tcl"
        }
        set signoff_sdc_text [string map [list $match [set ::$name]] $signoff_sdc_text]
    }
}
foreach port $reset_ports {
    set block [liberty_pin_block $lib_text $port]
    if {$block eq ""} {
        lappend failures "resets: no pin $port in $view_lib"
        continue
    }
    if {[regexp {timing_type\s*:\s*"?(\w+)} $block -> arc_type]} {
        lappend failures "resets: $port has a $arc_type arc in the view, which the bound in the hand-off SDC replaces"
    }
    if {[regexp "related_pin\\s*:\\s*\"$port\"" $lib_text]} {
        lappend failures "resets: an arc in the view starts at $port, which the bound in the hand-off SDC replaces"
    }
    set handoff_lines [reset_lines $sdc_text $port]
    set signoff_lines [reset_lines $signoff_sdc_text $port]
    if {![llength $signoff_lines]} {
        lappend failures "resets: the sign-off SDC $signoff_sdc has no bound from $port"
    } elseif {$handoff_lines ne $signoff_lines} {
        lappend failures "resets: the hand-off SDC bounds $port otherwise than the sign-off SDC: [join $handoff_lines {; }]"
    }
    if {[dict exists $reset_bound $port]} {
        puts [format "check_views_top_liberty: %s: resets       bound %-12s no arc in the view, hand-off SDC as sign-off (%d lines), sign-off slack %8.4f ns" \
            $label $port [llength $signoff_lines] [dict get $reset_bound $port]]
    } else {
        puts [format "check_views_top_liberty: %s: resets       bound %-12s no arc in the view, hand-off SDC as sign-off (%d lines), not timed in this mode" \
            $label $port [llength $signoff_lines]]
    }
}

# Every port that the sign-off timed must fall into a group.
set strays {}
foreach row $signoff_slack {
    lassign $row - - - end_port start_port
    foreach {end port} [list start $start_port end $end_port] {
        if {$port ne "" && ![dict exists $grouped $end,$port] && $port ni $strays} {
            lappend strays $port
        }
    }
}
if {[llength $strays]} {
    lappend failures "[llength $strays] ports timed by the sign-off are in no group, first [lindex $strays 0]"
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# The view's latest insertion of each clock is the clock pin's arrival plus
# its max_clock_tree_path, midway between early and late as the sign-off
# records its sinks.
dict for {clock signoff_latest} $latest_sink {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        lappend failures "insertion: the sign-off's clock $clock is not in $view_sdc"
        continue
    }
    with_output_to_variable latency_text [list report_clock_latency -clock $clock -include_internal_latency -digits 6]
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
        fail "no internal clock latency of $clock at the view's clock pin"
    }
    set view_latest [expr {([lindex $network 0] + [lindex $network 1]) / 2 + $internal}]
    set difference  [expr {$view_latest - $signoff_latest}]
    set verdict ok
    if {abs($difference) > $insertion_part * $signoff_latest} {
        set verdict FAIL
        lappend failures [format "%s insertion: view %.4f ns against the sign-off's latest register %.4f ns" \
            $clock $view_latest $signoff_latest]
    }
    puts [format "check_views_top_liberty: %s: %-12s       view %8.4f  sign-off %8.4f (latest register)  difference %+.4f ns  %s" \
        $label $clock $view_latest $signoff_latest $difference $verdict]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$compared == 0} {
    lappend failures "no port group was compared"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "check_views_top_liberty: FAIL: $label: $failure"
    }
    exit 1
}
puts "check_views_top_liberty: $label: PASS"
