# ============================================================================
# tools.mk
# Tool invocations for cells, synthesis, layout and equivalence
# ============================================================================

PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
export PDK_ROOT FLOW_HOME PYTHON_EXE

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck

# The router's own commands, which the layout scripts reach through the
# procedures of this file (flow/common/libraries.tcl)
ROUTER_HOOKS := tools/router_hooks.tcl
export ROUTER_HOOKS

BUILD       := build
STAMP       := scripts/content_stamp.sh
# The cell list comes from the kit's Liberty. Synthesis, layout and the
# checks time with the layout platform's copies, which sign-off reads.
KIT_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TIMING_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SLOW_LIB    := $(TIMING_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib
BANK_CELL   := RM_IHPSG13_1P_256x64_c2_bm_bist
BANK_SLOW   := $(TIMING_LIBS)/$(BANK_CELL)_slow_1p08V_125C.lib

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

CELLS_DIR := $(BUILD)/cells
DONT_USE  := $(CELLS_DIR)/dont_use.txt

.PHONY: cells check-cells-bad
cells: $(DONT_USE)

$(BUILD)/stamps/cells.stamp: FORCE
	@$(STAMP) $@ scripts/approved_cells.tcl $(KIT_LIB)

$(DONT_USE): $(BUILD)/stamps/cells.stamp
	tclsh scripts/approved_cells.tcl $(KIT_LIB) $(CELLS_DIR)

# The list check must fail on a netlist and on a GDS that hold removed cells.
CHECK_CELLS := $(PYTHON_EXE) scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt --macro $(BANK_CELL)

check-cells-bad: $(DONT_USE)
	$(PYTHON_EXE) tests/cases/check_cells_bad_gds.py $(CELLS_DIR)/check_cells_bad.gds
	@if $(CHECK_CELLS) --netlist tests/cases/check_cells_bad.v; then \
	    echo "check-cells-bad: the netlist check passed a bad netlist"; exit 1; fi
	@if $(CHECK_CELLS) --gds $(CELLS_DIR)/check_cells_bad.gds; then \
	    echo "check-cells-bad: the GDS check passed a bad GDS"; exit 1; fi
	@echo "check-cells-bad: both bad inputs failed, as they must"

# ----------------------------------------------------------------------------
# Synthesis with gatesyn
# ----------------------------------------------------------------------------

PIPE_DIR  := $(BUILD)/tmu_pipe
TOP_ONLY  := tmu_ahb_slave tmu_regs tmu_span_in tmu_span_setup tmu_stepper \
             tmu_axi_reader tmu_merge pegasus_tmu
PIPE_PKGS := rtl/tmu_pkg.sv $(filter-out rtl/tmu_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
PIPE_RTL  := $(PIPE_PKGS) \
             $(filter-out $(PIPE_PKGS) $(addprefix rtl/,$(addsuffix .sv,$(TOP_ONLY))),$(sort $(wildcard rtl/*.sv)))

# FILTER_TEXELS=N synthesizes a build-time copy of the package with that
# width into its own folder; the committed package is never changed.
ifneq ($(FILTER_TEXELS),)
PIPE_SYNTH := $(PIPE_DIR)/synth_filter$(FILTER_TEXELS)
PIPE_PKG   := $(PIPE_SYNTH)/rtl/tmu_pkg.sv
else
PIPE_SYNTH := $(PIPE_DIR)/synth
PIPE_PKG   := rtl/tmu_pkg.sv
endif
PIPE_SOURCES := $(PIPE_PKG) $(filter-out rtl/tmu_pkg.sv,$(PIPE_RTL))
PIPE_NETLIST := $(PIPE_SYNTH)/tmu_pipe.v
PIPE_FLOW_SDC := constraints/tmu_pipe_flow.sdc

# Both levels are laid out at the 150 MHz grade. Every SDC sources
# constraints/grade.tcl, which takes the grade from GRADE; the checks and
# views of the 137 MHz grade set GRADE=137 on their own command lines. The
# grade is written to a file, so that a stage reruns when it changes.
FLOW_GRADE   := 150
export GRADE := $(FLOW_GRADE)
GRADE_FILE   := $(BUILD)/stamps/flow_grade.txt
GRADE_INPUTS := constraints/grade.tcl $(GRADE_FILE)

$(GRADE_FILE): FORCE
	@mkdir -p $(dir $@)
	@echo $(FLOW_GRADE) | cmp -s - $@ || echo $(FLOW_GRADE) > $@

.PHONY: synth-tmu_pipe
synth-tmu_pipe: $(PIPE_NETLIST)

$(PIPE_SYNTH)/rtl/tmu_pkg.sv: rtl/tmu_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/(localparam int FILTER_TEXELS *= *)[0-9]+;/\1$(FILTER_TEXELS);/' $< > $@
	grep -q 'FILTER_TEXELS = $(FILTER_TEXELS);' $@

$(PIPE_SYNTH)/inputs.stamp: FORCE | $(DONT_USE) $(GRADE_FILE)
	@$(STAMP) $@ tools/synth.tcl $(PIPE_FLOW_SDC) $(GRADE_INPUTS) $(DONT_USE) $(PIPE_RTL)

$(PIPE_NETLIST): $(PIPE_SYNTH)/inputs.stamp $(DONT_USE) $(PIPE_SOURCES)
	rm -rf $(PIPE_SYNTH)/stages
	$(GATESYN) tools/synth.tcl tmu_pipe $(PIPE_FLOW_SDC) $(PIPE_SYNTH) $(DONT_USE) \
	    $(PIPE_SOURCES) > $(PIPE_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(PIPE_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042|PROOF-001' $(PIPE_SYNTH)/synth.log

# ----------------------------------------------------------------------------
# Layout with laypnr
# ----------------------------------------------------------------------------

# Each stage loads the previous checkpoint and writes its own .odb and .def.
# The stage scripts take the level from LEVEL, so the top reuses them.
PIPE_STAGES := floorplan scan_replace pdn pins place_initial scan_stitch placed
PIPE_SCRIPT_floorplan     := flow/tmu_pipe/floorplan.tcl
PIPE_SCRIPT_scan_replace  := flow/common/scan_replace.tcl
PIPE_SCRIPT_pdn           := flow/tmu_pipe/pdn.tcl
PIPE_SCRIPT_pins          := flow/tmu_pipe/pins.tcl
PIPE_SCRIPT_place_initial := flow/common/place.tcl
PIPE_SCRIPT_scan_stitch   := flow/common/scan_stitch.tcl
PIPE_SCRIPT_placed        := flow/common/place.tcl
PIPE_SCRIPT_cts           := flow/common/cts.tcl
PIPE_SCRIPT_repaired      := flow/common/repair.tcl
PIPE_SCRIPT_global_route  := flow/common/global_route.tcl
PIPE_SCRIPT_routed        := flow/common/detail_route.tcl
PIPE_SCRIPT_eco           := flow/common/eco.tcl
PIPE_SCRIPT_final         := flow/common/final.tcl

# A stage reruns when its own script, a script that it sources or the
# constraints change.
PIPE_SOURCED_place_initial := flow/common/tie_cells.tcl
PIPE_SOURCED_scan_stitch   := flow/common/tie_cells.tcl

# Every stage times and repairs at the slow and the fast corner. laypnr's
# tree builder balances for skew alone with -no_timing (timing-driven, it
# built twice the buffers and a 2.7 ns deep tree), within 260 ps, which its
# CTS-0911 gave as the bound that leaves room.
PIPE_CTS_OPTIONS := -max_skew 0.26 -no_timing -no_inverters
PIPE_ENV = LEVEL=tmu_pipe STAGE_DIR=$(PIPE_DIR) SDC=$(PIPE_FLOW_SDC) \
           DONT_USE=$(DONT_USE) NETLIST=$(PIPE_NETLIST) CORNERS="slow fast" \
           CTS_OPTIONS="$(PIPE_CTS_OPTIONS)"

# Messages that end a stage although laypnr carries on: a constraint that
# names nothing (STA-0363, STA-0366 and the like) or does nothing (STA-0473).
LAYPNR_FATAL := \[WARNING STA-[0-9]+\] .*(not found|does nothing)|^Error

define pipe_stage
$(PIPE_DIR)/stamps/$(1).stamp: FORCE | $(DONT_USE) $(GRADE_FILE)
	@$(STAMP) $$@ $(PIPE_SCRIPT_$(1)) $(PIPE_SOURCED_$(1)) flow/common/libraries.tcl $(ROUTER_HOOKS) flow/common/corners.tcl flow/tmu_pipe/layers.tcl \
	    $(PIPE_FLOW_SDC) $(GRADE_INPUTS) $(DONT_USE)

$(PIPE_DIR)/$(1).odb: $(PIPE_DIR)/stamps/$(1).stamp $(2)
	mkdir -p $(PIPE_DIR)/logs
	$(PIPE_ENV) STAGE_IN=$(basename $(notdir $(2))) STAGE_OUT=$(1) \
	    $(LAYPNR) -exit $(PIPE_SCRIPT_$(1)) > $(PIPE_DIR)/logs/$(1).log 2>&1 \
	    || { tail -30 $(PIPE_DIR)/logs/$(1).log; exit 1; }
	@if grep -E -n '$(LAYPNR_FATAL)' $(PIPE_DIR)/logs/$(1).log; then \
	    echo "$(1): failed, see $(PIPE_DIR)/logs/$(1).log"; rm -f $$@; exit 1; fi
	@grep -E '^(floorplan|pdn|pins|place|scan|cts|repair|route|antenna|eco|final):' $(PIPE_DIR)/logs/$(1).log || true
endef

$(eval $(call pipe_stage,floorplan,$(PIPE_NETLIST)))
$(eval $(call pipe_stage,scan_replace,$(PIPE_DIR)/floorplan.odb))
$(eval $(call pipe_stage,pdn,$(PIPE_DIR)/scan_replace.odb))
$(eval $(call pipe_stage,pins,$(PIPE_DIR)/pdn.odb))
$(eval $(call pipe_stage,place_initial,$(PIPE_DIR)/pins.odb))
$(eval $(call pipe_stage,scan_stitch,$(PIPE_DIR)/place_initial.odb))
$(eval $(call pipe_stage,placed,$(PIPE_DIR)/scan_stitch.odb))
$(eval $(call pipe_stage,cts,$(PIPE_DIR)/placed.odb))
$(eval $(call pipe_stage,repaired,$(PIPE_DIR)/cts.odb))
$(eval $(call pipe_stage,global_route,$(PIPE_DIR)/repaired.odb))
$(eval $(call pipe_stage,routed,$(PIPE_DIR)/global_route.odb))
$(eval $(call pipe_stage,eco,$(PIPE_DIR)/routed.odb))
$(eval $(call pipe_stage,final,$(PIPE_DIR)/eco.odb))

.PHONY: floorplan-tmu_pipe place-tmu_pipe cts-tmu_pipe route-tmu_pipe final-tmu_pipe
floorplan-tmu_pipe: $(PIPE_DIR)/floorplan.odb
place-tmu_pipe: $(PIPE_DIR)/placed.odb
cts-tmu_pipe: $(PIPE_DIR)/repaired.odb
route-tmu_pipe: $(PIPE_DIR)/routed.odb
final-tmu_pipe: $(PIPE_DIR)/final.odb

$(PIPE_DIR)/%.v $(PIPE_DIR)/%.noscan.v &: $(PIPE_DIR)/%.odb flow/common/write_netlist.tcl
	$(PIPE_ENV) STAGE_IN=$* $(LAYPNR) -exit flow/common/write_netlist.tcl \
	    > $(PIPE_DIR)/logs/write_netlist_$*.log 2>&1 \
	    || { tail -20 $(PIPE_DIR)/logs/write_netlist_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# GDS with KLayout
# ----------------------------------------------------------------------------

# The routed DEF streamed over the layout platform's LEFs and layer map, with
# the cells' and banks' own layouts merged in. The bank's GDS holds bit-cell
# frames that are empty by design.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PIPE_GDS     := $(PIPE_DIR)/tmu_pipe.gds
BANK_EMPTY   := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: gds-tmu_pipe gds-bad-tmu_pipe
gds-tmu_pipe: $(PIPE_GDS)

$(PIPE_GDS): $(PIPE_DIR)/final.odb flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(PIPE_DIR)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(PLATFORM_DIR)/gds/$(BANK_CELL).gds \
	    --map $(PLATFORM_DIR)/sg13g2.map --allow-empty '$(BANK_EMPTY)' --out $@
	$(CHECK_CELLS) --gds $@

# The merge must stop when a cell keeps only its abstract: here the banks,
# whose GDS is left out.
gds-bad-tmu_pipe: $(PIPE_DIR)/final.odb
	@if $(PYTHON_EXE) flow/common/gds_merge.py --def $(PIPE_DIR)/final.def \
	        --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	        --map $(PLATFORM_DIR)/sg13g2.map --out $(PIPE_DIR)/gds_bad.gds; then \
	    echo "gds-bad-tmu_pipe: the merge passed banks without layout"; exit 1; fi
	@echo "gds-bad-tmu_pipe: the merge stopped on the missing bank layout, as it must"

# ----------------------------------------------------------------------------
# Hand-off views with laypnr
# ----------------------------------------------------------------------------

# The views for the top, all from the final routed layout. OpenROAD's
# extraction over the DEF gives each corner's SPEF, because laypnr's own
# read 7% more capacitance than the sign-off's and, from the database, a
# tenth of the via resistance. Each mode's constraints are then written at
# each corner with the reference latency of every budget as a value, and
# laypnr writes each corner's Liberty (one session a corner) and the
# abstract from the layout constraints of that corner.
#
# The view's clock pin can hold only the lumped capacitance of its long
# port net, so a driver on it sees the whole net, and the view then adds the
# net's wire delay again: its clock ran 15 ps late at slow and 10 ps at
# fast. Each view's clock arcs are moved by the difference between the
# pipe's output slacks timed flat and through the view, both driven as the
# mode func's constraints say.
HANDOFF_DIR     := $(PIPE_DIR)/views
HANDOFF_WORK    := $(PIPE_DIR)/views_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_SCRIPTS := flow/common/extract_views.tcl flow/common/corners.tcl scripts/write_handoff_sdc.tcl

# One plain SDC: $(1) views folder, $(2) level, $(3) source SDC, $(4) output,
# with the corner from the calling shell.
# The log's name holds the output's folder, as the grades' SDC share names.
handoff_sdc = NETLIST=$(1)/../final.v TOP=$(2) CORNER=$$corner SPEF=$(1)/$(2)_$$corner.spef SDC=$(3) OUT=$(4) \
    sta -no_init -exit scripts/write_handoff_sdc.tcl > $(1)/logs/$(call handoff_log,$(4)) 2>&1 \
    || { tail -20 $(1)/logs/$(call handoff_log,$(4)); exit 1; }
handoff_log = $(notdir $(patsubst %/,%,$(dir $(1))))_$(notdir $(1)).log

.PHONY: handoff-tmu_pipe
handoff-tmu_pipe: $(HANDOFF_DIR)/handoff.stamp

$(HANDOFF_DIR)/handoff.stamp: $(PIPE_DIR)/final.odb $(PIPE_DIR)/final.v $(PIPE_GDS) $(PIPE_FLOW_SDC) \
                              $(foreach mode,$(HANDOFF_MODES),constraints/tmu_pipe_$(mode).sdc) \
                              flow/tmu_pipe/views.tcl $(HANDOFF_SCRIPTS) scripts/view_clock_offset.tcl \
                              scripts/align_view_clock.py
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_WORK)
	LEVEL=tmu_pipe VIEWS_DIR=$(HANDOFF_DIR) STAGE_DEF=$(PIPE_DIR)/final.def \
	    openroad -exit flow/common/extract_views.tcl > $(HANDOFF_DIR)/logs/extract.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/logs/extract.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        $(call handoff_sdc,$(HANDOFF_DIR),tmu_pipe,constraints/tmu_pipe_$$mode.sdc,$(HANDOFF_DIR)/tmu_pipe_$${mode}_$$corner.sdc); \
	    done; \
	    $(call handoff_sdc,$(HANDOFF_DIR),tmu_pipe,$(PIPE_FLOW_SDC),$(HANDOFF_WORK)/flow_$$corner.sdc); \
	    grep -v '^ *set_driving_cell' $(HANDOFF_WORK)/flow_$$corner.sdc > $(HANDOFF_WORK)/views_$$corner.sdc; \
	    CORNER=$$corner VIEWS_DIR=$(HANDOFF_DIR) STAGE_DB=$(PIPE_DIR)/final.odb VIEW_SDC=$(HANDOFF_WORK)/views_$$corner.sdc \
	        $(LAYPNR) -exit flow/tmu_pipe/views.tcl > $(HANDOFF_DIR)/logs/$$corner.log 2>&1 \
	        || { tail -30 $(HANDOFF_DIR)/logs/$$corner.log; exit 1; }; \
	    if grep -E -n '$(LAYPNR_FATAL)' $(HANDOFF_DIR)/logs/$$corner.log; then exit 1; fi; \
	    test -s $(HANDOFF_DIR)/tmu_pipe_$$corner.lib || exit 1; \
	    for role in flat view; do \
	        ROLE=$$role NETLIST=$(PIPE_DIR)/final.v SPEF=$(HANDOFF_DIR)/tmu_pipe_$$corner.spef \
	        VIEW_LIB=$(HANDOFF_DIR)/tmu_pipe_$$corner.lib WORK=$(HANDOFF_WORK) CORNER=$$corner \
	        SDC=$(HANDOFF_DIR)/tmu_pipe_func_$$corner.sdc OUT=$(HANDOFF_WORK)/$${role}_$$corner.tsv \
	            sta -no_init -exit scripts/view_clock_offset.tcl > $(HANDOFF_DIR)/logs/offset_$${role}_$$corner.log 2>&1 \
	            || { tail -20 $(HANDOFF_DIR)/logs/offset_$${role}_$$corner.log; exit 1; }; \
	    done; \
	    $(PYTHON_EXE) scripts/align_view_clock.py --flat $(HANDOFF_WORK)/flat_$$corner.tsv \
	        --view $(HANDOFF_WORK)/view_$$corner.tsv --clock core_clk $(HANDOFF_DIR)/tmu_pipe_$$corner.lib || exit 1; \
	done
	! grep -l -E 'signoff/sdc\.tcl|at_mean_arrival|reference_pin' $(HANDOFF_DIR)/*.sdc $(HANDOFF_WORK)/*.sdc
	test -s $(HANDOFF_DIR)/tmu_pipe.lef
	cp $(PIPE_GDS) $(HANDOFF_DIR)/tmu_pipe.gds
	cp $(PIPE_DIR)/final.v $(HANDOFF_DIR)/tmu_pipe.v
	cp $(PIPE_DIR)/final.noscan.v $(HANDOFF_DIR)/tmu_pipe.noscan.v
	$(CHECK_CELLS) --netlist $(HANDOFF_DIR)/tmu_pipe.v
	touch $@

# ----------------------------------------------------------------------------
# Scan shift simulation with Icarus Verilog
# ----------------------------------------------------------------------------

# Every chain of the final netlist shifts all zeros and then 0011 in the mode
# shift, with cell models from the slow Liberty. The bad case cuts one chain
# of a copy and must fail.
SCAN_SHIFT = $(PYTHON_EXE) scripts/scan_shift.py --top tmu_pipe --liberty $(SLOW_LIB) \
             --macro-liberty $(BANK_SLOW) --max-chain 1200

.PHONY: scan-shift-tmu_pipe scan-shift-bad-tmu_pipe
scan-shift-tmu_pipe: $(PIPE_DIR)/final.v
	$(SCAN_SHIFT) --netlist $< --work $(PIPE_DIR)/scan_shift

scan-shift-bad-tmu_pipe: $(PIPE_DIR)/final.v
	mkdir -p $(PIPE_DIR)/scan_shift_bad
	$(PYTHON_EXE) tests/cases/scan_shift_cut.py $< $(PIPE_DIR)/scan_shift_bad/cut.v
	@if $(SCAN_SHIFT) --netlist $(PIPE_DIR)/scan_shift_bad/cut.v --work $(PIPE_DIR)/scan_shift_bad; then \
	    echo "scan-shift-bad-tmu_pipe: a netlist with a cut chain passed"; exit 1; fi
	@echo "scan-shift-bad-tmu_pipe: the cut chain failed, as it must"

# ----------------------------------------------------------------------------
# Placed timing, mode func
# ----------------------------------------------------------------------------

.PHONY: timing-tmu_pipe
timing-tmu_pipe: $(PIPE_DIR)/placed.odb
	$(PIPE_ENV) SDC=constraints/tmu_pipe_func.sdc STAGE_IN=placed \
	    $(LAYPNR) -exit flow/common/report_timing.tcl > $(PIPE_DIR)/logs/timing_func.log 2>&1 \
	    || { tail -20 $(PIPE_DIR)/logs/timing_func.log; exit 1; }
	grep -E '^timing:' $(PIPE_DIR)/logs/timing_func.log

# ----------------------------------------------------------------------------
# Equivalence with eqcheck
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
# The proof is of the mode func: scan_en and test_mode are held low. With
# test_mode free, the reset bypass mux, which synthesis builds of gates
# (MAP-008), ends the job as a control hazard (exit 2); the bypass is
# covered by the scan shift simulation instead.
EQ_DIR := $(PIPE_DIR)/eqcheck

.PHONY: eqcheck-tmu_pipe
eqcheck-tmu_pipe: $(PIPE_DIR)/placed.noscan.v $(PIPE_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top tmu_pipe --lib $(SLOW_LIB) --lib $(BANK_SLOW) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(PIPE_SOURCES) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp $(PIPE_DIR)/placed.noscan.v $(EQ_DIR)/in/net.v
	cp -r $(PIPE_SYNTH)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'tmu_pipe'" \
	    "verilog_design2_top: 'tmu_pipe'" \
	    "liberty_files: ['$(SLOW_LIB)', '$(BANK_SLOW)']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk']" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['in/stages']" \
	    "threads: 4" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck-tmu_pipe: exit $$status, not proved"; exit 1; fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The pipe through global placement. Its stages stop on an unconstrained
# endpoint, a constraint that matches nothing, a macro that is loose, off the
# grid, outside the core or overlapping, and a supply pin on no net.
.PHONY: ci-tmu_pipe ci-bad-sdc
ci-tmu_pipe: cells check-cells-bad place-tmu_pipe timing-tmu_pipe eqcheck-tmu_pipe
	$(CHECK_CELLS) --netlist $(PIPE_DIR)/placed.v
	signoff run signoff/tmu_pipe.toml --early $(PIPE_DIR)/placed.def

# A stage must stop on a constraint that matches nothing.
ci-bad-sdc: $(PIPE_DIR)/floorplan.odb
	rm -rf $(PIPE_DIR)/bad_sdc
	mkdir -p $(PIPE_DIR)/bad_sdc/logs
	cp $(PIPE_DIR)/floorplan.odb $(PIPE_DIR)/bad_sdc/
	@if $(MAKE) -f tools/tools.mk --no-print-directory $(PIPE_DIR)/bad_sdc/scan_replace.odb \
	        PIPE_DIR=$(PIPE_DIR)/bad_sdc PIPE_FLOW_SDC=tests/cases/tmu_pipe_unmatched.sdc \
	        -o $(PIPE_DIR)/bad_sdc/floorplan.odb; then \
	    echo "ci-bad-sdc: a stage passed a constraint that matches nothing"; exit 1; fi
	@echo "ci-bad-sdc: the stage stopped on the unmatched constraint, as it must"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# laypnr draws no picture, so OpenROAD reads the DEF. The routed picture is
# drawn at 3 um a pixel, which keeps it under 300 kB.
.PHONY: picture-tmu_pipe picture-final-tmu_pipe
picture-tmu_pipe: $(PIPE_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(PIPE_DIR) STAGE_IN=placed \
	    openroad -exit flow/common/picture.tcl > $(PIPE_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(PIPE_DIR)/logs/picture.log; exit 1; }
	@echo "picture: $(PIPE_DIR)/placed.png"

picture-final-tmu_pipe: $(PIPE_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(PIPE_DIR) STAGE_IN=final RESOLUTION=3.0 \
	    openroad -exit flow/common/picture.tcl > $(PIPE_DIR)/logs/picture_final.log 2>&1 \
	    || { tail -20 $(PIPE_DIR)/logs/picture_final.log; exit 1; }
	test $$(stat -c %s $(PIPE_DIR)/final.png) -lt 307200
	@echo "picture: $(PIPE_DIR)/final.png"
