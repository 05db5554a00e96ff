# ============================================================================
# Makefile
# Build, test and sign-off entry points
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/pegasus_tmu.mk
include tools/checks.mk

LEVELS := tmu_pipe pegasus_tmu

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

.PHONY: all
all: cells place-tmu_pipe views-tmu_pipe place-pegasus_tmu

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The benches of both levels in the sign-off's own simulator set-up, then
# the design files' consistency.
.PHONY: test bench
test: bench

bench:
	signoff lock
	signoff run signoff/tmu_pipe.toml --only lock,design,bench --out $(BUILD)/signoff/bench/tmu_pipe
	signoff run signoff/pegasus_tmu.toml --only lock,design,bench --out $(BUILD)/signoff/bench/pegasus_tmu

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Benches, the pipe flow through global placement with equivalence, the
# early checks of both levels and the floorplan check.
.PHONY: ci early
ci: bench ci-tmu_pipe early check-floorplan check-floorplan-bad

early: $(PIPE_DIR)/placed.def $(TOP_SYNTH)/pegasus_tmu.v
	signoff run signoff/tmu_pipe.toml --early $(PIPE_DIR)/placed.def --out $(BUILD)/signoff/early/tmu_pipe
	signoff run signoff/pegasus_tmu.toml --early $(TOP_SYNTH)/pegasus_tmu.v --out $(BUILD)/signoff/early/pegasus_tmu

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff
signoff: all
	signoff run signoff/tmu_pipe.toml
	signoff run signoff/pegasus_tmu.toml

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
