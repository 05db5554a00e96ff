# ============================================================================
# grade.tcl
# Clock period and core_clk port budgets of each speed grade
# ============================================================================

# The mode SDC files of both levels source this file, so that one set of
# constraints serves both grades. The grade comes from the Tcl variable
# GRADE, or else from the environment variable of that name: 137 for the
# 137 MHz part, 150 for the 150 MHz part. A run that names no grade, or
# another one, stops here rather than timing against a guessed clock.
#
# At 150 MHz each core_clk port keeps the share of the period that it has
# at 137 MHz (specification, section Speed grades). fabric_clk, the mode
# shift and the pipe's own port budgets are the same at both grades.

if {[info exists ::GRADE]} {
    set ::grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set ::grade $::env(GRADE)
} else {
    error "grade.tcl: GRADE is not set; give 137 or 150"
}

switch -exact -- $::grade {
    137 {
        # core_clk period, ns
        set ::core_period 7.299
        # Budget outside the top at each core_clk port group, ns
        set ::span_budget 4.75
        set ::pix_budget  3.3
        set ::axi_budget  2.9
    }
    150 {
        # 4.75 ns is 65.08% of 7.299 ns, so the span ports' share at 6.667 ns
        # is 4.339 ns; the sign-off limits round it to 4.334 ns (65%), which
        # would give the top 5 ps more than its share.
        set ::core_period 6.667
        set ::span_budget 4.339
        set ::pix_budget  3.014
        set ::axi_budget  2.649
    }
    default {
        error "grade.tcl: GRADE is '$::grade'; give 137 or 150"
    }
}
