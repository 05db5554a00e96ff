# ============================================================================
# fadd_paths.tcl
# SAT proof that both add forms agree
# ============================================================================

# PACKAGE names the float package, so that the bad case can read a broken copy.
yosys read_slang $::env(PACKAGE) tests/formal/fadd_paths.sv --top fadd_paths
yosys hierarchy -top fadd_paths
yosys proc
yosys flatten
yosys opt

# -verify stops with an error on a counterexample. The make rule also wants
# the success line, so that a time-out fails too.
yosys sat -prove split paths -verify -show-ports -timeout 600
