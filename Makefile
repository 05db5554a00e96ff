# ============================================================================
# Makefile
# Build, test and sign-off entry points
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/pegasus_tmu.mk

LEVELS := tmu_pipe pegasus_tmu

# Every layout stage writes its DEF beside its database
$(PIPE_DIR)/%.def: $(PIPE_DIR)/%.odb ;
$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb ;

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# Every result from the committed files: the cell list, the pipe through its
# final database and hand-off views with its scan shift, the top on those
# views through its final database, the spare cells of both levels with the
# views that ship, and the layout pictures. Earlier releases build from
# their own commits (README, section 3).
.PHONY: all
all: cells final-tmu_pipe handoff-tmu_pipe scan-shift-tmu_pipe final-pegasus_tmu picture-final-pegasus_tmu \
     handoff-spare-tmu_pipe handoff-spare-pegasus_tmu picture-spare picture-spare-cells

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The locked limits, design files, benches, mutants and coverage of both
# levels at both grades, in the sign-off command's own simulator set-up.
BENCH_CHECKS := lock,design,bench,mutants,coverage
BENCH_CONFIGS := tmu_pipe_150 pegasus_tmu_150 tmu_pipe pegasus_tmu

.PHONY: test bench $(addprefix bench-,$(BENCH_CONFIGS))
test: bench
bench: $(addprefix bench-,$(BENCH_CONFIGS))

$(addprefix bench-,$(BENCH_CONFIGS)): bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/bench/$*

include tools/spare.mk
include tools/checks.mk
include tools/fold.mk
include tools/release14.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The 150 MHz configurations' lock, design files, benches, mutants and
# coverage, the 137 MHz ones' lock, design files and benches, the pipe flow
# through global placement at 150 MHz with equivalence, the early checks of
# both levels, the floorplan check and the AHB-Lite slave's reset-release
# test with its bad cases. The benches and the flow are
# independent, so CI runs them side by side (make -j 3).
.PHONY: ci early bench-ci
ci: bench-ci ci-tmu_pipe early prove-fadd prove-fadd-bad check-floorplan check-floorplan-bad check-floorplan-spine-bad bench-checks \
    check-cell-report check-cell-report-bad ahb-reset ahb-reset-bad

bench-ci: bench-tmu_pipe_150 bench-pegasus_tmu_150
	for config in tmu_pipe pegasus_tmu; do \
	    signoff run signoff/$$config.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/bench/$$config || exit 1; \
	done

early: $(PIPE_DIR)/placed.odb $(TOP_DIR)/placed.odb
	signoff run signoff/tmu_pipe_150.toml --early $(PIPE_DIR)/placed.def --out $(BUILD)/signoff/early/tmu_pipe_150
	signoff run signoff/pegasus_tmu_150.toml --early $(TOP_DIR)/placed.def --out $(BUILD)/signoff/early/pegasus_tmu_150

# ----------------------------------------------------------------------------
# Approved-cell report
# ----------------------------------------------------------------------------

# doc/approved_cells.rst is generated: its rule part from the cell list
# alone, which CI holds to the committed copy, and its final part from the
# final netlists and GDS of both levels.
CELL_REPORT     := doc/approved_cells.rst
CELL_REPORT_BAD := $(BUILD)/cells/approved_cells_bad.rst
REPORT_CELLS     = $(PYTHON_EXE) scripts/cell_report.py --cells $(CELLS_DIR)

.PHONY: cell-report check-cell-report check-cell-report-bad
cell-report: $(DONT_USE) $(SHIP_PIPE_DIR)/final.v $(SHIP_PIPE_GDS) $(SHIP_TOP_DIR)/final.v $(SHIP_TOP_GDS)
	$(REPORT_CELLS) --macro $(BANK_CELL) --macro tmu_pipe --build $$(git log -1 --format=%h) \
	    --final tmu_pipe $(SHIP_PIPE_DIR)/final.v $(SHIP_PIPE_GDS) \
	    --final pegasus_tmu $(SHIP_TOP_DIR)/final.v $(SHIP_TOP_GDS) --out $(CELL_REPORT)

