# ============================================================================
# pegasus_tmu.mk
# Top level synthesis, layout and pipe views
# ============================================================================

# Included after tools.mk, whose variables and stage checks it uses.

TOP_DIR      := $(BUILD)/pegasus_tmu
TOP_SDC      := constraints/pegasus_tmu_func.sdc
PIPE_VIEWS   := $(PIPE_DIR)/views
PIPE_LEF     := $(PIPE_VIEWS)/tmu_pipe.lef
PIPE_LIB     := $(PIPE_VIEWS)/tmu_pipe_slow.lib
PIPE_VIEW_DB ?= $(PIPE_DIR)/placed.odb

# ----------------------------------------------------------------------------
# Pipe views with laypnr
# ----------------------------------------------------------------------------

# The views come from the pipe's latest database, one laypnr session per
# corner, and from its constraints without set_driving_cell.
PIPE_CORNERS := slow typ fast
PIPE_VIEW_SDC := $(PIPE_VIEWS)/tmu_pipe_views.sdc

.PHONY: views-tmu_pipe
views-tmu_pipe: $(PIPE_LEF) $(foreach corner,$(PIPE_CORNERS),$(PIPE_VIEWS)/tmu_pipe_$(corner).lib)

$(PIPE_VIEW_SDC): $(PIPE_FLOW_SDC)
	mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

define pipe_view
$(PIPE_VIEWS)/tmu_pipe_$(1).lib: $(PIPE_VIEW_DB) $(PIPE_VIEW_SDC) flow/pegasus_tmu/pipe_views.tcl
	mkdir -p $(PIPE_VIEWS)/logs
	CORNER=$(1) VIEWS_DIR=$(PIPE_VIEWS) PIPE_DB=$(PIPE_VIEW_DB) VIEW_SDC=$(PIPE_VIEW_SDC) \
	    $(LAYPNR) -exit flow/pegasus_tmu/pipe_views.tcl > $(PIPE_VIEWS)/logs/$(1).log 2>&1 \
	    || { tail -30 $(PIPE_VIEWS)/logs/$(1).log; exit 1; }
	@if grep -E -n '$(LAYPNR_FATAL)' $(PIPE_VIEWS)/logs/$(1).log; then \
	    echo "views $(1): failed, see $(PIPE_VIEWS)/logs/$(1).log"; rm -f $$@; exit 1; fi
	test -s $$@
endef

$(foreach corner,$(PIPE_CORNERS),$(eval $(call pipe_view,$(corner))))

$(PIPE_LEF): $(PIPE_VIEWS)/tmu_pipe_slow.lib
	test -s $@

# ----------------------------------------------------------------------------
# Synthesis with gatesyn
# ----------------------------------------------------------------------------

