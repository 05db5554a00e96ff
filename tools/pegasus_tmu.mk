# ============================================================================
# pegasus_tmu.mk
# Top level synthesis, layout and pipe views
# ============================================================================

# Included after tools.mk, whose variables and stage checks it uses.

# PLACE_SEED=N builds the top into a folder of its own from another start of
# global placement, from the same netlist, to measure the layout's spread.
TOP_DIR      := $(BUILD)/pegasus_tmu$(if $(PLACE_SEED),_seed$(PLACE_SEED))
TOP_SDC      := constraints/pegasus_tmu_func.sdc

# ----------------------------------------------------------------------------
# Pipe views
# ----------------------------------------------------------------------------

# The top reads the pipe's hand-off views, made from its routed database.
# CORNER in a view's name stands for slow, typ or fast.
PIPE_VIEWS   := $(PIPE_DIR)/views
PIPE_HANDOFF := $(PIPE_VIEWS)/handoff.stamp
PIPE_LEF     := $(PIPE_VIEWS)/tmu_pipe.lef
PIPE_LIB     := $(PIPE_VIEWS)/tmu_pipe_slow.lib
PIPE_LIBS    := $(PIPE_VIEWS)/tmu_pipe_CORNER.lib
PIPE_GDS_VIEW := $(PIPE_VIEWS)/tmu_pipe.gds

$(PIPE_LEF) $(PIPE_LIB) $(PIPE_GDS_VIEW): $(PIPE_HANDOFF)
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
TOP_SYNTH    := $(BUILD)/pegasus_tmu/synth
TOP_NETLIST  := $(TOP_SYNTH)/pegasus_tmu.v

.PHONY: synth-pegasus_tmu
synth-pegasus_tmu: $(TOP_NETLIST)

$(TOP_SYNTH)/inputs.stamp: FORCE | $(GRADE_FILE)
	@$(STAMP) $@ tools/pegasus_tmu.mk $(TOP_SDC) $(GRADE_INPUTS) $(DONT_USE) $(TOP_SOURCES)

# Registers keep their names and polarity, and equal ones stay apart
# (set_keep_registers): the load bus and reset copies of each pipe are equal
# registers that gatesyn would otherwise join into one for all four pipes.
# The high effort shortens span setup's one-cycle float adder, which the
# default effort left 0.26 ns short (FLOW-044).
TOP_LAYOUT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# Span setup's adders, whose loop from the operand registers through the
# one-cycle add is the top's longest logic, are synthesized for 5.7 ns, 85%
# of the 150 MHz period that the layout is built for, which leaves the
# loop's wires and repair the rest (R29: 5.4 ns ended worse on one of three
# draws, and 6.0 ns, before the west spine regions, missed 150 MHz by
# 0.196 ns in R26).
TOP_SYNTH_ADDER_DELAY := 5.7

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.stamp $(DONT_USE) $(PIPE_HANDOFF) $(TOP_SOURCES)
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
	    "set_max_delay $(TOP_SYNTH_ADDER_DELAY) -from [get_cells {u_span_setup.operand_*}]" \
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

TOP_STAGES := floorplan scan_replace pdn pins place_initial scan_stitch placed \
              cts repaired global_route routed eco final
TOP_SCRIPT_floorplan     := flow/pegasus_tmu/floorplan.tcl
TOP_SCRIPT_scan_replace  := flow/common/scan_replace.tcl
TOP_SCRIPT_pdn           := flow/pegasus_tmu/pdn.tcl
TOP_SCRIPT_pins          := flow/pegasus_tmu/pins.tcl
TOP_SCRIPT_place_initial := flow/pegasus_tmu/place.tcl
TOP_SCRIPT_scan_stitch   := flow/pegasus_tmu/scan_stitch.tcl
TOP_SCRIPT_placed        := flow/pegasus_tmu/place.tcl
TOP_SCRIPT_cts           := flow/common/cts.tcl
TOP_SCRIPT_repaired      := flow/common/repair.tcl
TOP_SCRIPT_global_route  := flow/common/global_route.tcl
TOP_SCRIPT_routed        := flow/common/detail_route.tcl
TOP_SCRIPT_eco           := flow/common/eco.tcl
TOP_SCRIPT_final         := flow/common/final.tcl

