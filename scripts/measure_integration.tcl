# ============================================================================
# measure_integration.tcl
# Outline, pins and port register clocks of a level
# ============================================================================
#
# Usage: MEASURE_DESIGN=final.odb|final.def [MEASURE_LEFS="TECH.lef ..."]
#        [MEASURE_VIEW_LEF=LEVEL.lef] [MEASURE_SDC=MODE.sdc MEASURE_MODE=func
#        MEASURE_CORNER=slow|typ|fast MEASURE_SPEF=FILE.spef
#        MEASURE_MACRO_LIBS="FILE.lib ..."] with the placer's Tcl shell or openroad

proc input {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set design_file [input MEASURE_DESIGN]
set sdc         [input MEASURE_SDC]
set mode        [input MEASURE_MODE func]
set corner      [input MEASURE_CORNER slow]
set spef        [input MEASURE_SPEF]
set macro_libs  [input MEASURE_MACRO_LIBS]
set view_lef    [input MEASURE_VIEW_LEF]
set bank_cell   RM_IHPSG13_1P_256x64_c2_bm_bist

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# One corner a session, so that a pin's early and late arrival are that
# corner's, with the libraries that the flow and sign-off time with.
source flow/common/corners.tcl

if {$sdc ne ""} {
    read_liberty [cell_library $corner]
    read_liberty [bank_library $bank_cell $corner]
    foreach lib $macro_libs {
        read_liberty $lib
    }
}

# A database carries its own abstracts, a DEF is read over MEASURE_LEFS.
if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    foreach lef [input MEASURE_LEFS] {
        read_lef $lef
    }
    read_def $design_file
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set level [$block getName]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc ns {value} {
    format %.3f $value
}

# Ports of each interface, in the order of the tables
set interfaces {
    tmu_pipe {
        "pixel input"  {in_*}
        "bank load"    {ld_*}
        "pixel output" {out_*}
        "scan input"   {scan_in*}
        "scan output"  {scan_out*}
    }
    pegasus_tmu {
        "span"         {span_*}
        "pixel"        {pix_*}
        "AXI4 read"    {axi_*}
        "AHB-Lite"     {ahb_*}
        "scan input"   {scan_in*}
        "scan output"  {scan_out*}
    }
}
if {![dict exists $interfaces $level]} {
    puts "measure_integration: no interfaces known for $level"
    exit 1
}
set level_interfaces [dict get $interfaces $level]

proc interface_of {port} {
    foreach {name patterns} $::level_interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $name
            }
        }
    }
    return [regsub {\[\d+\]$} $port ""]
}

proc table {title header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
    puts ""
    puts "measure_integration: $title"
    puts ""
    puts $rule
    puts [string trimright [format $format {*}$header]]
    puts $rule
    foreach row $rows {
        puts [string trimright [format $format {*}$row]]
    }
    puts $rule
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A DEF keeps no core area, so the rows' extent stands in for it there. Rows
# cut beside macros make that extent smaller than the floorplan's core.
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_name [expr {[file extension $design_file] eq ".odb" ? "core" : "rows"}]
set rows {}
foreach {name box} [list die $die $core_name $core] {
    lappend rows [list $level $name \
        [format %.2f [microns [$box xMin]]] [format %.2f [microns [$box yMin]]] \
        [format %.2f [microns [$box xMax]]] [format %.2f [microns [$box yMax]]] \
        [format %.2f [microns [$box dx]]] [format %.2f [microns [$box dy]]]]
}
table "$level outline (um)" {Level Area x0 y0 x1 y1 Width Height} $rows

# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------

# An edge is named by the die side that the pin shape touches. The position
# is the shape's centre along that edge.
proc edge_of {box} {
    set die $::die
    set gaps [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

set pins [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend unplaced $name
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge [edge_of $box]
    if {$edge in {west east}} {
        set along [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        set along [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set key [list [interface_of $name] $edge [[$box getTechLayer] getName]]
    dict lappend pins $key $along
}

set rows {}
foreach key [lsort -index 1 [dict keys $pins]] {
    lassign $key interface edge layer
    set places [lsort -real [dict get $pins $key]]
    lappend rows [list $edge $interface [llength $places] $layer \
        [format %.2f [lindex $places 0]] [format %.2f [lindex $places end]]]
}
table "$level signal pins (um along the edge, from the south or west corner)" \
    {Edge Interface Pins Layer From To} $rows
if {[llength $unplaced]} {
    puts "measure_integration: [llength $unplaced] ports without a pin shape: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set shapes [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box getDX] >= [$box getDY]} {
                set run horizontal
                set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                set span [list [microns [$box xMin]] [microns [$box xMax]]]
                set width [microns [$box getDY]]
            } else {
                set run vertical
                set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set span [list [microns [$box yMin]] [microns [$box yMax]]]
                set width [microns [$box getDX]]
            }
            dict lappend shapes [list $layer $run] [list $centre $width {*}$span]
        }
    }
    dict for {key straps} $shapes {
        lassign $key layer run
        set straps [lsort -real -index 0 $straps]
        set centres [lmap strap $straps {lindex $strap 0}]
        set widths  [lsort -unique -real [lmap strap $straps {format %.2f [lindex $strap 1]}]]
        set steps {}
        for {set index 1} {$index < [llength $centres]} {incr index} {
            lappend steps [format %.2f [expr {[lindex $centres $index] - [lindex $centres $index-1]}]]
        }
        set pitch -
        if {[llength $steps]} {
            set pitch [join [lsort -unique -real $steps] /]
        }
        set from [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 2}]]
        set to   [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 3}]]
        lappend rows [list $level [$bterm getName] $layer $run [llength $straps] [join $widths /] $pitch \
            [format %.2f [lindex $centres 0]] [format %.2f [lindex $centres end]] \
            [format "%.2f to %.2f" $from $to]]
    }
}
table "$level supply pins (um)" {Level Net Layer Run Straps Width Pitch First Last Extent} $rows