# The pipe is a black box by its slow timing view. Clock gates are the RTL's
# own tmu_clock_gate instances, whose test enable is wired to scan_en, so
# gatesyn infers none.
PIPE_ONLY    := tmu_recip tmu_coord tmu_addr tmu_bank tmu_texsel tmu_filter tmu_pipe
TOP_SOURCES  := rtl/tmu_pkg.sv rtl/tmu_float_pkg.sv \
                $(filter-out rtl/tmu_pkg.sv rtl/tmu_float_pkg.sv $(addprefix rtl/,$(addsuffix .sv,$(PIPE_ONLY))), \
                             $(sort $(wildcard rtl/*.sv)))
TOP_SYNTH    := $(TOP_DIR)/synth
TOP_NETLIST  := $(TOP_SYNTH)/pegasus_tmu.v

.PHONY: synth-pegasus_tmu
synth-pegasus_tmu: $(TOP_NETLIST)

$(TOP_SYNTH)/inputs.stamp: FORCE
	@$(STAMP) $@ tools/pegasus_tmu.mk $(TOP_SDC) $(DONT_USE) $(TOP_SOURCES)

# Registers keep their names and polarity, and equal ones stay apart
# (set_keep_registers): the load bus and reset copies of each pipe are equal
# registers that gatesyn would otherwise join into one for all four pipes.
# The high effort shortens span setup's one-cycle float adder, which the
# default effort left 0.26 ns short (FLOW-044).
TOP_LAYOUT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.stamp $(DONT_USE) $(PIPE_LIB) $(PIPE_LEF) $(TOP_SOURCES)
	mkdir -p $(TOP_SYNTH)
	rm -rf $(TOP_SYNTH)/stages
	$(GATESYN) -e "set_thread_count 4" \
	    "read_liberty $(SLOW_LIB)" \
	    "read_liberty $(PIPE_LIB)" \
	    "read_lef -tech $(TOP_LAYOUT_LEF)/sg13g2_tech.lef" \
	    "read_lef -library $(TOP_LAYOUT_LEF)/sg13g2_stdcell.lef" \
	    "read_lef -library $(PIPE_LEF)" \
	    "set_dont_use {$(shell cat $(DONT_USE))}" \
	    "unset_dont_use sg13g2_slgcp_1" \
	    "set_design_rules -same_polarity" \
	    "set_register_policy keep" \
	    "set_keep_registers" \
	    "set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}" \
	    "read_rtl -top pegasus_tmu $(TOP_SOURCES)" \
	    "link_design pegasus_tmu" \
	    "read_sdc -read_dir /opt/signoff $(TOP_SDC)" \
	    "synthesize -effort high -stages $(TOP_SYNTH)/stages" \
	    "write_netlist $@" \
	    "report_cell_usage -flat > $(TOP_SYNTH)/cells.rpt" \
	    "report_design_area > $(TOP_SYNTH)/area.rpt" \
	    > $(TOP_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042|FLOW-046' $(TOP_SYNTH)/synth.log

# ----------------------------------------------------------------------------
# Layout with laypnr
# ----------------------------------------------------------------------------

TOP_STAGES := floorplan scan_replace regions pdn pins place_initial scan_stitch placed
TOP_SCRIPT_floorplan     := flow/pegasus_tmu/floorplan.tcl
TOP_SCRIPT_scan_replace  := flow/common/scan_replace.tcl
TOP_SCRIPT_regions       := flow/pegasus_tmu/regions.tcl
TOP_SCRIPT_pdn           := flow/pegasus_tmu/pdn.tcl
TOP_SCRIPT_pins          := flow/pegasus_tmu/pins.tcl
TOP_SCRIPT_place_initial := flow/pegasus_tmu/place.tcl
TOP_SCRIPT_scan_stitch   := flow/pegasus_tmu/scan_stitch.tcl
TOP_SCRIPT_placed        := flow/pegasus_tmu/place.tcl

# A stage reruns when its own script, a script that it sources or the
# constraints change.
TOP_SOURCED_floorplan := flow/pegasus_tmu/pipes.tcl

# Placement times at the slow corner and reads hold at the fast one.
TOP_ENV = LEVEL=pegasus_tmu STAGE_DIR=$(TOP_DIR) SDC=$(TOP_SDC) DONT_USE=$(DONT_USE) \
          NETLIST=$(TOP_NETLIST) PIPE_LEF=$(PIPE_LEF) PIPE_LIB=$(PIPE_LIB) CORNERS="slow fast"

define top_stage
$(TOP_DIR)/stamps/$(1).stamp: FORCE
	@$(STAMP) $$@ $(TOP_SCRIPT_$(1)) $(TOP_SOURCED_$(1)) flow/pegasus_tmu/layers.tcl \
	    flow/common/libraries.tcl $(TOP_SDC) $(DONT_USE)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/stamps/$(1).stamp $(2) $(PIPE_LEF) $(PIPE_VIEWS)/tmu_pipe_fast.lib
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) STAGE_IN=$(basename $(notdir $(2))) STAGE_OUT=$(1) \
	    $(LAYPNR) -exit $(TOP_SCRIPT_$(1)) > $(TOP_DIR)/logs/$(1).log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/$(1).log; exit 1; }
	@if grep -E -n '$(LAYPNR_FATAL)' $(TOP_DIR)/logs/$(1).log; then \
	    echo "$(1): failed, see $(TOP_DIR)/logs/$(1).log"; rm -f $$@; exit 1; fi
	@grep -E '^(floorplan|regions|pdn|pins|place|scan):' $(TOP_DIR)/logs/$(1).log || true
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,scan_replace,$(TOP_DIR)/floorplan.odb))
$(eval $(call top_stage,regions,$(TOP_DIR)/scan_replace.odb))
$(eval $(call top_stage,pdn,$(TOP_DIR)/regions.odb))
$(eval $(call top_stage,pins,$(TOP_DIR)/pdn.odb))
$(eval $(call top_stage,place_initial,$(TOP_DIR)/pins.odb))
$(eval $(call top_stage,scan_stitch,$(TOP_DIR)/place_initial.odb))
$(eval $(call top_stage,placed,$(TOP_DIR)/scan_stitch.odb))

.PHONY: floorplan-pegasus_tmu place-pegasus_tmu
floorplan-pegasus_tmu: $(TOP_DIR)/pins.odb
place-pegasus_tmu: $(TOP_DIR)/placed.odb

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Both levels' placed designs against the floorplan and scan targets. The
# top's chains through a pipe count the pipe's chain lengths from its check.
CHECK_DIR := $(BUILD)/check_floorplan

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PIPE_DIR)/placed.def $(TOP_DIR)/placed.def $(PIPE_LEF)
	mkdir -p $(CHECK_DIR)
	CHECK_LEVEL=tmu_pipe CHECK_DEF=$(PIPE_DIR)/placed.def \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/tmu_pipe.log 2>&1; \
	    pipe_status=$$?; grep '^check_floorplan:' $(CHECK_DIR)/tmu_pipe.log; \
	CHECK_LEVEL=pegasus_tmu CHECK_DEF=$(TOP_DIR)/placed.def PIPE_LEF=$(PIPE_LEF) \
	PIPE_CHAINS="$$(sed -n 's/^check_floorplan: ok   scan: chain \([0-9]*\) holds \([0-9]*\) flops.*/\2/p' $(CHECK_DIR)/tmu_pipe.log)" \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/pegasus_tmu.log 2>&1; \
	    top_status=$$?; grep '^check_floorplan:' $(CHECK_DIR)/pegasus_tmu.log; \
	test $$pipe_status -eq 0 -a $$top_status -eq 0

# The check must fail on a pipe floorplan and on a top floorplan that break
# its rules, and for those reasons, not for a fault of its own.
CHECK_BAD_REASONS     := utilization: keep-out: orientation: pins: scan:
CHECK_TOP_BAD_REASONS := 'channel: 49.74 um' 'channel: 1 logic cells' \
                         'scan: chain 16 ends on the synchronizer' 'scan: chain 19 is clocked from 2 roots'

check-floorplan-bad: $(PIPE_LEF)
	mkdir -p $(CHECK_DIR)
	if CHECK_LEVEL=tmu_pipe CHECK_DEF=tests/cases/check_floorplan_bad.def \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad pipe floorplan"; exit 1; fi
	grep -q '^check_floorplan: tmu_pipe FAIL' $(CHECK_DIR)/bad.log \
	    || { echo "check-floorplan-bad: the pipe check stopped before its verdict"; tail -5 $(CHECK_DIR)/bad.log; exit 1; }
	for reason in $(CHECK_BAD_REASONS); do \
	    grep -q "^check_floorplan: FAIL $$reason" $(CHECK_DIR)/bad.log \
	        || { echo "check-floorplan-bad: no pipe failure on $$reason"; exit 1; }; \
	done
	if CHECK_LEVEL=pegasus_tmu CHECK_DEF=tests/cases/check_floorplan_top_bad.def PIPE_LEF=$(PIPE_LEF) \
	    PIPE_CHAINS="600 600 600 600" \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/top_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad top floorplan"; exit 1; fi
	grep -q '^check_floorplan: pegasus_tmu FAIL' $(CHECK_DIR)/top_bad.log \
	    || { echo "check-floorplan-bad: the top check stopped before its verdict"; tail -5 $(CHECK_DIR)/top_bad.log; exit 1; }
	for reason in $(CHECK_TOP_BAD_REASONS); do \
	    grep -q "^check_floorplan: FAIL $$reason" $(CHECK_DIR)/top_bad.log \
	        || { echo "check-floorplan-bad: no top failure on $$reason"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed on both bad floorplans for each rule they break"