# A stage reruns when its own script, a script that it sources or the
# constraints change.
TOP_SOURCED_floorplan     := flow/pegasus_tmu/pipes.tcl flow/pegasus_tmu/spines.tcl
TOP_SOURCED_pins          := flow/pegasus_tmu/pin_places.tcl
TOP_SOURCED_place_initial := flow/pegasus_tmu/spines.tcl flow/common/tie_cells.tcl flow/pegasus_tmu/channels.tcl
TOP_SOURCED_placed        := flow/pegasus_tmu/spines.tcl flow/pegasus_tmu/channels.tcl
TOP_SOURCED_eco           := flow/pegasus_tmu/eco_edits.tcl flow/pegasus_tmu/channels.tcl flow/common/tie_cells.tcl \
                             flow/common/antenna_check.tcl

# Every stage times and repairs at the slow and the fast corner, with the
# pipes by their hand-off views. laypnr's tree builder counts the pipes'
# clock insertion delay from their views (max_clock_tree_path) into the
# balance, so the top's registers sit about 3 ns behind the clock port, and
# the 5% derates on clock paths that part near the root cost a path up to
# 0.35 ns. Balanced for skew alone, as at the pipe, the tree left span
# setup's lanes 0.2 ns short at 150 MHz; the tree may therefore spend up to
# 0.30 ns of skew where a data path gains by it (R25).
TOP_CTS_OPTIONS := -max_skew 0.30 -useful_skew 0.30 -no_inverters

# The ECO round keeps slew and load 20% inside the limits, so that the long
# nets of the spines and channels stay inside them in the sign-off's
# extraction.
TOP_REPAIR_MARGIN := 20

# The ECO aims for 0.20 ns of setup slack at the 150 MHz period that the
# layout is built for. The sign-off goals are 0.0 ns at 150 MHz and 0.20 ns
# at 137 MHz, whose period is 0.632 ns longer, so the aim keeps both with
# room.
TOP_ECO_TARGET := 0.20
# Behind the tree the stages time the mode shift beside func, so that hold
# repair sees the chains' shift paths. test_mode and scan_en, which both
# modes hold constant, are repaired as switching nets: held constant, the
# scan enable tree kept a net of 2.42 ns of slew against 2.51 ns, 96% of
# the limit (R31).
TOP_SHIFT_SDC := constraints/pegasus_tmu_shift.sdc

TOP_ENV = LEVEL=pegasus_tmu STAGE_DIR=$(TOP_DIR) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
          SWITCHING_PORTS="test_mode scan_en" PLACE_SEED=$(PLACE_SEED) DONT_USE=$(DONT_USE) \
          NETLIST=$(TOP_NETLIST) MACRO_LEFS=$(PIPE_LEF) MACRO_LIBS=$(PIPE_LIBS) \
          CORNERS="slow fast" CTS_OPTIONS="$(TOP_CTS_OPTIONS)" \
          REPAIR_MARGIN=$(TOP_REPAIR_MARGIN) ECO_SETUP_TARGET=$(TOP_ECO_TARGET)

define top_stage
$(TOP_DIR)/stamps/$(1).stamp: FORCE | $(GRADE_FILE)
	@$(STAMP) $$@ $(TOP_SCRIPT_$(1)) $(TOP_SOURCED_$(1)) flow/pegasus_tmu/layers.tcl flow/pegasus_tmu/optimization.tcl \
	    flow/common/libraries.tcl $(ROUTER_HOOKS) flow/common/corners.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(GRADE_INPUTS) $(DONT_USE)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/stamps/$(1).stamp $(2) $(PIPE_HANDOFF)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) STAGE_IN=$(basename $(notdir $(2))) STAGE_OUT=$(1) \
	    $(LAYPNR) -exit $(TOP_SCRIPT_$(1)) > $(TOP_DIR)/logs/$(1).log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/$(1).log; exit 1; }
	@if grep -E -n '$(LAYPNR_FATAL)' $(TOP_DIR)/logs/$(1).log; then \
	    echo "$(1): failed, see $(TOP_DIR)/logs/$(1).log"; rm -f $$@; exit 1; fi
	@grep -E '^(floorplan|pdn|pins|place|scan|cts|repair|route|antenna|eco|final):' \
	    $(TOP_DIR)/logs/$(1).log || true
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,scan_replace,$(TOP_DIR)/floorplan.odb))
$(eval $(call top_stage,pdn,$(TOP_DIR)/scan_replace.odb))
$(eval $(call top_stage,pins,$(TOP_DIR)/pdn.odb))
$(eval $(call top_stage,place_initial,$(TOP_DIR)/pins.odb))
$(eval $(call top_stage,scan_stitch,$(TOP_DIR)/place_initial.odb))
$(eval $(call top_stage,placed,$(TOP_DIR)/scan_stitch.odb))
$(eval $(call top_stage,cts,$(TOP_DIR)/placed.odb))
$(eval $(call top_stage,repaired,$(TOP_DIR)/cts.odb))
$(eval $(call top_stage,global_route,$(TOP_DIR)/repaired.odb))
$(eval $(call top_stage,routed,$(TOP_DIR)/global_route.odb))
$(eval $(call top_stage,eco,$(TOP_DIR)/routed.odb))
$(eval $(call top_stage,final,$(TOP_DIR)/eco.odb))

