# ============================================================================
# place.tcl
# Top placement with the pipes' timing view
# ============================================================================

# The pipes are timed by their own view, read before the shared stage opens
# the checkpoint.
read_liberty $::env(PIPE_LIB)

source flow/common/place.tcl
