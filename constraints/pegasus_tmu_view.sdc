# ============================================================================
# pegasus_tmu_view.sdc
# Additions for the top's own timing view
# ============================================================================

# Appended to each corner's layout constraints of the mode func when the
# timing view is written, and read nowhere else.

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a
# synchronizer, and their bound ignores clock latency, which a view's arcs
# cannot. The view carries no arc from them, and the hand-off constraints
# carry the bound as the sign-off states it.
foreach reset_port {core_rst_n fabric_rst_n} {
    set_disable_timing [get_pins -of_objects [get_nets -of_objects [get_ports $reset_port]] -filter "direction == input"]
}
