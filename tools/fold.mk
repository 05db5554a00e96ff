# ============================================================================
# fold.mk
# Folded RTL proved equal to release 1.4 with eqcheck
# ============================================================================

# Included by the Makefile after pegasus_tmu.mk, or run alone as
# make -f tools/fold.mk, which then reads the flow's includes itself.
ifndef TOP_SOURCES
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
include tools/tools.mk
include tools/pegasus_tmu.mk
endif

FOLD_DIR    := $(BUILD)/fold
FOLD_GRADE  := 137

# ----------------------------------------------------------------------------
# Release 1.4 reference sources
# ----------------------------------------------------------------------------

# Release 1.4 is release 1.1's RTL with release 1.2's and release 1.4's
# patches applied in that order, all taken from the release commit.
FOLD_COMMIT  := a407bc3
FOLD_REF     := $(FOLD_DIR)/ref
FOLD_PATCHES := eco/rtl.patch eco/stop/rtl.patch

# Release 2.2 changed the AHB-Lite slave after the fold. The reference takes
# that change too, from this tree, so that the proof judges the fold alone.
FOLD_LATER := tests/fold/ahb_slave_2_2.patch

$(FOLD_REF)/patched.stamp: $(FOLD_LATER)
	@git cat-file -e '$(FOLD_COMMIT)^{commit}' 2>/dev/null \
	    || { echo "fold-equiv: commit $(FOLD_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(FOLD_REF)
	mkdir -p $(FOLD_REF)
	git archive --format=tar -o $(FOLD_DIR)/ref.tar $(FOLD_COMMIT) rtl $(FOLD_PATCHES)
	tar -xf $(FOLD_DIR)/ref.tar -C $(FOLD_REF)
	rm -f $(FOLD_DIR)/ref.tar
	for patch in $(FOLD_PATCHES); do \
	    patch -d $(FOLD_REF) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(FOLD_REF)/$$patch \
	        || { echo "fold-equiv: $$patch does not apply to release 1.4's RTL"; exit 1; }; \
	done
	for patch in $(FOLD_LATER); do \
	    patch -d $(FOLD_REF) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	        || { echo "fold-equiv: $$patch does not apply to release 1.4's patched RTL"; exit 1; }; \
	done
	touch $@

FOLD_REF_PIPE = $(patsubst rtl/%,$(1)/rtl/%,$(PIPE_RTL))
FOLD_REF_TOP  = $(patsubst rtl/%,$(1)/rtl/%,$(TOP_SOURCES))

# ----------------------------------------------------------------------------
# Synthesis of the folded RTL at 137 MHz
# ----------------------------------------------------------------------------

FOLD_PIPE_SYNTH   := $(FOLD_DIR)/tmu_pipe/synth
FOLD_PIPE_NETLIST := $(FOLD_PIPE_SYNTH)/tmu_pipe.v

$(FOLD_PIPE_NETLIST): tools/fold.mk $(PIPE_RTL) tools/synth.tcl $(PIPE_FLOW_SDC) constraints/grade.tcl $(DONT_USE)
	mkdir -p $(FOLD_PIPE_SYNTH)
	rm -rf $(FOLD_PIPE_SYNTH)/stages
	GRADE=$(FOLD_GRADE) $(GATESYN) tools/synth.tcl tmu_pipe $(PIPE_FLOW_SDC) $(FOLD_PIPE_SYNTH) $(DONT_USE) \
	    $(PIPE_RTL) > $(FOLD_PIPE_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(FOLD_PIPE_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(FOLD_PIPE_SYNTH)/synth.log

# The pipes are black boxes by a slow view of the pipe, whose pins are all
# that the proof reads. Flat, the top ended with no answer after 1,335 s
# (exit 2, run R25), so span input, span setup, the stepper and the merge,
# which the fold left alone, are black boxes too, in the netlist and in the
# reference. The rules and the clock are the top's own, without the adder
# bound inside span setup.
FOLD_PIPE_VIEWS  ?= $(PIPE_VIEWS)
FOLD_PIPE_LIB    := $(FOLD_PIPE_VIEWS)/tmu_pipe_slow.lib
FOLD_PIPE_LEF    := $(FOLD_PIPE_VIEWS)/tmu_pipe.lef
FOLD_BOXES       := tmu_span_in tmu_span_setup tmu_stepper tmu_merge
FOLD_TOP_SYNTH   := $(FOLD_DIR)/pegasus_tmu/synth
FOLD_TOP_NETLIST := $(FOLD_TOP_SYNTH)/pegasus_tmu.v

$(FOLD_TOP_NETLIST): tools/fold.mk $(TOP_SOURCES) $(TOP_SDC) constraints/grade.tcl $(DONT_USE) $(FOLD_PIPE_LIB) $(FOLD_PIPE_LEF)
	mkdir -p $(FOLD_TOP_SYNTH)
	rm -rf $(FOLD_TOP_SYNTH)/stages
	GRADE=$(FOLD_GRADE) $(GATESYN) -e "set_thread_count 4" \
	    "read_liberty $(SLOW_LIB)" \
	    "read_liberty $(FOLD_PIPE_LIB)" \
	    "read_lef -tech $(TOP_LAYOUT_LEF)/sg13g2_tech.lef" \
	    "read_lef -library $(TOP_LAYOUT_LEF)/sg13g2_stdcell.lef" \
	    "read_lef -library $(FOLD_PIPE_LEF)" \
	    "set_dont_use {$(shell cat $(DONT_USE))}" \
	    "unset_dont_use sg13g2_slgcp_1" \
	    "set_design_rules -same_polarity" \
	    "set_register_policy keep" \
	    "set_keep_registers" \
	    "set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}" \
	    "read_rtl -top pegasus_tmu $(addprefix -blackbox ,$(FOLD_BOXES)) $(TOP_SOURCES)" \
	    "link_design pegasus_tmu" \
	    "read_sdc -read_dir /opt/signoff $(TOP_SDC)" \
	    "synthesize -stages $(FOLD_TOP_SYNTH)/stages" \
	    "write_netlist $@" \
	    > $(FOLD_TOP_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(FOLD_TOP_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(FOLD_TOP_SYNTH)/synth.log

# A box stands for its module only while the module and all that it reads
# are the reference's text, so every file but those that the fold changed
# must equal the reference's. None of the changed files lies inside a box.
FOLD_CHANGED := rtl/pegasus_tmu.sv rtl/tmu_regs.sv rtl/tmu_axi_reader.sv

fold_same_text = for file in $(filter-out $(FOLD_CHANGED),$(TOP_SOURCES)); do \
        cmp -s $$file $(1)/$$file || { echo "fold-equiv: $$file differs from release 1.4, so it cannot be boxed"; exit 1; }; \
    done

# ----------------------------------------------------------------------------
# Proofs with eqcheck
# ----------------------------------------------------------------------------

# One proof: $(1) top, $(2) folder, $(3) reference sources, $(4) netlist,
# $(5) its synthesis folder, $(6) macro or black-box Liberty, $(7) job lines
# of the clocks, resets and rules, $(8) modules boxed in the reference.
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
# The exit status goes to exit.txt.
define fold_eqcheck
	rm -rf $(2)
	mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) --lib $(SLOW_LIB) --lib $(6) $(addprefix --blackbox ,$(8)) \
	    --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 \
	    || { tail -20 $(2)/ref.log; exit 1; }
	cp $(4) $(2)/in/net.v
	cp $(6) $(2)/in/$(notdir $(6))
	cp -r $(5)/stages $(2)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: ['$(SLOW_LIB)', 'in/$(notdir $(6))']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    $(7) \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['in/stages']" \
	    "threads: 4" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(2)/job.yaml
	cd $$(realpath $(2)) && start=$$(date +%s) \
	    && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit.txt; } \
	    && echo "$$(( $$(date +%s) - start )) s" > wall.txt
	tail -3 $(2)/run.log
endef

# Pass only on exit 0 with a report
fold_passed = test "$$(cat $(1)/exit.txt)" = 0 -a -s $(1)/report.json

# Verdict, compare points and first difference of one report
fold_report = $(PYTHON_EXE) -c 'import json, sys; \
    report = json.load(open(sys.argv[1])); comparison = report["comparison"]; counted = report["counted"]; \
    first = (comparison["differences"] or [None])[0]; \
    print("{}, {} compare points ({} outputs, {} box pins), state bits {} in the reference and {} in the netlist, {} differences{}".format( \
        report["verdict"].lower(), comparison["compare_points_compared"], counted["outputs_compared"], \
        counted["box_pins_compared"], counted["stores"][0], counted["stores"][1], comparison["differences_found"], \
        ", first at {} in frame {}".format(first["golden"], first["frames"]) if first else ""))' $(1)/report.json

FOLD_PIPE_JOB := "clock: ['core_clk']"
FOLD_TOP_JOB  := "clock: ['core_clk', 'fabric_clk']" \
                 "control_rule: off" \
                 "reset: {core_rst_n: 0, fabric_rst_n: 0}" \
                 "reset_cycles: 4"

FOLD_PIPE_EQ := $(FOLD_DIR)/tmu_pipe/eqcheck
FOLD_TOP_EQ  := $(FOLD_DIR)/pegasus_tmu/eqcheck
FOLD_BAD_EQ  := $(FOLD_DIR)/pegasus_tmu/eqcheck_bad

.PHONY: fold-equiv fold-equiv-tmu_pipe fold-equiv-pegasus_tmu fold-equiv-bad
fold-equiv: fold-equiv-tmu_pipe fold-equiv-pegasus_tmu

fold-equiv-tmu_pipe: $(FOLD_REF)/patched.stamp $(FOLD_PIPE_NETLIST)
	$(call fold_eqcheck,tmu_pipe,$(FOLD_PIPE_EQ),$(call FOLD_REF_PIPE,$(FOLD_REF)),$(FOLD_PIPE_NETLIST),$(FOLD_PIPE_SYNTH),$(BANK_SLOW),$(FOLD_PIPE_JOB))
	@$(call fold_passed,$(FOLD_PIPE_EQ)) \
	    || { echo "fold-equiv-tmu_pipe: exit $$(cat $(FOLD_PIPE_EQ)/exit.txt), not proved"; exit 1; }
	@echo "fold-equiv-tmu_pipe: $$($(call fold_report,$(FOLD_PIPE_EQ))), $$(cat $(FOLD_PIPE_EQ)/wall.txt)"

fold-equiv-pegasus_tmu: $(FOLD_REF)/patched.stamp $(FOLD_TOP_NETLIST)
	@$(call fold_same_text,$(FOLD_REF))
	$(call fold_eqcheck,pegasus_tmu,$(FOLD_TOP_EQ),$(call FOLD_REF_TOP,$(FOLD_REF)),$(FOLD_TOP_NETLIST),$(FOLD_TOP_SYNTH),$(FOLD_PIPE_LIB),$(FOLD_TOP_JOB),$(FOLD_BOXES))
	@$(call fold_passed,$(FOLD_TOP_EQ)) \
	    || { echo "fold-equiv-pegasus_tmu: exit $$(cat $(FOLD_TOP_EQ)/exit.txt), not proved"; exit 1; }
	@echo "fold-equiv-pegasus_tmu: $$($(call fold_report,$(FOLD_TOP_EQ))), $$(cat $(FOLD_TOP_EQ)/wall.txt)"

# The top against a reference whose CONTROL reads one in bit 2 must end
# with exit 1, a proved difference, and not with a job that could not run.
FOLD_BAD_REF   := $(FOLD_DIR)/ref_bad
FOLD_BAD_PATCH := tests/cases/fold_control_bit2_set.patch

fold-equiv-bad: $(FOLD_REF)/patched.stamp $(FOLD_TOP_NETLIST)
	rm -rf $(FOLD_BAD_REF)
	cp -r $(FOLD_REF) $(FOLD_BAD_REF)
	patch -d $(FOLD_BAD_REF) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(FOLD_BAD_PATCH)
	@$(call fold_same_text,$(FOLD_BAD_REF))
	$(call fold_eqcheck,pegasus_tmu,$(FOLD_BAD_EQ),$(call FOLD_REF_TOP,$(FOLD_BAD_REF)),$(FOLD_TOP_NETLIST),$(FOLD_TOP_SYNTH),$(FOLD_PIPE_LIB),$(FOLD_TOP_JOB),$(FOLD_BOXES))
	@if $(call fold_passed,$(FOLD_BAD_EQ)); then echo "fold-equiv-bad: the wrong reference was proved equal"; exit 1; fi
	@test "$$(cat $(FOLD_BAD_EQ)/exit.txt)" = 1 -a -s $(FOLD_BAD_EQ)/report.json \
	    || { echo "fold-equiv-bad: exit $$(cat $(FOLD_BAD_EQ)/exit.txt), no proved difference"; exit 1; }
	@echo "fold-equiv-bad: $$($(call fold_report,$(FOLD_BAD_EQ))), $$(cat $(FOLD_BAD_EQ)/wall.txt)"
	@echo "fold-equiv-bad: the wrong reference failed with exit 1, as it must"