.PHONY: floorplan-pegasus_tmu place-pegasus_tmu cts-pegasus_tmu route-pegasus_tmu final-pegasus_tmu
floorplan-pegasus_tmu: $(TOP_DIR)/pins.odb
place-pegasus_tmu: $(TOP_DIR)/placed.odb
cts-pegasus_tmu: $(TOP_DIR)/repaired.odb
route-pegasus_tmu: $(TOP_DIR)/routed.odb
final-pegasus_tmu: $(TOP_DIR)/final.odb $(TOP_DIR)/final.v

$(TOP_DIR)/%.v $(TOP_DIR)/%.noscan.v &: $(TOP_DIR)/%.odb flow/common/write_netlist.tcl
	$(TOP_ENV) STAGE_IN=$* $(LAYPNR) -exit flow/common/write_netlist.tcl \
	    > $(TOP_DIR)/logs/write_netlist_$*.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/write_netlist_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# GDS with KLayout
# ----------------------------------------------------------------------------

# The routed top streamed over the LEFs, with the cells', the banks' and the
# pipe's own layouts merged in; each of the four pipe instances refers to
# the one pipe cell.
TOP_GDS := $(TOP_DIR)/pegasus_tmu.gds

.PHONY: gds-pegasus_tmu
gds-pegasus_tmu: $(TOP_GDS)

$(TOP_GDS): $(TOP_DIR)/final.odb $(PIPE_GDS_VIEW) flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(TOP_DIR)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef --lef $(PIPE_LEF) \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(PLATFORM_DIR)/gds/$(BANK_CELL).gds \
	    --gds $(PIPE_GDS_VIEW) \
	    --map $(PLATFORM_DIR)/sg13g2.map --allow-empty '$(BANK_EMPTY)' --out $@
	$(CHECK_CELLS) --macro tmu_pipe --gds $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The routed top is drawn at 5 um a pixel, which keeps it under 300 kB.
.PHONY: picture-final-pegasus_tmu
picture-final-pegasus_tmu: $(TOP_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(TOP_DIR) STAGE_IN=final RESOLUTION=5.0 MACRO_LEFS=$(PIPE_LEF) \
	    openroad -exit flow/common/picture.tcl > $(TOP_DIR)/logs/picture_final.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/picture_final.log; exit 1; }
	test $$(stat -c %s $(TOP_DIR)/final.png) -lt 307200
	@echo "picture: $(TOP_DIR)/final.png"

# ----------------------------------------------------------------------------
# Hand-off views with laypnr
# ----------------------------------------------------------------------------

# The same views as the pipe's, made the same way, with the pipes as their
# Liberty views. The layout constraints of the top are those of the mode func.
TOP_HANDOFF_DIR  := $(TOP_DIR)/views
TOP_HANDOFF_WORK := $(TOP_DIR)/views_work

.PHONY: handoff-pegasus_tmu
handoff-pegasus_tmu: $(TOP_HANDOFF_DIR)/handoff.stamp

