# ============================================================================
# spare.mk
# Spare cells on both routed levels, and the views that ship
# ============================================================================

# Included after pegasus_tmu.mk. The pipe's stage starts from the routed
# pipe, $(PIPE_DIR)/final.odb, and the top's from the routed top,
# $(TOP_DIR)/final.odb. Both levels ship from these stages.

SPARE_DIR       := $(BUILD)/spare
SPARE_PIPE      := $(SPARE_DIR)/tmu_pipe
SPARE_TOP       := $(SPARE_DIR)/pegasus_tmu
SPARE_SCRIPTS   := flow/common/spare_cells.tcl flow/common/libraries.tcl $(ROUTER_HOOKS) flow/common/corners.tcl
SPARE_PER_GROUP := 2000

# Planned reach of a group, and every standard cell within reach of two
# groups (specification, section 12.2)
SPARE_PIPE_RADIUS := 225
SPARE_TOP_RADIUS  := 225
SPARE_COVER       := 2

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

$(SPARE_PIPE)/anchors.tcl: $(PIPE_DIR)/final.odb scripts/spare_anchors.py
	mkdir -p $(SPARE_PIPE)
	$(PYTHON_EXE) scripts/spare_anchors.py --def $(PIPE_DIR)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef \
	    --radius $(SPARE_PIPE_RADIUS) --cells-per-group $(SPARE_PER_GROUP) --cover $(SPARE_COVER) --out $@

$(SPARE_TOP)/anchors.tcl: $(TOP_DIR)/final.odb $(PIPE_HANDOFF) scripts/spare_anchors.py
	mkdir -p $(SPARE_TOP)
	$(PYTHON_EXE) scripts/spare_anchors.py --def $(TOP_DIR)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PIPE_LEF) \
	    --radius $(SPARE_TOP_RADIUS) --cells-per-group $(SPARE_PER_GROUP) --cover $(SPARE_COVER) --out $@

# ----------------------------------------------------------------------------
# Pipe stage with laypnr
# ----------------------------------------------------------------------------

SPARE_PIPE_ENV = LEVEL=tmu_pipe STAGE_DIR=$(SPARE_PIPE) SDC=$(PIPE_FLOW_SDC) DONT_USE=$(DONT_USE) \
                 CORNERS="slow fast" SPARE_START=$(PIPE_DIR)/final.odb \
                 SPARE_START_SPEF=$(PIPE_DIR)/final_CORNER.spef SPARE_ANCHORS=$(SPARE_PIPE)/anchors.tcl

.PHONY: spare-tmu_pipe spare-pegasus_tmu
spare-tmu_pipe: $(SPARE_PIPE)/final.odb $(SPARE_PIPE)/final.v
spare-pegasus_tmu: $(SPARE_TOP)/final.odb $(SPARE_TOP)/final.v

$(SPARE_PIPE)/stamps/final.stamp: FORCE | $(GRADE_FILE)
	@$(STAMP) $@ $(SPARE_SCRIPTS) flow/tmu_pipe/layers.tcl $(PIPE_FLOW_SDC) $(GRADE_INPUTS) $(DONT_USE)

$(SPARE_PIPE)/final.odb: $(SPARE_PIPE)/stamps/final.stamp $(SPARE_PIPE)/anchors.tcl $(PIPE_DIR)/final.odb
	mkdir -p $(SPARE_PIPE)/logs
	$(SPARE_PIPE_ENV) $(LAYPNR) -exit flow/common/spare_cells.tcl > $(SPARE_PIPE)/logs/spare_cells.log 2>&1 \
	    || { tail -30 $(SPARE_PIPE)/logs/spare_cells.log; exit 1; }
	@if grep -E -n '$(LAYPNR_FATAL)' $(SPARE_PIPE)/logs/spare_cells.log; then \
	    echo "spare: failed, see $(SPARE_PIPE)/logs/spare_cells.log"; rm -f $@; exit 1; fi
	@grep -E '^(spare|final|antenna)[a-z_]*:' $(SPARE_PIPE)/logs/spare_cells.log || true

