# ============================================================================
# layers.tcl
# Pixel pipe signal routing layers
# ============================================================================

# Signals stay on Metal1 to Metal5, so the top keeps TopMetal1 and TopMetal2
# over the pipe for its own wires and grid.
set_routing_layers -signal Metal1-Metal5
