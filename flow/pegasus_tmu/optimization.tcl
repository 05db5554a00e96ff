# ============================================================================
# optimization.tcl
# Top repair settings
# ============================================================================

# The spines fill 45% and 60% of their rows, so cell area is cheap against
# slack on span setup's one-cycle paths: repair may spend up to 20% of area
# for 1% of the period, where its default weighs 2.5% against it.
set_opt_config -area_per_period 20

# Span setup's one-cycle paths end within 0.1 to 0.5 ns of the period, by
# the draw of global placement, where the normal effort's repair leaves
# them (R29); the higher effort searches further in every repair.
repair_effort_high