$(SPARE_PIPE)/final.def: $(SPARE_PIPE)/final.odb ;

$(SPARE_PIPE)/final.v $(SPARE_PIPE)/final.noscan.v &: $(SPARE_PIPE)/final.odb flow/common/write_netlist.tcl
	$(SPARE_PIPE_ENV) STAGE_IN=final $(LAYPNR) -exit flow/common/write_netlist.tcl \
	    > $(SPARE_PIPE)/logs/write_netlist_final.log 2>&1 \
	    || { tail -20 $(SPARE_PIPE)/logs/write_netlist_final.log; exit 1; }

# ----------------------------------------------------------------------------
# Pipe GDS with KLayout
# ----------------------------------------------------------------------------

SPARE_PIPE_GDS := $(SPARE_PIPE)/tmu_pipe.gds

$(SPARE_PIPE_GDS): $(SPARE_PIPE)/final.odb flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(SPARE_PIPE)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(PLATFORM_DIR)/gds/$(BANK_CELL).gds \
	    --map $(PLATFORM_DIR)/sg13g2.map --allow-empty '$(BANK_EMPTY)' --out $@
	$(CHECK_CELLS) --gds $@

# ----------------------------------------------------------------------------
# Pipe hand-off views with laypnr
# ----------------------------------------------------------------------------

# Made as the routed pipe's (tools.mk): extraction over the DEF, one plain
# SDC a mode and corner at each grade (the 137 MHz grade's in grade_137/),
# one Liberty a corner in a session of its own with its clock arcs aligned
# with flat timing, and the abstract.
SPARE_PIPE_VIEWS   := $(SPARE_PIPE)/views
SPARE_PIPE_WORK    := $(SPARE_PIPE)/views_work
SPARE_PIPE_HANDOFF := $(SPARE_PIPE_VIEWS)/handoff.stamp
SPARE_PIPE_LEF     := $(SPARE_PIPE_VIEWS)/tmu_pipe.lef
SPARE_PIPE_LIBS    := $(SPARE_PIPE_VIEWS)/tmu_pipe_CORNER.lib

.PHONY: handoff-spare-tmu_pipe
handoff-spare-tmu_pipe: $(SPARE_PIPE_HANDOFF)

