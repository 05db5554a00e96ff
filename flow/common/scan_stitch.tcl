# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, west to east
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------

set chain_inputs  {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set chain_inputs $index $bterm
    }
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set chain_outputs $index $bterm
    }
}
set chain_count [dict size $chain_inputs]
if {$chain_count == 0 || $chain_count != [dict size $chain_outputs]} {
    error "scan_stitch: $chain_count scan_in and [dict size $chain_outputs] scan_out ports"
}

set max_chain_length 1200

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Every scan flop must hang on core_clk; a chain never changes clock.
set clocked [dict create]
foreach cell [all_registers -clock core_clk -cells] {
    dict set clocked [get_full_name $cell] 1
}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {_sdfrbpq?_} [[$inst getMaster] getName]]} continue
    if {![dict exists $clocked [string map {\\ ""} [$inst getName]]]} {
        error "scan_stitch: [$inst getName] is not clocked by core_clk"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $max_chain_length} {
    error "scan_stitch: $flop_count flops exceed $chain_count chains of $max_chain_length"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops are dealt into horizontal bands of equal count, south to north,
# matched to the scan_in pins in the same order. Each band is walked west to
# east in columns, alternately up and down, to keep the chain's wire short.
set column_width [expr {round(25.0 * $dbu)}]
set bands_by_y [lsort -integer -index 2 $flops]
set band_size  [expr {int(ceil(double($flop_count) / $chain_count))}]

set pin_order [lsort -integer -index 1 [lmap {index bterm} $chain_inputs {
    list $index [lindex [$bterm getFirstPinLocation] 2]
}]]

set stitched 0
for {set band 0} {$band < $chain_count} {incr band} {
    set chain [lindex $pin_order $band 0]
    set members [lrange $bands_by_y [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set column [expr {$x / $column_width}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $x $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]]

    # Data enters at scan_in and leaves each flop from Q.
    set input_net [[dict get $chain_inputs $chain] getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block scan_in_$chain]
        [dict get $chain_inputs $chain] connect $input_net
    }
    set previous $input_net
    foreach entry $ordered {
        set inst [lindex $entry 3]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $net
        }
        set previous [$output getNet]
    }

    # The RTL ties scan_out low; the tie gives way to the chain's last flop.
    set output_port [dict get $chain_outputs $chain]
    set tied [$output_port getNet]
    $output_port disconnect
    $output_port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    incr stitched [llength $ordered]
    puts [format "scan: chain %d, %d flops, scan_in\[%d\] to scan_out\[%d\]" \
        $chain [llength $ordered] $chain $chain]
}
if {$stitched != $flop_count} {
    error "scan_stitch: stitched $stitched of $flop_count flops"
}

source flow/common/tie_cells.tcl
remove_idle_ties $block scan

save_stage $::env(STAGE_OUT)
