# ============================================================================
# tmu_pipe_150.toml
# Release 2.0's pipe at the 150 MHz grade
# ============================================================================

include = [
    "signoff/tmu_pipe_150.limits.toml",
    "signoff/tmu_pipe_layout.toml",
]
design = "designs/tmu_pipe_150.json"

# The mode SDC files take the grade's period from constraints/grade.tcl.
[[mode]]
name = "func"
sdc  = ["constraints/tmu_pipe_func.sdc"]
vars = { GRADE = "150" }

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_pipe_shift.sdc"]
vars = { GRADE = "150" }

[[goal]]
figure = "setup_slack_ns"
min    = 0.0                       # setup met in every mode and corner