check-cell-report: $(DONT_USE)
	$(REPORT_CELLS) --check $(CELL_REPORT)

check-cell-report-bad: $(DONT_USE)
	mkdir -p $(dir $(CELL_REPORT_BAD))
	sed 's/``sg13g2_mux4_1``/``sg13g2_mux2_1``/' $(CELL_REPORT) > $(CELL_REPORT_BAD)
	! cmp -s $(CELL_REPORT) $(CELL_REPORT_BAD)
	@if $(REPORT_CELLS) --check $(CELL_REPORT_BAD); then \
	    echo "check-cell-report-bad: a changed cell passed"; exit 1; fi
	@echo "check-cell-report-bad: the changed cell failed, as it must"

# ----------------------------------------------------------------------------
# Nets between the spines
# ----------------------------------------------------------------------------

# No signal net of the top joins the spines but through a channel repeater,
# and slew and load stay within 80% of their limits at the slow corner. The
# build of commit 5d3fefa, whose nets crossed with no repeater, must fail:
# its netlist is rebuilt by no target, so the bad case reads the crossing
# rule on a DEF written from the final one with a repeater bypassed.
SPINE_NETS = DEF=$(1) PIPE_LEF=$(SHIP_PIPE_LEF) PIPE_LIB=$(SHIP_PIPE_LIB) SDC=$(TOP_SDC) SPEF=$(2) \
             openroad -exit scripts/check_spine_nets.tcl

# ----------------------------------------------------------------------------
# Two-path add
# ----------------------------------------------------------------------------

# Span setup's one-cycle add against the split steps that define it, for
# every pair of operands. The bad case moves the near path's bound.
FADD_PROOF := $(BUILD)/prove_fadd
PROVE_FADD  = PACKAGE=$(1) yosys -q -l $(2) -c tests/formal/fadd_paths.tcl > /dev/null 2>&1 \
              && grep -q 'no model found: SUCCESS' $(2)

.PHONY: prove-fadd prove-fadd-bad
prove-fadd:
	mkdir -p $(FADD_PROOF)
	$(call PROVE_FADD,rtl/tmu_float_pkg.sv,$(FADD_PROOF)/proof.log) \
	    || { tail -20 $(FADD_PROOF)/proof.log; echo "prove-fadd: not proved"; exit 1; }
	@echo "prove-fadd: both add forms agree for every operand pair"

prove-fadd-bad:
	mkdir -p $(FADD_PROOF)
	sed "s/b_minus_a == 8'd1);/b_minus_a == 8'd2);/" rtl/tmu_float_pkg.sv > $(FADD_PROOF)/bad_pkg.sv
	! cmp -s rtl/tmu_float_pkg.sv $(FADD_PROOF)/bad_pkg.sv
	@if $(call PROVE_FADD,$(FADD_PROOF)/bad_pkg.sv,$(FADD_PROOF)/bad.log); then \
	    echo "prove-fadd-bad: the broken near path was proved"; exit 1; fi
	@grep -q 'proof did fail' $(FADD_PROOF)/bad.log || { echo "prove-fadd-bad: no counterexample"; exit 1; }
	@echo "prove-fadd-bad: the broken near path failed, as it must"

