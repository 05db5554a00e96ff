include = "signoff/tmu_pipe.limits.toml"
design = "designs/tmu_pipe.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The router's databases are read as DEF.
[files]
synth = "build/tmu_pipe/synth/tmu_pipe.v"
def   = "build/tmu_pipe/final.def"
gds   = "build/tmu_pipe/tmu_pipe.gds"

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

# Activity for power comes from the bench's sustained workload.
[power]
workload = "test=workload"
