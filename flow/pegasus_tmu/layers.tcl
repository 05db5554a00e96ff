# ============================================================================
# layers.tcl
# Top signal routing layers
# ============================================================================

# Signals run up to TopMetal1, and TopMetal2 is left to the power grid.
set_routing_layers -signal Metal2-TopMetal1
