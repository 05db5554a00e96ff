# ============================================================================
# tmu_pipe_layout.toml
# Release 2.0's pipe layout, shared by the configurations of both grades
# ============================================================================

# tmu_pipe.toml signs the layout off at 137 MHz and tmu_pipe_150.toml at
# 150 MHz. Both include this file, so that they judge the same files.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The pipe with its spare cells, read as DEF, and the synthesis of the RTL,
# whose function it keeps.
[files]
synth = "build/tmu_pipe/synth/tmu_pipe.v"
def   = "build/spare/tmu_pipe/final.def"
gds   = "build/spare/tmu_pipe/tmu_pipe.gds"

# ----------------------------------------------------------------------------
# Spare cells on the routed pipe
# ----------------------------------------------------------------------------

[frozen]
start  = "build/tmu_pipe/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
reason = "the spare stage adds spare cell groups on free sites of the routed pipe, for metal-only changes after the base-layer tape-out, and changes nothing else"
except = [
    # Spare cells and their tie cells, with open outputs and tied inputs
    "spare_*",
]

# The pipe's inputs leave a register stage of the top beside its west edge,
# and its outputs enter a return FIFO beside its east edge. The budget is
# the same at both grades: the top's wire across the channel does not get
# shorter with the period.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Targets of the layout at both grades
# ----------------------------------------------------------------------------

[[goal]]
figure = "hold_slack_ns"
min    = 0.0                       # hold met in every mode and corner

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "placed_cells"

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# Activity for power comes from the bench's sustained workload.
[power]
workload = "test=workload"