$(TOP_HANDOFF_DIR)/handoff.stamp: $(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_GDS) $(PIPE_HANDOFF) \
                                  $(foreach mode,$(HANDOFF_MODES),constraints/pegasus_tmu_$(mode).sdc) \
                                  flow/pegasus_tmu/views.tcl $(HANDOFF_SCRIPTS)
	rm -rf $(TOP_HANDOFF_DIR) $(TOP_HANDOFF_WORK)
	mkdir -p $(TOP_HANDOFF_DIR)/logs $(TOP_HANDOFF_WORK)
	LEVEL=pegasus_tmu VIEWS_DIR=$(TOP_HANDOFF_DIR) STAGE_DEF=$(TOP_DIR)/final.def MACRO_LEFS=$(PIPE_LEF) \
	    openroad -exit flow/common/extract_views.tcl > $(TOP_HANDOFF_DIR)/logs/extract.log 2>&1 \
	    || { tail -30 $(TOP_HANDOFF_DIR)/logs/extract.log; exit 1; }
	export MACRO_LIBS=$(PIPE_LIBS); \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        $(call handoff_sdc,$(TOP_HANDOFF_DIR),pegasus_tmu,constraints/pegasus_tmu_$$mode.sdc,$(TOP_HANDOFF_DIR)/pegasus_tmu_$${mode}_$$corner.sdc); \
	    done; \
	    grep -v '^ *set_driving_cell' $(TOP_HANDOFF_DIR)/pegasus_tmu_func_$$corner.sdc > $(TOP_HANDOFF_WORK)/views_$$corner.sdc; \
	    CORNER=$$corner VIEWS_DIR=$(TOP_HANDOFF_DIR) STAGE_DB=$(TOP_DIR)/final.odb VIEW_SDC=$(TOP_HANDOFF_WORK)/views_$$corner.sdc \
	        $(LAYPNR) -exit flow/pegasus_tmu/views.tcl > $(TOP_HANDOFF_DIR)/logs/$$corner.log 2>&1 \
	        || { tail -30 $(TOP_HANDOFF_DIR)/logs/$$corner.log; exit 1; }; \
	    if grep -E -n '$(LAYPNR_FATAL)' $(TOP_HANDOFF_DIR)/logs/$$corner.log; then exit 1; fi; \
	    test -s $(TOP_HANDOFF_DIR)/pegasus_tmu_$$corner.lib || exit 1; \
	done
	! grep -l -E 'signoff/sdc\.tcl|at_mean_arrival|reference_pin' $(TOP_HANDOFF_DIR)/*.sdc $(TOP_HANDOFF_WORK)/*.sdc
	test -s $(TOP_HANDOFF_DIR)/pegasus_tmu.lef
	cp $(TOP_GDS) $(TOP_HANDOFF_DIR)/pegasus_tmu.gds
	cp $(TOP_DIR)/final.v $(TOP_HANDOFF_DIR)/pegasus_tmu.v
	cp $(TOP_DIR)/final.noscan.v $(TOP_HANDOFF_DIR)/pegasus_tmu.noscan.v
	$(CHECK_CELLS) --macro tmu_pipe --netlist $(TOP_HANDOFF_DIR)/pegasus_tmu.v
	touch $@

# ----------------------------------------------------------------------------
# Scan shift simulation with Icarus Verilog
# ----------------------------------------------------------------------------

# Every chain of the top's final netlist, through the pipes' own final
# netlist, shifts all zeros and then 0011 in the mode shift.
.PHONY: scan-shift-pegasus_tmu
scan-shift-pegasus_tmu: $(TOP_DIR)/final.v $(PIPE_HANDOFF)
	$(PYTHON_EXE) scripts/scan_shift.py --top pegasus_tmu --liberty $(SLOW_LIB) \
	    --macro-liberty $(BANK_SLOW) --max-chain 1200 \
	    --netlist $(TOP_DIR)/final.v --netlist $(PIPE_VIEWS)/tmu_pipe.v --work $(TOP_DIR)/scan_shift

# ----------------------------------------------------------------------------
# Equivalence with eqcheck
# ----------------------------------------------------------------------------

# The synthesized top against its RTL, the pipes black boxes by their slow
# view, in the mode func. With two clocks the control rule is off, so
# glitches and crossings are left to the crossings check.
TOP_EQ_DIR := $(TOP_DIR)/eqcheck

.PHONY: eqcheck-pegasus_tmu
eqcheck-pegasus_tmu: $(TOP_NETLIST) $(PIPE_LIB)
	rm -rf $(TOP_EQ_DIR)
	mkdir -p $(TOP_EQ_DIR)/in
	$(GATESYN) ref --top pegasus_tmu --lib $(SLOW_LIB) --lib $(PIPE_LIB) \
	    --findings $(TOP_EQ_DIR)/in/findings.txt -o $(TOP_EQ_DIR)/in/ref.v $(TOP_SOURCES) \
	    > $(TOP_EQ_DIR)/ref.log 2>&1 || { tail -20 $(TOP_EQ_DIR)/ref.log; exit 1; }
	cp $(TOP_NETLIST) $(TOP_EQ_DIR)/in/net.v
	cp $(PIPE_LIB) $(TOP_EQ_DIR)/in/tmu_pipe.lib
	cp -r $(TOP_SYNTH)/stages $(TOP_EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'pegasus_tmu'" \
	    "verilog_design2_top: 'pegasus_tmu'" \
	    "liberty_files: ['$(SLOW_LIB)', 'in/tmu_pipe.lib']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'fabric_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "reset: {core_rst_n: 0, fabric_rst_n: 0}" \
	    "reset_cycles: 4" \
	    "hints: ['in/stages']" \
	    "threads: 4" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(TOP_EQ_DIR)/job.yaml
	cd $$(realpath $(TOP_EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck-pegasus_tmu: exit $$status, not proved"; exit 1; fi

# ----------------------------------------------------------------------------
# Approved cells of both levels
# ----------------------------------------------------------------------------

# Each level's final netlist and GDS. The top's check stops at the pipe
# cell, whose own GDS is checked at its level.
.PHONY: check-cells-final
check-cells-final: $(PIPE_DIR)/final.v $(PIPE_GDS) $(TOP_DIR)/final.v $(TOP_GDS)
	$(CHECK_CELLS) --netlist $(PIPE_DIR)/final.v --gds $(PIPE_GDS)
	$(CHECK_CELLS) --macro tmu_pipe --netlist $(TOP_DIR)/final.v
	$(CHECK_CELLS) --macro tmu_pipe --gds $(TOP_GDS)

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
# its rules, and for those reasons, not for a fault of its own. The bad pipe
# holds a plain flop and a latch, which fail, and a hold delay cell, which
# must not.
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
	grep -q '^check_floorplan: FAIL scan: 2 registers are no scan flops' $(CHECK_DIR)/bad.log \
	    || { echo "check-floorplan-bad: the plain flop and the latch, and not the delay cell, must fail"; exit 1; }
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

# The placed top with pipe 3's dispatch and load registers 1,000 um north
# and one span setup register 2,000 um north must fail both placement rules.
# A first run of the check lists pipe 3's registers, and its verdict is not
# wanted there.
.PHONY: check-floorplan-spine-bad
check-floorplan-spine-bad: $(TOP_DIR)/placed.def $(PIPE_LEF)
	mkdir -p $(CHECK_DIR)
	CHECK_DISPATCH=1 CHECK_LIST_DISPATCH=1 CHECK_LEVEL=pegasus_tmu CHECK_DEF=$(TOP_DIR)/placed.def PIPE_LEF=$(PIPE_LEF) \
	    PIPE_CHAINS="600 600 600 600" \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/spine_list.log 2>&1 || true
	sed -n 's/^check_floorplan: note dispatch: u_pipe3 register //p' $(CHECK_DIR)/spine_list.log \
	    > $(CHECK_DIR)/spine_pipe3.txt
	test -s $(CHECK_DIR)/spine_pipe3.txt \
	    || { echo "check-floorplan-spine-bad: no register listed for u_pipe3"; tail -5 $(CHECK_DIR)/spine_list.log; exit 1; }
	$(PYTHON_EXE) tests/cases/west_spine_bad.py $(TOP_DIR)/placed.def $(CHECK_DIR)/spine_dispatch.def 1000 \
	    --names $(CHECK_DIR)/spine_pipe3.txt
	$(PYTHON_EXE) tests/cases/west_spine_bad.py $(CHECK_DIR)/spine_dispatch.def $(CHECK_DIR)/spine_bad.def 2000 \
	    '^u_span_setup[.]blank\b'
	if CHECK_DISPATCH=1 CHECK_LEVEL=pegasus_tmu CHECK_DEF=$(CHECK_DIR)/spine_bad.def PIPE_LEF=$(PIPE_LEF) \
	    PIPE_CHAINS="600 600 600 600" \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/spine_bad.log 2>&1; then \
	    echo "check-floorplan-spine-bad: the check passed a bad west spine"; exit 1; fi
	grep -q '^check_floorplan: pegasus_tmu FAIL' $(CHECK_DIR)/spine_bad.log \
	    || { echo "check-floorplan-spine-bad: the check stopped before its verdict"; tail -5 $(CHECK_DIR)/spine_bad.log; exit 1; }
	for reason in 'dispatch: u_pipe3' 'span setup:'; do \
	    grep -q "^check_floorplan: FAIL $$reason" $(CHECK_DIR)/spine_bad.log \
	        || { echo "check-floorplan-spine-bad: no failure on $$reason"; exit 1; }; \
	done
	@echo "check-floorplan-spine-bad: the check failed on pipe 3's registers and on span setup"

# ----------------------------------------------------------------------------
# Integration figures with laypnr
# ----------------------------------------------------------------------------

# Outline, pins, supply straps and clock latency at the registers of each
# level on its final layout, one corner a session, for the integration notes.
MEASURE_DIR     := $(BUILD)/measure_integration
MEASURE_CORNERS := slow typ fast
MEASURE_JOIN    := FNR == 1 { files++ } \
                   /clock latency at the registers/ { inside = 1; rules = 0; next } \
                   !inside { next } \
                   /^=/ { rules++; if (rules == 3) { closing = $$0; inside = 0 } else if (files == 1) print; next } \
                   rules == 1 && files == 1 { print; next } \
                   rules == 2 && NF { print } \
                   END { print closing }

.PHONY: measure-integration
measure-integration: $(PIPE_HANDOFF) $(TOP_HANDOFF_DIR)/handoff.stamp
	rm -rf $(MEASURE_DIR)
	mkdir -p $(MEASURE_DIR)
	for corner in $(MEASURE_CORNERS); do \
	    MEASURE_DESIGN=$(PIPE_DIR)/final.odb MEASURE_VIEW_LEF=$(PIPE_LEF) \
	    MEASURE_SDC=constraints/tmu_pipe_func.sdc MEASURE_CORNER=$$corner \
	    MEASURE_SPEF=$(PIPE_VIEWS)/tmu_pipe_$$corner.spef \
	        $(LAYPNR) -exit scripts/measure_integration.tcl > $(MEASURE_DIR)/tmu_pipe_$$corner.log 2>&1 \
	        || { tail -20 $(MEASURE_DIR)/tmu_pipe_$$corner.log; exit 1; }; \
	    MEASURE_DESIGN=$(TOP_DIR)/final.odb MEASURE_VIEW_LEF=$(TOP_HANDOFF_DIR)/pegasus_tmu.lef \
	    MEASURE_SDC=constraints/pegasus_tmu_func.sdc MEASURE_CORNER=$$corner \
	    MEASURE_SPEF=$(TOP_HANDOFF_DIR)/pegasus_tmu_$$corner.spef \
	    MEASURE_MACRO_LIBS=$(PIPE_VIEWS)/tmu_pipe_$$corner.lib \
	        $(LAYPNR) -exit scripts/measure_integration.tcl > $(MEASURE_DIR)/pegasus_tmu_$$corner.log 2>&1 \
	        || { tail -20 $(MEASURE_DIR)/pegasus_tmu_$$corner.log; exit 1; }; \
	done
	if grep -E -n '$(LAYPNR_FATAL)' $(MEASURE_DIR)/*.log; then exit 1; fi
	for level in tmu_pipe pegasus_tmu; do \
	    sed -n '/^measure_integration: .*(um/,/clock latency/p' $(MEASURE_DIR)/$${level}_slow.log \
	        | grep -v -e 'clock latency' -e '^\[' -e '^read '; \
	    awk '$(MEASURE_JOIN)' $(MEASURE_DIR)/$${level}_{slow,typ,fast}.log > $(MEASURE_DIR)/$${level}_latency.rst; \
	    echo; echo "measure_integration: $$level clock latency at the registers, mode func (ns)"; echo; \
	    cat $(MEASURE_DIR)/$${level}_latency.rst; \
	done

# ----------------------------------------------------------------------------
# Added cells with laypnr
# ----------------------------------------------------------------------------

# Cells that layout added to each level's synthesized netlist, by the step
# that added them and by the class of net they serve.
.PHONY: added-cells
added-cells: $(PIPE_DIR)/final.odb $(TOP_DIR)/final.odb
	for dir in $(PIPE_DIR) $(TOP_DIR); do \
	    mkdir -p $$dir/reports; \
	    STAGE_DIR=$$dir REPORT=$$dir/reports/added_cells.rpt $(LAYPNR) -exit scripts/added_cells.tcl \
	        > $$dir/logs/added_cells.log 2>&1 || { tail -20 $$dir/logs/added_cells.log; exit 1; }; \
	done

