# ============================================================================
# eco.mk
# Release 1.2 ECO on the routed top
# ============================================================================

# Included after pegasus_tmu.mk and after the Makefile's ECO sources. The
# ECO starts from release 1.1's routed top, $(TOP_DIR)/final.odb, which
# make builds from the unchanged scripts.

ECO_SYNTH   := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/pegasus_tmu.v
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_SOURCES_TOP = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_SOURCES))

# The top that ships in release 1.2, which the own checks read
SHIP_TOP_DIR     := $(ECO_LAYOUT)
SHIP_TOP_GDS     := $(ECO_LAYOUT)/pegasus_tmu.gds
SHIP_TOP_VIEWS   := $(ECO_LAYOUT)/views
SHIP_TOP_HANDOFF := $(SHIP_TOP_VIEWS)/handoff.stamp
SHIP_TOP_CONFIG  := pegasus_tmu_eco

# ----------------------------------------------------------------------------
# Synthesis with gatesyn
# ----------------------------------------------------------------------------

# The patched RTL with the top's own settings (pegasus_tmu.mk), so that the
# registers keep their names and the unchanged logic maps as before.
.PHONY: synth-eco
synth-eco: $(ECO_NETLIST)

$(ECO_SYNTH)/inputs.stamp: FORCE
	@$(STAMP) $@ tools/eco.mk $(TOP_SDC) $(DONT_USE) $(TOP_SOURCES) $(ECO_PATCHES)

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.stamp $(ECO_SRC)/patched.stamp $(DONT_USE) $(PIPE_HANDOFF)
	mkdir -p $(ECO_SYNTH)
	rm -rf $(ECO_SYNTH)/stages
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
	    "read_rtl -top pegasus_tmu $(ECO_SOURCES_TOP)" \
	    "link_design pegasus_tmu" \
	    "read_sdc -read_dir /opt/signoff $(TOP_SDC)" \
	    "set_max_delay $(TOP_SYNTH_ADDER_DELAY) -from [get_cells {u_span_setup.operand_*}]" \
	    "synthesize -effort high -stages $(ECO_SYNTH)/stages" \
	    "write_netlist $@" \
	    "report_cell_usage -flat > $(ECO_SYNTH)/cells.rpt" \
	    "report_design_area > $(ECO_SYNTH)/area.rpt" \
	    > $(ECO_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042|FLOW-046' $(ECO_SYNTH)/synth.log

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The cones of the new and changed registers, from the new netlist against
# the routed top's. Scan ports and the pipes' scan inputs are rewired by
# layout, so they are left out of the comparison.
ECO_PATCH := $(ECO_LAYOUT)/patch.tcl

$(ECO_PATCH): $(ECO_NETLIST) $(TOP_DIR)/final.v scripts/eco_cones.py
	mkdir -p $(ECO_LAYOUT)/reports
	$(PYTHON_EXE) scripts/eco_cones.py --liberty $(SLOW_LIB) --new $(ECO_NETLIST) --routed $(TOP_DIR)/final.v \
	    --inserted 'scan_out*' --inserted 'u_pipe*/scan_in*' \
	    --out $@ --report $(ECO_LAYOUT)/reports/eco_cones.txt \
	    | grep -v ': target '

# ----------------------------------------------------------------------------
# Layout with laypnr
# ----------------------------------------------------------------------------

# One stage on release 1.1's final database: the patch, its clock, scan
# enable and chain, placement with the standing cells locked, incremental
# routing and a timing round where the patch made timing worse. The flow's
# setup target is the top's own.
ECO_ENV = LEVEL=pegasus_tmu STAGE_DIR=$(ECO_LAYOUT) SDC=$(TOP_SDC) DONT_USE=$(DONT_USE) \
          MACRO_LEFS=$(PIPE_LEF) MACRO_LIBS=$(PIPE_LIBS) CORNERS="slow fast" \
          ECO_START=$(TOP_DIR)/final.odb ECO_START_SPEF=$(TOP_DIR)/final_CORNER.spef ECO_PATCH=$(ECO_PATCH) \
          ECO_SETUP_TARGET=$(TOP_ECO_TARGET)

.PHONY: eco-pegasus_tmu
eco-pegasus_tmu: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.v

$(ECO_LAYOUT)/stamps/final.stamp: FORCE
	@$(STAMP) $@ flow/pegasus_tmu/eco_function.tcl flow/pegasus_tmu/layers.tcl flow/pegasus_tmu/optimization.tcl \
	    flow/common/libraries.tcl flow/common/corners.tcl $(TOP_SDC) $(DONT_USE)

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/stamps/final.stamp $(ECO_PATCH) $(TOP_DIR)/final.odb $(PIPE_HANDOFF)
	mkdir -p $(ECO_LAYOUT)/logs
	$(ECO_ENV) $(LAYPNR) -exit flow/pegasus_tmu/eco_function.tcl > $(ECO_LAYOUT)/logs/eco_function.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT)/logs/eco_function.log; exit 1; }
	@if grep -E -n '$(LAYPNR_FATAL)' $(ECO_LAYOUT)/logs/eco_function.log; then \
	    echo "eco: failed, see $(ECO_LAYOUT)/logs/eco_function.log"; rm -f $@; exit 1; fi
	@grep -E '^(eco|eco_[a-z]+|final|antenna):' $(ECO_LAYOUT)/logs/eco_function.log || true

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.noscan.v &: $(ECO_LAYOUT)/final.odb flow/common/write_netlist.tcl
	$(ECO_ENV) STAGE_IN=final $(LAYPNR) -exit flow/common/write_netlist.tcl \
	    > $(ECO_LAYOUT)/logs/write_netlist_final.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/logs/write_netlist_final.log; exit 1; }

