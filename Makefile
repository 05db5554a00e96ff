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

# Every layout stage writes its DEF beside its database
$(PIPE_DIR)/%.def: $(PIPE_DIR)/%.odb ;
$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb ;

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# Every result from the committed files: the cell list, the pipe through its
# final database and hand-off views with its scan shift, the top on those
# views through its own, and the layout picture.
.PHONY: all
all: cells final-tmu_pipe handoff-tmu_pipe scan-shift-tmu_pipe final-pegasus_tmu handoff-pegasus_tmu \
     picture-final-pegasus_tmu

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The locked limits, design files, benches, mutants and coverage of both
# levels, in the sign-off command's own simulator set-up.
BENCH_CHECKS := lock,design,bench,mutants,coverage

.PHONY: test bench bench-tmu_pipe bench-pegasus_tmu
test: bench
bench: bench-tmu_pipe bench-pegasus_tmu

bench-tmu_pipe bench-pegasus_tmu: bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/bench/$*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Benches, the pipe flow through global placement with equivalence, the
# early checks of both levels and the floorplan check. The benches and the
# flow are independent, so CI runs them side by side (make -j 3).
.PHONY: ci early
ci: bench ci-tmu_pipe early check-floorplan check-floorplan-bad

early: $(PIPE_DIR)/placed.odb $(TOP_DIR)/placed.odb
	signoff run signoff/tmu_pipe.toml --early $(PIPE_DIR)/placed.def --out $(BUILD)/signoff/early/tmu_pipe
	signoff run signoff/pegasus_tmu.toml --early $(TOP_DIR)/placed.def --out $(BUILD)/signoff/early/pegasus_tmu

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sign-off command on both levels, the pipe first because the top's
# levels check reads its run, then the project's own checks. Every step runs,
# and the target fails at the end if any one failed.
SIGNOFF_JOBS ?= 8
OWN_CHECKS := checks check-cells-final scan-shift-tmu_pipe scan-shift-pegasus_tmu check-floorplan

.PHONY: signoff
signoff: all
	@status=0; \
	signoff run signoff/tmu_pipe.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/pegasus_tmu.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
