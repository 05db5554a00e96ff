# ============================================================================
# pegasus_tmu.toml
# Release 2.0's top at the 137 MHz grade
# ============================================================================

include = [
    "signoff/pegasus_tmu.limits.toml",
    "signoff/pegasus_tmu_layout.toml",
    "signoff/pegasus_tmu_faults.toml",
]
design = "designs/pegasus_tmu.json"

# At about 105,000 cells flat and 7 mm2 the whole run needs more than the
# default time-outs; the kit's whole deck alone took 96 minutes (R09).
patience = 3

# The pipe with its spare cells: its hand-off views and its own sign-off run
# at the same grade, which the levels check reads.
[[macro]]
name   = "tmu_pipe"
lef    = "build/spare/tmu_pipe/views/tmu_pipe.lef"
gds    = "build/spare/tmu_pipe/views/tmu_pipe.gds"
lib    = { slow = "build/spare/tmu_pipe/views/tmu_pipe_slow.lib", typical = "build/spare/tmu_pipe/views/tmu_pipe_typ.lib", fast = "build/spare/tmu_pipe/views/tmu_pipe_fast.lib" }
report = "build/signoff/tmu_pipe/report.json"

# The mode SDC files take the grade's period and port budgets from
# constraints/grade.tcl.
[[mode]]
name = "func"
sdc  = ["constraints/pegasus_tmu_func.sdc"]
vars = { GRADE = "137" }

[[mode]]
name = "shift"
sdc  = ["constraints/pegasus_tmu_shift.sdc"]
vars = { GRADE = "137" }

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.20                      # release 1.4's top margin at 137 MHz