.PHONY: check-spine-nets check-spine-nets-bad
check-spine-nets: $(SHIP_TOP_DIR)/final.odb
	$(call SPINE_NETS,$(SHIP_TOP_DIR)/final.def,$(SHIP_TOP_DIR)/final_slow.spef) > $(SHIP_TOP_DIR)/logs/check_spine_nets.log 2>&1 \
	    || { grep -E 'PASS|FAIL|rror' $(SHIP_TOP_DIR)/logs/check_spine_nets.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(SHIP_TOP_DIR)/logs/check_spine_nets.log
	grep -q '^check_spine_nets: PASS' $(SHIP_TOP_DIR)/logs/check_spine_nets.log

check-spine-nets-bad: $(SHIP_TOP_DIR)/final.odb
	$(PYTHON_EXE) tests/cases/bypass_channel_repeater.py $(SHIP_TOP_DIR)/final.def $(SHIP_TOP_DIR)/bypassed.def
	@if $(call SPINE_NETS,$(SHIP_TOP_DIR)/bypassed.def,$(SHIP_TOP_DIR)/final_slow.spef) \
	        > $(SHIP_TOP_DIR)/logs/check_spine_nets_bad.log 2>&1; then \
	    echo "check-spine-nets-bad: a bypassed repeater passed"; exit 1; fi
	grep -q '^FAIL crossing' $(SHIP_TOP_DIR)/logs/check_spine_nets_bad.log
	@echo "check-spine-nets-bad: the bypassed repeater failed, as it must"

# ----------------------------------------------------------------------------
# Hand-off view checks
# ----------------------------------------------------------------------------

# Each level's views as an integrator reads them, after make signoff. The
# cell Liberty is the layout platform's, which the sign-off command reads.
VIEWS_CHECK_DIR  ?= $(BUILD)/check_views
SIGNOFF_PIPE_RUN ?= $(BUILD)/signoff/$(SHIP_PIPE_CONFIG)
SIGNOFF_TOP_RUN  ?= $(BUILD)/signoff/$(SHIP_TOP_CONFIG)
# The 137 MHz grade's hand-off SDC stand in a folder of the views
VIEWS_SDC_150    :=
VIEWS_SDC_137    := /grade_137
PIPE_OUTLINE     := 1598.88 820.26
TOP_OUTLINE      := 2078.88 3417.12
VIEW_CELL_LIB    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_CORNER.lib
VIEW_LEF         := openroad -python -exit scripts/check_views_lef.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                    --interface doc/interface.rst
VIEW_PIPE_LEF    := $(VIEW_LEF) --macro tmu_pipe --size $(PIPE_OUTLINE) --section "1.2 Pipe" \
                    --def $(SHIP_PIPE_DIR)/final.def --bank-lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef

# One session: $(1) pipe view folder, $(2) log, $(3) mode, $(4) corner,
# $(5) folder of the hand-off SDC. Each reads the plain hand-off SDC of its
# mode and corner.
view_pipe_timing = VIEW_LIB=$(1)/tmu_pipe_$${corner%%_*}.lib CELL_LIB=$(subst CORNER,$(4),$(VIEW_CELL_LIB)) \
    VIEW_SDC=$(5)/tmu_pipe_$(3)_$${corner%%_*}.sdc SIGNOFF_DIR=$(SIGNOFF_PIPE_RUN) MODE=$(3) CORNER=$(4) \
    WORK=$(VIEWS_CHECK_DIR)/wrapper sta -no_init -exit scripts/check_views_pipe_timing.tcl > $(2) 2>&1
view_top_timing = TOP_NETLIST=$(SHIP_TOP_VIEWS)/pegasus_tmu.v TOP_SPEF=$(SHIP_TOP_VIEWS)/pegasus_tmu_$${corner%%_*}.spef \
    PIPE_LIB=$(1)/tmu_pipe_$${corner%%_*}.lib CELL_LIB=$(subst CORNER,$(4),$(VIEW_CELL_LIB)) \
    TOP_SDC=$(5)/pegasus_tmu_$(3)_$${corner%%_*}.sdc SIGNOFF_DIR=$(SIGNOFF_TOP_RUN) MODE=$(3) CORNER=$(4) \
    sta -no_init -threads 4 -exit scripts/check_views_top_timing.tcl > $(2) 2>&1

# The top's own timing view, as the pipe's: $(1) view folder, $(2) log,
# $(3) mode, $(4) corner, $(5) folder of the hand-off SDC
view_top_liberty = VIEW_LIB=$(1)/pegasus_tmu_$${corner%%_*}.lib CELL_LIB=$(subst CORNER,$(4),$(VIEW_CELL_LIB)) \
    VIEW_SDC=$(5)/pegasus_tmu_$(3)_$${corner%%_*}.sdc SIGNOFF_SDC=constraints/pegasus_tmu_$(3).sdc \
    SIGNOFF_DIR=$(SIGNOFF_TOP_RUN) MODE=$(3) CORNER=$(4) \
    WORK=$(VIEWS_CHECK_DIR)/wrapper sta -no_init -exit scripts/check_views_top_liberty.tcl > $(2) 2>&1

# Both grades: each reads the sign-off runs of its grade and the hand-off
# SDC of its grade, with GRADE set for the repository's mode SDC.
.PHONY: check-views check-views-150 check-views-137 check-views-bad
check-views: check-views-150 check-views-137

check-views-150: SIGNOFF_PIPE_RUN = $(BUILD)/signoff/tmu_pipe_150
check-views-150: SIGNOFF_TOP_RUN  = $(BUILD)/signoff/pegasus_tmu_150
check-views-137: SIGNOFF_PIPE_RUN = $(BUILD)/signoff/tmu_pipe
check-views-137: SIGNOFF_TOP_RUN  = $(BUILD)/signoff/pegasus_tmu
check-views-137: export GRADE     = 137

check-views-150 check-views-137: check-views-%: $(SHIP_PIPE_HANDOFF) $(SHIP_TOP_HANDOFF)
	mkdir -p $(VIEWS_CHECK_DIR)/$*
	@status=0; \
	$(VIEW_PIPE_LEF) --lef $(SHIP_PIPE_LEF) > $(VIEWS_CHECK_DIR)/$*/lef_tmu_pipe.log 2>&1 || status=1; \
	$(VIEW_LEF) --macro pegasus_tmu --size $(TOP_OUTLINE) --section "1.1 Top" \
	    --lef $(SHIP_TOP_VIEWS)/pegasus_tmu.lef > $(VIEWS_CHECK_DIR)/$*/lef_pegasus_tmu.log 2>&1 || status=1; \
	for mode in func shift; do for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    if [ $$corner != typ_1p20V_25C ]; then \
	        $(call view_pipe_timing,$(SHIP_PIPE_VIEWS),$(VIEWS_CHECK_DIR)/$*/pipe_$${mode}_$$corner.log,$${mode},$$corner,$(SHIP_PIPE_VIEWS)$(VIEWS_SDC_$*)) \
	            || status=1; fi; \
	    $(call view_top_timing,$(SHIP_PIPE_VIEWS),$(VIEWS_CHECK_DIR)/$*/top_$${mode}_$$corner.log,$${mode},$$corner,$(SHIP_TOP_VIEWS)$(VIEWS_SDC_$*)) \
	        || status=1; \
	    $(call view_top_liberty,$(SHIP_TOP_VIEWS),$(VIEWS_CHECK_DIR)/$*/top_liberty_$${mode}_$$corner.log,$${mode},$$corner,$(SHIP_TOP_VIEWS)$(VIEWS_SDC_$*)) \
	        || status=1; \
	done; done; \
	echo "check-views: $* MHz"; \
	grep -h -E '^check_views_(lef|pipe|top|top_liberty): .*(PASS|FAIL)' $(VIEWS_CHECK_DIR)/$*/*.log; \
	if [ $$status -ne 0 ]; then echo "check-views: failed at $* MHz, logs in $(VIEWS_CHECK_DIR)/$*"; exit 1; fi

# A LEF with in_valid on the east edge, out_valid on Metal2 and the south
# banks open; a fast view with out_valid 0.3 ns early; a typical view with
# every pipe output 0.5 ns early, which breaks hold into the return FIFOs;
# at each level the repository's mode SDC, which needs the sign-off
# command's helper, in place of the hand-off SDC; and a copy of the top's
# view with the arcs of span_valid given to core_rst_n, as a view written
# without the view-only constraints holds them.
VIEWS_BAD := $(VIEWS_CHECK_DIR)/bad
check-views-bad: $(SHIP_PIPE_HANDOFF) $(SHIP_TOP_HANDOFF)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	$(PYTHON_EXE) tests/cases/liberty_arc_shift.py --pin out_valid --shift -0.3 \
	    $(SHIP_PIPE_VIEWS)/tmu_pipe_fast.lib $(VIEWS_BAD)/tmu_pipe_fast.lib
	$(PYTHON_EXE) tests/cases/liberty_arc_shift.py --pin 'out_.*' --shift -0.5 \
	    $(SHIP_PIPE_VIEWS)/tmu_pipe_typ.lib $(VIEWS_BAD)/tmu_pipe_typ.lib
	cp $(SHIP_PIPE_VIEWS)/tmu_pipe_slow.lib $(VIEWS_BAD)/tmu_pipe_slow.lib
	cp constraints/tmu_pipe_func.sdc $(VIEWS_BAD)/tmu_pipe_func_slow.sdc
	cp constraints/pegasus_tmu_func.sdc $(VIEWS_BAD)/pegasus_tmu_func_slow.sdc
	@if $(VIEW_PIPE_LEF) --lef tests/cases/check_views_pipe_bad.lef > $(VIEWS_BAD)/lef.log 2>&1; then \
	    echo "check-views-bad: the bad LEF passed"; exit 1; fi
	@grep -q 'not on the west edge: in_valid' $(VIEWS_BAD)/lef.log && grep -q 'not on Metal3: out_valid' $(VIEWS_BAD)/lef.log \
	    && grep -q 'u_bank2.u_sram on Metal1' $(VIEWS_BAD)/lef.log || { echo "check-views-bad: LEF faults not named"; exit 1; }
	@corner=fast_1p32V_m40C; if $(call view_pipe_timing,$(VIEWS_BAD),$(VIEWS_BAD)/pipe.log,func,fast_1p32V_m40C,$(SHIP_PIPE_VIEWS)); then \
	    echo "check-views-bad: the early out_valid passed"; exit 1; fi
	@grep -q 'outputs setup: at out_valid the view is' $(VIEWS_BAD)/pipe.log || { echo "check-views-bad: out_valid not named"; exit 1; }
	@corner=typ_1p20V_25C; if $(call view_top_timing,$(VIEWS_BAD),$(VIEWS_BAD)/top.log,shift,typ_1p20V_25C,$(SHIP_TOP_VIEWS)); then \
	    echo "check-views-bad: the early pipe outputs passed"; exit 1; fi
	@grep -q 'FAIL: shift/typ_1p20V_25C: hold WNS' $(VIEWS_BAD)/top.log && grep -q '^Startpoint: u_pipe' $(VIEWS_BAD)/top.log \
	    || { echo "check-views-bad: the hold miss at a pipe output not found"; exit 1; }
	@corner=slow_1p08V_125C; if $(call view_pipe_timing,$(VIEWS_BAD),$(VIEWS_BAD)/pipe_sdc.log,func,slow_1p08V_125C,$(VIEWS_BAD)); then \
	    echo "check-views-bad: the pipe's SDC with the helper passed"; exit 1; fi
	@grep -q "needs the sign-off command's helper" $(VIEWS_BAD)/pipe_sdc.log || { echo "check-views-bad: the pipe's helper not named"; exit 1; }
	@corner=slow_1p08V_125C; if $(call view_top_timing,$(SHIP_PIPE_VIEWS),$(VIEWS_BAD)/top_sdc.log,func,slow_1p08V_125C,$(VIEWS_BAD)); then \
	    echo "check-views-bad: the top's SDC with the helper passed"; exit 1; fi
	@grep -q "needs the sign-off command's helper" $(VIEWS_BAD)/top_sdc.log || { echo "check-views-bad: the top's helper not named"; exit 1; }
	$(PYTHON_EXE) tests/cases/liberty_arc_shift.py --pin pix_valid --shift -0.3 \
	    $(SHIP_TOP_VIEWS)/pegasus_tmu_slow.lib $(VIEWS_BAD)/pegasus_tmu_slow.lib
	@corner=slow_1p08V_125C; if $(call view_top_liberty,$(VIEWS_BAD),$(VIEWS_BAD)/top_liberty.log,func,slow_1p08V_125C,$(SHIP_TOP_VIEWS)); then \
	    echo "check-views-bad: the early pix_valid passed"; exit 1; fi
	@grep -q 'pix_outputs setup: at pix_valid the view is' $(VIEWS_BAD)/top_liberty.log \
	    || { echo "check-views-bad: pix_valid not named"; exit 1; }
	$(PYTHON_EXE) tests/cases/liberty_reset_arc.py --from span_valid --to core_rst_n \
	    $(SHIP_TOP_VIEWS)/pegasus_tmu_slow.lib $(VIEWS_BAD)/pegasus_tmu_slow.lib
	@corner=slow_1p08V_125C; if $(call view_top_liberty,$(VIEWS_BAD),$(VIEWS_BAD)/top_resets.log,func,slow_1p08V_125C,$(SHIP_TOP_VIEWS)); then \
	    echo "check-views-bad: a view with arcs at a reset port passed"; exit 1; fi
	@grep -q -E 'resets: core_rst_n has a [a-z_]+ arc in the view' $(VIEWS_BAD)/top_resets.log \
	    || { echo "check-views-bad: the reset arc not named"; exit 1; }
	@echo "check-views-bad: every bad view failed for its own reason, as it must"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sign-off command on the levels that ship, at both grades: each pipe
# configuration before the top of its grade, because the top's levels check
# reads the pipe's run of the same grade. Then the project's own checks.
# Every step runs, and the target fails at the end if any one failed.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := prove-fadd prove-fadd-bad macro-antenna macro-antenna-bad checks check-cells-ship scan-shift-ship \
              check-floorplan check-floorplan-ship check-floorplan-spine-bad bench-checks check-spine-nets check-spine-nets-bad \
              check-spare-lef check-spare-lef-bad check-spare-distance check-spare-distance-bad \
              check-spare-distance-second-bad check-views-150 check-views-137 check-views-bad fold-equiv fold-equiv-bad \
              check-pins-1.4 check-pins-1.4-bad check-pin-places check-dispatch channel-tracks channel-tracks-bad cell-report

.PHONY: signoff
signoff: all
	@status=0; \
	for grade in 150 137; do \
	    pipe=$$([ $$grade = 150 ] && echo tmu_pipe_150 || echo tmu_pipe); \
	    top=$$([ $$grade = 150 ] && echo pegasus_tmu_150 || echo pegasus_tmu); \
	    signoff run signoff/$$pipe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	    signoff run signoff/$$top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Dispatch registers
# ----------------------------------------------------------------------------

# Each pipe's dispatch and load registers within 250 um of the pipe pins
# that they drive (specification, section 8.2), on the shipped top
.PHONY: check-dispatch
check-dispatch: $(SHIP_TOP_DIR)/final.odb $(SHIP_PIPE_HANDOFF)
	mkdir -p $(CHECK_DIR)
	CHECK_DISPATCH=1 CHECK_LEVEL=pegasus_tmu CHECK_DEF=$(SHIP_TOP_DIR)/final.def PIPE_LEF=$(SHIP_PIPE_LEF) \
	    PIPE_CHAINS="600 600 600 600" \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/dispatch.log 2>&1 || true
	grep '^check_floorplan: .*dispatch:' $(CHECK_DIR)/dispatch.log
	test $$(grep -c '^check_floorplan: ok   dispatch: u_pipe' $(CHECK_DIR)/dispatch.log) -eq 4

# ----------------------------------------------------------------------------
# Channel tracks
# ----------------------------------------------------------------------------

# Routing tracks along each channel of the shipped top, with those that a
# signal or power wire uses, and the spares and repeaters in the channel.
# The bad cases read copies of the DEF without the Metal3 tracks and
# without the pipes, and each must stop with its own error.
CHANNEL_TRACKS_BAD := $(SHIP_TOP_DIR)/channel_tracks_bad
CHANNEL_TRACKS      = CHECK_DEF=$(1) PIPE_LEF=$(SHIP_PIPE_LEF) REPORT=$(2) \
                      openroad -exit -no_init scripts/channel_tracks.tcl > $(3) 2>&1

.PHONY: channel-tracks channel-tracks-bad
channel-tracks: $(SHIP_TOP_DIR)/final.odb $(SHIP_PIPE_HANDOFF)
	mkdir -p $(SHIP_TOP_DIR)/reports $(SHIP_TOP_DIR)/logs
	rm -f $(SHIP_TOP_DIR)/reports/channel_tracks.rst
	$(call CHANNEL_TRACKS,$(SHIP_TOP_DIR)/final.def,$(SHIP_TOP_DIR)/reports/channel_tracks.rst,$(SHIP_TOP_DIR)/logs/channel_tracks.log) \
	    || { tail -5 $(SHIP_TOP_DIR)/logs/channel_tracks.log; exit 1; }
	grep '^channel_tracks:' $(SHIP_TOP_DIR)/logs/channel_tracks.log

channel-tracks-bad: $(SHIP_TOP_DIR)/final.odb $(SHIP_PIPE_HANDOFF)
	tests/cases/channel_tracks_bad.sh $(SHIP_TOP_DIR)/final.def $(CHANNEL_TRACKS_BAD)
	@if $(call CHANNEL_TRACKS,$(CHANNEL_TRACKS_BAD)/no_metal3_tracks.def,$(CHANNEL_TRACKS_BAD)/no_metal3_tracks.rst,$(CHANNEL_TRACKS_BAD)/no_metal3_tracks.log); then \
	    echo "channel-tracks-bad: the DEF without Metal3 tracks passed"; exit 1; fi
	grep -q 'Metal3 has no TRACKS' $(CHANNEL_TRACKS_BAD)/no_metal3_tracks.log
	@if $(call CHANNEL_TRACKS,$(CHANNEL_TRACKS_BAD)/no_pipes.def,$(CHANNEL_TRACKS_BAD)/no_pipes.rst,$(CHANNEL_TRACKS_BAD)/no_pipes.log); then \
	    echo "channel-tracks-bad: the DEF without pipes passed"; exit 1; fi
	grep -q 'no channel between 0 pipes' $(CHANNEL_TRACKS_BAD)/no_pipes.log
	@echo "channel-tracks-bad: the DEF without Metal3 tracks and the DEF without pipes failed, as they must"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every standard cell of each shipped level lies within 250 um of a spare of
# each kind in two groups (specification, section 12.2). The first bad case
# drops the spares of one stretch of the top's west spine from a copy of its
# DEF and must fail; the second keeps the group nearest a place of the west
# spine and drops every other group within 270 um of it, and must fail on
# the second group alone. It is drawn around the group that the layout put
# there, since fixed windows had to follow each layout (R30, R31).
SPARE_KINDS    := sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_xor2_1 \
                  sg13g2_a21oi_1 sg13g2_sdfrbpq_1 sg13g2_buf_4 sg13g2_tielo sg13g2_tiehi
SPARE_DISTANCE  = $(PYTHON_EXE) scripts/spare_distance.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef --lef $(SHIP_PIPE_LEF) $(addprefix --kind ,$(SPARE_KINDS)) --limit 250

.PHONY: check-spare-distance check-spare-distance-bad check-spare-distance-second-bad
check-spare-distance: $(SHIP_PIPE_DIR)/final.odb $(SHIP_TOP_DIR)/final.odb $(SHIP_PIPE_HANDOFF)
	$(SPARE_DISTANCE) --def $(SHIP_PIPE_DIR)/final.def --report $(SHIP_PIPE_DIR)/reports/spare_distance.txt
	$(SPARE_DISTANCE) --def $(SHIP_TOP_DIR)/final.def --report $(SHIP_TOP_DIR)/reports/spare_distance.txt \
	    $(if $(SHIP_TOP_USED),--used $(SHIP_TOP_USED))

check-spare-distance-bad: $(SHIP_TOP_DIR)/final.odb $(SHIP_PIPE_HANDOFF)
	$(PYTHON_EXE) tests/cases/spare_distance_drop.py $(SHIP_TOP_DIR)/final.def $(SHIP_TOP_DIR)/spare_distance_bad.def \
	    --window 0 1500 270 2100
	@if $(SPARE_DISTANCE) --def $(SHIP_TOP_DIR)/spare_distance_bad.def --report $(SHIP_TOP_DIR)/spare_distance_bad.txt; then \
	    echo "check-spare-distance-bad: the top without a stretch of its spares passed"; exit 1; fi
	@echo "check-spare-distance-bad: the top without a stretch of its spares failed, as it must"

check-spare-distance-second-bad: $(SHIP_TOP_DIR)/final.odb $(SHIP_PIPE_HANDOFF)
	$(PYTHON_EXE) tests/cases/spare_distance_drop.py $(SHIP_TOP_DIR)/final.def \
	    $(SHIP_TOP_DIR)/spare_distance_second_bad.def --around 135 2400 --radius 270
	@if $(SPARE_DISTANCE) --def $(SHIP_TOP_DIR)/spare_distance_second_bad.def \
	        --report $(SHIP_TOP_DIR)/spare_distance_second_bad.txt; then \
	    echo "check-spare-distance-second-bad: the top with one group in a stretch of 270 um passed"; exit 1; fi
	@if grep -q 'from the nearest spare' $(SHIP_TOP_DIR)/spare_distance_second_bad.txt; then \
	    echo "check-spare-distance-second-bad: the copy fails on the nearest spare too, so it tests nothing"; exit 1; fi
	@grep -q 'from a spare of a second group' $(SHIP_TOP_DIR)/spare_distance_second_bad.txt || \
	    { echo "check-spare-distance-second-bad: the copy failed without a second-group failure"; exit 1; }
	@echo "check-spare-distance-second-bad: the top with one group in a stretch of 270 um failed on the second group, as it must"

# The pipe's spare stage keeps its abstract equal to the routed pipe's. The
# bad case moves one pin shape of the pipe's abstract in a copy and must
# fail.
SPARE_LEF_BAD := $(SHIP_PIPE_DIR)/views_work/tmu_pipe_bad.lef

.PHONY: check-spare-lef check-spare-lef-bad
check-spare-lef: $(PIPE_HANDOFF) $(SPARE_PIPE_HANDOFF)
	$(PYTHON_EXE) scripts/compare_lef.py --macro tmu_pipe $(PIPE_LEF) $(SPARE_PIPE_LEF)

check-spare-lef-bad: $(PIPE_HANDOFF) $(SHIP_PIPE_HANDOFF)
	awk '/^ *PIN in_valid *$$/ { pin = 1 } pin && /RECT/ && !moved { $$2 = sprintf("%.3f", $$2 + 0.48); $$4 = sprintf("%.3f", $$4 + 0.48); moved = 1 } { print }' \
	    $(SHIP_PIPE_LEF) > $(SPARE_LEF_BAD)
	! cmp -s $(SHIP_PIPE_LEF) $(SPARE_LEF_BAD)
	@if $(PYTHON_EXE) scripts/compare_lef.py --macro tmu_pipe $(PIPE_LEF) $(SPARE_LEF_BAD); then \
	    echo "check-spare-lef-bad: a moved pin passed"; exit 1; fi
	@echo "check-spare-lef-bad: the moved pin failed, as it must"

# The spare groups of each shipped level, drawn over the standing cells
.PHONY: picture-spare-cells
picture-spare-cells: $(SHIP_PIPE_DIR)/final.odb $(SHIP_TOP_DIR)/final.odb $(SHIP_PIPE_HANDOFF)
	$(PYTHON_EXE) scripts/spare_picture.py --def $(SHIP_PIPE_DIR)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef --out $(SHIP_PIPE_DIR)/spare_cells.png --resolution 2.0
	$(PYTHON_EXE) scripts/spare_picture.py --def $(SHIP_TOP_DIR)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef --lef $(SHIP_PIPE_LEF) --out $(SHIP_TOP_DIR)/spare_cells.png --resolution 3.0

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
