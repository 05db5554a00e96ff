# ============================================================================
# corners.tcl
# Corner libraries and extraction scaling
# ============================================================================

# The layout platform's copies of the cell and bank Liberty, which sign-off
# times with. They differ from the kit's newer copies in some pin
# capacitances and timing tables, so the flow and the views read the same
# files as the sign-off does.
set timing_libs       $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set bank_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc cell_library {corner} {
    return $::timing_libs/sg13g2_stdcell_[dict get $::cell_corner_names $corner].lib
}

proc bank_library {bank corner} {
    return $::timing_libs/${bank}_[dict get $::bank_corner_names $corner].lib
}

# The extraction rules hold one model. Sign-off's extraction corners scale
# its capacitance by 1.12 at slow and 0.88 at fast, and keep resistance,
# so each corner's SPEF carries that scale in its capacitance unit.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_spef {path corner} {
    write_spef $path.nominal
    set channel [open $path.nominal r]
    set text [read $channel]
    close $channel
    set scale [dict get $::capacitance_scale $corner]
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
        error "write_corner_spef: no unit line *C_UNIT 1 PF in $path.nominal"
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    file delete $path.nominal
}
