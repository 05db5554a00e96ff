# ============================================================================
# tmu_pipe.toml
# Release 2.0's pipe at the 137 MHz grade
# ============================================================================

include = [
    "signoff/tmu_pipe.limits.toml",
    "signoff/tmu_pipe_layout.toml",
]
design = "designs/tmu_pipe.json"

# The mode SDC files take the grade's period from constraints/grade.tcl.
[[mode]]
name = "func"
sdc  = ["constraints/tmu_pipe_func.sdc"]
vars = { GRADE = "137" }

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_pipe_shift.sdc"]
vars = { GRADE = "137" }

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.55                      # release 1.4's pipe margin at 137 MHz