$(SPARE_PIPE_HANDOFF): $(SPARE_PIPE)/final.odb $(SPARE_PIPE)/final.v $(SPARE_PIPE_GDS) $(PIPE_FLOW_SDC) \
                       $(foreach mode,$(HANDOFF_MODES),constraints/tmu_pipe_$(mode).sdc) \
                       flow/tmu_pipe/views.tcl $(HANDOFF_SCRIPTS) scripts/view_clock_offset.tcl \
                       scripts/align_view_clock.py
	rm -rf $(SPARE_PIPE_VIEWS) $(SPARE_PIPE_WORK)
	mkdir -p $(SPARE_PIPE_VIEWS)/logs $(SPARE_PIPE_VIEWS)/grade_137 $(SPARE_PIPE_WORK)
	LEVEL=tmu_pipe VIEWS_DIR=$(SPARE_PIPE_VIEWS) STAGE_DEF=$(SPARE_PIPE)/final.def \
	    openroad -exit flow/common/extract_views.tcl > $(SPARE_PIPE_VIEWS)/logs/extract.log 2>&1 \
	    || { tail -30 $(SPARE_PIPE_VIEWS)/logs/extract.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        $(call handoff_sdc,$(SPARE_PIPE_VIEWS),tmu_pipe,constraints/tmu_pipe_$$mode.sdc,$(SPARE_PIPE_VIEWS)/tmu_pipe_$${mode}_$$corner.sdc); \
	        GRADE=137 $(call handoff_sdc,$(SPARE_PIPE_VIEWS),tmu_pipe,constraints/tmu_pipe_$$mode.sdc,$(SPARE_PIPE_VIEWS)/grade_137/tmu_pipe_$${mode}_$$corner.sdc); \
	    done; \
	    $(call handoff_sdc,$(SPARE_PIPE_VIEWS),tmu_pipe,$(PIPE_FLOW_SDC),$(SPARE_PIPE_WORK)/flow_$$corner.sdc); \
	    grep -v '^ *set_driving_cell' $(SPARE_PIPE_WORK)/flow_$$corner.sdc > $(SPARE_PIPE_WORK)/views_$$corner.sdc; \
	    CORNER=$$corner VIEWS_DIR=$(SPARE_PIPE_VIEWS) STAGE_DB=$(SPARE_PIPE)/final.odb VIEW_SDC=$(SPARE_PIPE_WORK)/views_$$corner.sdc \
	        $(LAYPNR) -exit flow/tmu_pipe/views.tcl > $(SPARE_PIPE_VIEWS)/logs/$$corner.log 2>&1 \
	        || { tail -30 $(SPARE_PIPE_VIEWS)/logs/$$corner.log; exit 1; }; \
	    if grep -E -n '$(LAYPNR_FATAL)' $(SPARE_PIPE_VIEWS)/logs/$$corner.log; then exit 1; fi; \
	    test -s $(SPARE_PIPE_VIEWS)/tmu_pipe_$$corner.lib || exit 1; \
	    for role in flat view; do \
	        ROLE=$$role NETLIST=$(SPARE_PIPE)/final.v SPEF=$(SPARE_PIPE_VIEWS)/tmu_pipe_$$corner.spef \
	        VIEW_LIB=$(SPARE_PIPE_VIEWS)/tmu_pipe_$$corner.lib WORK=$(SPARE_PIPE_WORK) CORNER=$$corner \
	        SDC=$(SPARE_PIPE_VIEWS)/tmu_pipe_func_$$corner.sdc OUT=$(SPARE_PIPE_WORK)/$${role}_$$corner.tsv \
	            sta -no_init -exit scripts/view_clock_offset.tcl > $(SPARE_PIPE_VIEWS)/logs/offset_$${role}_$$corner.log 2>&1 \
	            || { tail -20 $(SPARE_PIPE_VIEWS)/logs/offset_$${role}_$$corner.log; exit 1; }; \
	    done; \
	    $(PYTHON_EXE) scripts/align_view_clock.py --flat $(SPARE_PIPE_WORK)/flat_$$corner.tsv \
	        --view $(SPARE_PIPE_WORK)/view_$$corner.tsv --clock core_clk $(SPARE_PIPE_VIEWS)/tmu_pipe_$$corner.lib || exit 1; \
	done
	! grep -l -E 'signoff/sdc\.tcl|at_mean_arrival|reference_pin' $(SPARE_PIPE_VIEWS)/*.sdc $(SPARE_PIPE_VIEWS)/grade_137/*.sdc $(SPARE_PIPE_WORK)/*.sdc
	grep -q -- '-period 6.667' $(SPARE_PIPE_VIEWS)/tmu_pipe_func_slow.sdc
	grep -q -- '-period 7.299' $(SPARE_PIPE_VIEWS)/grade_137/tmu_pipe_func_slow.sdc
	test -s $(SPARE_PIPE_LEF)
	cp $(SPARE_PIPE_GDS) $(SPARE_PIPE_VIEWS)/tmu_pipe.gds
	cp $(SPARE_PIPE)/final.v $(SPARE_PIPE_VIEWS)/tmu_pipe.v
	cp $(SPARE_PIPE)/final.noscan.v $(SPARE_PIPE_VIEWS)/tmu_pipe.noscan.v
	$(CHECK_CELLS) --netlist $(SPARE_PIPE_VIEWS)/tmu_pipe.v
	touch $@

# ----------------------------------------------------------------------------
# Top stage with laypnr
# ----------------------------------------------------------------------------

# The new pipe's views time the top. The top's database keeps the routed
# pipe's abstract, which check-spare-lef holds equal to the new one.
SPARE_TOP_ENV = LEVEL=pegasus_tmu STAGE_DIR=$(SPARE_TOP) SDC=$(TOP_SDC) DONT_USE=$(DONT_USE) \
                MACRO_LEFS=$(SPARE_PIPE_LEF) MACRO_LIBS=$(SPARE_PIPE_LIBS) CORNERS="slow fast" \
                SPARE_START=$(TOP_DIR)/final.odb SPARE_START_SPEF=$(TOP_DIR)/final_CORNER.spef \
                SPARE_ANCHORS=$(SPARE_TOP)/anchors.tcl

$(SPARE_TOP)/stamps/final.stamp: FORCE | $(GRADE_FILE)
	@$(STAMP) $@ $(SPARE_SCRIPTS) flow/pegasus_tmu/layers.tcl flow/pegasus_tmu/optimization.tcl $(TOP_SDC) $(GRADE_INPUTS) $(DONT_USE)

$(SPARE_TOP)/final.odb: $(SPARE_TOP)/stamps/final.stamp $(SPARE_TOP)/anchors.tcl $(TOP_DIR)/final.odb $(SPARE_PIPE_HANDOFF)
	mkdir -p $(SPARE_TOP)/logs
	$(SPARE_TOP_ENV) $(LAYPNR) -exit flow/common/spare_cells.tcl > $(SPARE_TOP)/logs/spare_cells.log 2>&1 \
	    || { tail -30 $(SPARE_TOP)/logs/spare_cells.log; exit 1; }
	@if grep -E -n '$(LAYPNR_FATAL)' $(SPARE_TOP)/logs/spare_cells.log; then \
	    echo "spare: failed, see $(SPARE_TOP)/logs/spare_cells.log"; rm -f $@; exit 1; fi
	@grep -E '^(spare|final|antenna)[a-z_]*:' $(SPARE_TOP)/logs/spare_cells.log || true

$(SPARE_TOP)/final.def: $(SPARE_TOP)/final.odb ;

$(SPARE_TOP)/final.v $(SPARE_TOP)/final.noscan.v &: $(SPARE_TOP)/final.odb flow/common/write_netlist.tcl
	$(SPARE_TOP_ENV) STAGE_IN=final $(LAYPNR) -exit flow/common/write_netlist.tcl \
	    > $(SPARE_TOP)/logs/write_netlist_final.log 2>&1 \
	    || { tail -20 $(SPARE_TOP)/logs/write_netlist_final.log; exit 1; }

# ----------------------------------------------------------------------------
# Top GDS with KLayout
# ----------------------------------------------------------------------------

SPARE_TOP_GDS := $(SPARE_TOP)/pegasus_tmu.gds

$(SPARE_TOP_GDS): $(SPARE_TOP)/final.odb $(SPARE_PIPE_HANDOFF) flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $(SPARE_TOP)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef --lef $(SPARE_PIPE_LEF) \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(PLATFORM_DIR)/gds/$(BANK_CELL).gds \
	    --gds $(SPARE_PIPE_VIEWS)/tmu_pipe.gds \
	    --map $(PLATFORM_DIR)/sg13g2.map --allow-empty '$(BANK_EMPTY)' --out $@
	$(CHECK_CELLS) --macro tmu_pipe --gds $@

# ----------------------------------------------------------------------------
# Top hand-off views with laypnr
# ----------------------------------------------------------------------------

# As the pipe's, with the view-only additions of
# constraints/pegasus_tmu_view.sdc appended to each corner's constraints.
SPARE_TOP_VIEWS   := $(SPARE_TOP)/views
SPARE_TOP_WORK    := $(SPARE_TOP)/views_work
SPARE_TOP_HANDOFF := $(SPARE_TOP_VIEWS)/handoff.stamp

# The clock arcs move by the mean offset of the outputs, so each output
# keeps at most half the spread of the offsets against flat timing, and
# check-views holds every view to 0.010 ns of the sign-off. The top's
# core_clk outputs spread over 7 ps in release 1.4 and over 10.1 ps (all of
# them pix_data outputs, 0.0 to 10.1 ps) at the slow corner of release 2.0,
# whose tree spends skew on data paths (R26).
TOP_VIEW_SPREAD := 0.020

.PHONY: handoff-spare-pegasus_tmu
handoff-spare-pegasus_tmu: $(SPARE_TOP_HANDOFF)

$(SPARE_TOP_HANDOFF): $(SPARE_TOP)/final.odb $(SPARE_TOP)/final.v $(SPARE_TOP_GDS) $(SPARE_PIPE_HANDOFF) \
                      $(foreach mode,$(HANDOFF_MODES),constraints/pegasus_tmu_$(mode).sdc) \
                      constraints/pegasus_tmu_view.sdc flow/pegasus_tmu/views.tcl $(HANDOFF_SCRIPTS) \
                      scripts/view_clock_offset.tcl scripts/align_view_clock.py
	rm -rf $(SPARE_TOP_VIEWS) $(SPARE_TOP_WORK)
	mkdir -p $(SPARE_TOP_VIEWS)/logs $(SPARE_TOP_VIEWS)/grade_137 $(SPARE_TOP_WORK)
	LEVEL=pegasus_tmu VIEWS_DIR=$(SPARE_TOP_VIEWS) STAGE_DEF=$(SPARE_TOP)/final.def MACRO_LEFS=$(SPARE_PIPE_LEF) \
	    openroad -exit flow/common/extract_views.tcl > $(SPARE_TOP_VIEWS)/logs/extract.log 2>&1 \
	    || { tail -30 $(SPARE_TOP_VIEWS)/logs/extract.log; exit 1; }
	export MACRO_LIBS=$(SPARE_PIPE_LIBS); \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        $(call handoff_sdc,$(SPARE_TOP_VIEWS),pegasus_tmu,constraints/pegasus_tmu_$$mode.sdc,$(SPARE_TOP_VIEWS)/pegasus_tmu_$${mode}_$$corner.sdc); \
	        GRADE=137 $(call handoff_sdc,$(SPARE_TOP_VIEWS),pegasus_tmu,constraints/pegasus_tmu_$$mode.sdc,$(SPARE_TOP_VIEWS)/grade_137/pegasus_tmu_$${mode}_$$corner.sdc); \
	    done; \
	    { grep -v '^ *set_driving_cell' $(SPARE_TOP_VIEWS)/pegasus_tmu_func_$$corner.sdc; \
	      cat constraints/pegasus_tmu_view.sdc; } > $(SPARE_TOP_WORK)/views_$$corner.sdc; \
	    CORNER=$$corner VIEWS_DIR=$(SPARE_TOP_VIEWS) STAGE_DB=$(SPARE_TOP)/final.odb VIEW_SDC=$(SPARE_TOP_WORK)/views_$$corner.sdc \
	        $(LAYPNR) -exit flow/pegasus_tmu/views.tcl > $(SPARE_TOP_VIEWS)/logs/$$corner.log 2>&1 \
	        || { tail -30 $(SPARE_TOP_VIEWS)/logs/$$corner.log; exit 1; }; \
	    if grep -E -n '$(LAYPNR_FATAL)' $(SPARE_TOP_VIEWS)/logs/$$corner.log; then exit 1; fi; \
	    test -s $(SPARE_TOP_VIEWS)/pegasus_tmu_$$corner.lib || exit 1; \
	    for role in flat view; do \
	        TOP=pegasus_tmu ROLE=$$role NETLIST=$(SPARE_TOP)/final.v SPEF=$(SPARE_TOP_VIEWS)/pegasus_tmu_$$corner.spef \
	        VIEW_LIB=$(SPARE_TOP_VIEWS)/pegasus_tmu_$$corner.lib WORK=$(SPARE_TOP_WORK) CORNER=$$corner \
	        SDC=$(SPARE_TOP_VIEWS)/pegasus_tmu_func_$$corner.sdc OUT=$(SPARE_TOP_WORK)/$${role}_$$corner.tsv \
	            sta -no_init -exit scripts/view_clock_offset.tcl > $(SPARE_TOP_VIEWS)/logs/offset_$${role}_$$corner.log 2>&1 \
	            || { tail -20 $(SPARE_TOP_VIEWS)/logs/offset_$${role}_$$corner.log; exit 1; }; \
	    done; \
	    for clock in core_clk fabric_clk; do \
	        $(PYTHON_EXE) scripts/align_view_clock.py --flat $(SPARE_TOP_WORK)/flat_$$corner.tsv \
	            --view $(SPARE_TOP_WORK)/view_$$corner.tsv --clock $$clock --spread $(TOP_VIEW_SPREAD) \
	            $(SPARE_TOP_VIEWS)/pegasus_tmu_$$corner.lib || exit 1; \
	    done; \
	done
	! grep -l -E 'signoff/sdc\.tcl|at_mean_arrival|reference_pin' $(SPARE_TOP_VIEWS)/*.sdc $(SPARE_TOP_VIEWS)/grade_137/*.sdc $(SPARE_TOP_WORK)/*.sdc
	grep -q -- '-period 6.667' $(SPARE_TOP_VIEWS)/pegasus_tmu_func_slow.sdc
	grep -q -- '-period 7.299' $(SPARE_TOP_VIEWS)/grade_137/pegasus_tmu_func_slow.sdc
	test -s $(SPARE_TOP_VIEWS)/pegasus_tmu.lef
	cp $(SPARE_TOP_GDS) $(SPARE_TOP_VIEWS)/pegasus_tmu.gds
	cp $(SPARE_TOP)/final.v $(SPARE_TOP_VIEWS)/pegasus_tmu.v
	cp $(SPARE_TOP)/final.noscan.v $(SPARE_TOP_VIEWS)/pegasus_tmu.noscan.v
	$(CHECK_CELLS) --macro tmu_pipe --netlist $(SPARE_TOP_VIEWS)/pegasus_tmu.v
	touch $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: picture-spare
picture-spare: $(SPARE_PIPE)/final.odb $(SPARE_TOP)/final.odb $(SPARE_PIPE_HANDOFF)
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(SPARE_TOP) STAGE_IN=final RESOLUTION=5.0 MACRO_LEFS=$(SPARE_PIPE_LEF) \
	    openroad -exit flow/common/picture.tcl > $(SPARE_TOP)/logs/picture_final.log 2>&1 \
	    || { tail -20 $(SPARE_TOP)/logs/picture_final.log; exit 1; }
	test $$(stat -c %s $(SPARE_TOP)/final.png) -lt 307200

# ----------------------------------------------------------------------------
# Levels that ship in release 2.0
# ----------------------------------------------------------------------------

# Both grades sign off the same layouts: the 150 MHz configurations first,
# the grade that the layout is built for, then the 137 MHz ones.

SHIP_PIPE_DIR     := $(SPARE_PIPE)
SHIP_PIPE_GDS     := $(SPARE_PIPE_GDS)
SHIP_PIPE_VIEWS   := $(SPARE_PIPE_VIEWS)
SHIP_PIPE_HANDOFF := $(SPARE_PIPE_HANDOFF)
SHIP_PIPE_LEF     := $(SPARE_PIPE_LEF)
SHIP_PIPE_LIB     := $(SPARE_PIPE_VIEWS)/tmu_pipe_slow.lib
SHIP_PIPE_CONFIG  := tmu_pipe_150
SHIP_PIPE_CONFIGS := tmu_pipe_150 tmu_pipe

SHIP_TOP_DIR      := $(SPARE_TOP)
SHIP_TOP_GDS      := $(SPARE_TOP_GDS)
SHIP_TOP_VIEWS    := $(SPARE_TOP_VIEWS)
SHIP_TOP_HANDOFF  := $(SPARE_TOP_HANDOFF)
SHIP_TOP_CONFIG   := pegasus_tmu_150
SHIP_TOP_CONFIGS  := pegasus_tmu_150 pegasus_tmu
