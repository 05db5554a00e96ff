include = "signoff/pegasus_tmu.limits.toml"
design = "designs/pegasus_tmu.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The pipe's views come from the placed pipe that the top's flow builds.
[[macro]]
name = "tmu_pipe"
lef  = "build/pipe_for_top/views/tmu_pipe.lef"
lib  = { slow = "build/pipe_for_top/views/tmu_pipe_slow.lib", typical = "build/pipe_for_top/views/tmu_pipe_typ.lib", fast = "build/pipe_for_top/views/tmu_pipe_fast.lib" }

[files]
synth = "build/pegasus_tmu/synth/pegasus_tmu.v"
def   = "build/pegasus_tmu/placed.def"

[[mode]]
name = "func"
sdc  = ["constraints/pegasus_tmu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pegasus_tmu_shift.sdc"]

# Budgets that the specification leaves to the implementation: the scan
# ports in the mode func, and every port in the mode shift at a quarter of
# the 40 ns tester period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
