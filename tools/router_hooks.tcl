# ============================================================================
# router_hooks.tcl
# The router's own commands beside OpenROAD's, for the layout scripts
# ============================================================================

# tools.mk exports this file as ROUTER_HOOKS, and flow/common/libraries.tcl
# sources it in every layout stage. The layout scripts call only the
# procedures below, so that they keep to OpenROAD's commands.

# Repair at high effort: every later repair_design and repair_timing of the
# session searches further (laypnr's set_effort).
proc repair_effort_high {} {
    set_effort high
}

# A trial that can be taken back whole, with its wiring and parasitics
# (laypnr's begin_trial and end_trial).
proc trial_begin {} {
    begin_trial
}

proc trial_undo {} {
    end_trial -undo
}

proc trial_keep {} {
    end_trial -keep
}