# ----------------------------------------------------------------------------
# GDS with KLayout
# ----------------------------------------------------------------------------

ECO_GDS := $(ECO_LAYOUT)/pegasus_tmu.gds

.PHONY: gds-eco
gds-eco: $(ECO_GDS)

$(ECO_GDS): $(ECO_LAYOUT)/final.odb $(PIPE_GDS_VIEW) flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(ECO_LAYOUT)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef --lef $(PIPE_LEF) \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(PLATFORM_DIR)/gds/$(BANK_CELL).gds \
	    --gds $(PIPE_GDS_VIEW) \
	    --map $(PLATFORM_DIR)/sg13g2.map --allow-empty '$(BANK_EMPTY)' --out $@
	$(CHECK_CELLS) --macro tmu_pipe --gds $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: picture-eco
picture-eco: $(ECO_LAYOUT)/final.odb
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(ECO_LAYOUT) STAGE_IN=final RESOLUTION=5.0 MACRO_LEFS=$(PIPE_LEF) \
	    openroad -exit flow/common/picture.tcl > $(ECO_LAYOUT)/logs/picture_final.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/logs/picture_final.log; exit 1; }
	test $$(stat -c %s $(ECO_LAYOUT)/final.png) -lt 307200
	@echo "picture: $(ECO_LAYOUT)/final.png"

# ----------------------------------------------------------------------------
# Hand-off views with laypnr
# ----------------------------------------------------------------------------

# The top's views as in pegasus_tmu.mk, made from the ECO'd database. Each
# corner's Liberty then has the clock arcs of core_clk and fabric_clk moved
# by how late the view's clock runs against flat timing, as the pipe's are.
# The top's outputs spread by up to 0.007 ns in that offset, where the
# pipe's agree to 0.002 ns, so the spread allowed is the view check's own
# tolerance.
ECO_VIEWS      := $(ECO_LAYOUT)/views
ECO_VIEWS_WORK := $(ECO_LAYOUT)/views_work

.PHONY: handoff-eco
handoff-eco: $(ECO_VIEWS)/handoff.stamp

