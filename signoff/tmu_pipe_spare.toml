include = "signoff/tmu_pipe.limits.toml"
design = "designs/tmu_pipe.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The pipe with spare cells, read as DEF, and release 1.1's synthesis, whose
# function it keeps.
[files]
synth = "build/tmu_pipe/synth/tmu_pipe.v"
def   = "build/spare/tmu_pipe/final.def"
gds   = "build/spare/tmu_pipe/tmu_pipe.gds"

# ----------------------------------------------------------------------------
# Release 1.3 spare cells on release 1.1's routed pipe
# ----------------------------------------------------------------------------

[frozen]
start  = "build/tmu_pipe/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
reason = "release 1.3 adds spare cell groups on free sites of the routed pipe, for metal-only changes after the base-layer tape-out"
except = [
    # Spare cells and their tie cells, with open outputs and tied inputs
    "spare_*",
]

[[mode]]
name = "func"
sdc  = ["constraints/tmu_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_pipe_shift.sdc"]

# The pipe's inputs leave a register stage of the top beside its west edge,
# and its outputs enter a return FIFO beside its east edge.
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
# Targets of the spare stage
# ----------------------------------------------------------------------------

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.55                      # release 1.1's pipe at sign-off: +0.574 ns

[[goal]]
figure = "hold_slack_ns"
min    = 0.0                       # hold met in every mode and corner

[[goal]]
figure = "placed_cells"
max    = 22000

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
figure = "cells_added"
max    = 320                       # 1.5% of release 1.1's 21,485 placed cells

[[goal]]
figure = "nets_rerouted"

# Activity for power comes from the bench's sustained workload.
[power]
workload = "test=workload"