# ----------------------------------------------------------------------------
# Blockages of the abstract
# ----------------------------------------------------------------------------

# The delivered LEF is read as text, so the table shows what an integrator's
# router sees, not what the database holds.
if {$view_lef ne ""} {
    set channel [open $view_lef r]
    set text [read $channel]
    close $channel
    if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> lef_width lef_height]} {
        puts "measure_integration: no SIZE in $view_lef"
        exit 1
    }
    set obstructions [dict create]
    if {[regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> body]} {
        set layer ""
        foreach line [split $body "\n"] {
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
            if {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
                dict lappend obstructions $layer [expr {($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
    set rows {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {[dict exists $obstructions $name]} {
            set covered [expr {[tcl::mathop::+ {*}[dict get $obstructions $name]] / ($lef_width * $lef_height)}]
            lappend rows [list $name [format "%.1f%%" [expr {100 * min(1.0, $covered)}]]]
        } else {
            lappend rows [list $name "free"]
        }
    }
    table "[file tail $view_lef] obstructions, share of the $lef_width x $lef_height um outline" \
        {Layer Obstructed} $rows
}

if {$sdc eq ""} {
    exit 0
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef $spef

# Behind the tree, the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# A register's latency is the mean of its early and late arrival, which
# takes out the symmetric derates of the constraints. Macros, banks and
# clock gates are no sinks of the tree and are left out.
set sinks [dict create]
set arrivals [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        dict lappend sinks $clock_name $pin
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The registers that capture an input port or launch an output port, found
# from the timed paths of each interface's ports.
proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        return ""
    }
    if {[get_property $pin is_register_clock]} {
        return $pin
    }
    foreach other [get_pins -of_objects $cell] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

set port_registers [dict create]
foreach {interface patterns} $level_interfaces {
    set inputs  {}
    set outputs {}
    foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }

    set found {}
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [get_property $end endpoint_clock]
            set pin [register_clock_pin [get_property $end endpoint]]
            if {$clock ne "" && $pin ne ""} {
                lappend found [list [get_name $clock] [get_full_name $pin]]
            }
        }
    }
    if {[llength $outputs]} {
        foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
                         -endpoint_path_count 10000 -unique_paths_to_endpoint] {
            set clock [get_property $end startpoint_clock]
            set pin [register_clock_pin [get_property $end startpoint]]
            if {$clock ne "" && $pin ne ""} {
                lappend found [list [get_name $clock] [get_full_name $pin]]
            }
        }
    }
    foreach entry [lsort -unique $found] {
        lassign $entry clock pin
        dict lappend port_registers [list $clock $interface] $pin
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc spread {pins} {
    set values {}
    foreach pin $pins {
        if {[dict exists $::arrivals $pin]} {
            lappend values [dict get $::arrivals $pin]
        }
    }
    if {![llength $values]} {
        return {}
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set rows {}
foreach clock_name [dict keys $sinks] {
    set all_pins [lmap pin [dict get $sinks $clock_name] {get_full_name $pin}]
    lassign [spread $all_pins] count low high mean
    if {$count eq ""} continue
    lappend rows [list $clock_name $corner "all registers" $count [ns $low] [ns $high] [ns [expr {$high - $low}]] [ns $mean]]

    set every {}
    foreach {interface patterns} $level_interfaces {
        if {![dict exists $port_registers [list $clock_name $interface]]} continue
        set pins [dict get $port_registers [list $clock_name $interface]]
        lassign [spread $pins] count low high
        lappend every {*}$pins
        lappend rows [list $clock_name $corner $interface $count [ns $low] [ns $high] [ns [expr {$high - $low}]] ""]
    }
    if {![llength $every]} continue
    lassign [spread [lsort -unique $every]] count low high
    lappend rows [list $clock_name $corner "every port" $count [ns $low] [ns $high] [ns [expr {$high - $low}]] ""]
}
table "$level clock latency at the registers, mode $mode, corner $corner (ns)" \
    {Clock Corner Registers Count Min Max Skew Mean} $rows