$(ECO_VIEWS)/handoff.stamp: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.v $(ECO_GDS) $(PIPE_HANDOFF) \
                            $(foreach mode,$(HANDOFF_MODES),constraints/pegasus_tmu_$(mode).sdc) \
                            flow/pegasus_tmu/views.tcl $(HANDOFF_SCRIPTS) scripts/view_clock_offset.tcl \
                            scripts/align_view_clock.py
	rm -rf $(ECO_VIEWS) $(ECO_VIEWS_WORK)
	mkdir -p $(ECO_VIEWS)/logs $(ECO_VIEWS_WORK)
	LEVEL=pegasus_tmu VIEWS_DIR=$(ECO_VIEWS) STAGE_DEF=$(ECO_LAYOUT)/final.def MACRO_LEFS=$(PIPE_LEF) \
	    openroad -exit flow/common/extract_views.tcl > $(ECO_VIEWS)/logs/extract.log 2>&1 \
	    || { tail -30 $(ECO_VIEWS)/logs/extract.log; exit 1; }
	export MACRO_LIBS=$(PIPE_LIBS); \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        $(call handoff_sdc,$(ECO_VIEWS),pegasus_tmu,constraints/pegasus_tmu_$$mode.sdc,$(ECO_VIEWS)/pegasus_tmu_$${mode}_$$corner.sdc); \
	    done; \
	    grep -v '^ *set_driving_cell' $(ECO_VIEWS)/pegasus_tmu_func_$$corner.sdc > $(ECO_VIEWS_WORK)/views_$$corner.sdc; \
	    CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS) STAGE_DB=$(ECO_LAYOUT)/final.odb VIEW_SDC=$(ECO_VIEWS_WORK)/views_$$corner.sdc \
	        $(LAYPNR) -exit flow/pegasus_tmu/views.tcl > $(ECO_VIEWS)/logs/$$corner.log 2>&1 \
	        || { tail -30 $(ECO_VIEWS)/logs/$$corner.log; exit 1; }; \
	    if grep -E -n '$(LAYPNR_FATAL)' $(ECO_VIEWS)/logs/$$corner.log; then exit 1; fi; \
	    test -s $(ECO_VIEWS)/pegasus_tmu_$$corner.lib || exit 1; \
	    for role in flat view; do \
	        TOP=pegasus_tmu ROLE=$$role NETLIST=$(ECO_LAYOUT)/final.v SPEF=$(ECO_VIEWS)/pegasus_tmu_$$corner.spef \
	        VIEW_LIB=$(ECO_VIEWS)/pegasus_tmu_$$corner.lib WORK=$(ECO_VIEWS_WORK) CORNER=$$corner \
	        SDC=$(ECO_VIEWS)/pegasus_tmu_func_$$corner.sdc OUT=$(ECO_VIEWS_WORK)/$${role}_$$corner.tsv \
	            sta -no_init -exit scripts/view_clock_offset.tcl > $(ECO_VIEWS)/logs/offset_$${role}_$$corner.log 2>&1 \
	            || { tail -20 $(ECO_VIEWS)/logs/offset_$${role}_$$corner.log; exit 1; }; \
	    done; \
	    for clock in core_clk fabric_clk; do \
	        $(PYTHON_EXE) scripts/align_view_clock.py --flat $(ECO_VIEWS_WORK)/flat_$$corner.tsv \
	            --view $(ECO_VIEWS_WORK)/view_$$corner.tsv --clock $$clock --spread 0.010 \
	            $(ECO_VIEWS)/pegasus_tmu_$$corner.lib || exit 1; \
	    done; \
	done
	! grep -l -E 'signoff/sdc\.tcl|at_mean_arrival|reference_pin' $(ECO_VIEWS)/*.sdc $(ECO_VIEWS_WORK)/*.sdc
	test -s $(ECO_VIEWS)/pegasus_tmu.lef
	cp $(ECO_GDS) $(ECO_VIEWS)/pegasus_tmu.gds
	cp $(ECO_LAYOUT)/final.v $(ECO_VIEWS)/pegasus_tmu.v
	cp $(ECO_LAYOUT)/final.noscan.v $(ECO_VIEWS)/pegasus_tmu.noscan.v
	$(CHECK_CELLS) --macro tmu_pipe --netlist $(ECO_VIEWS)/pegasus_tmu.v
	touch $@
