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

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.stamp $(DONT_USE) $(PIPE_LIB) $(PIPE_LEF) $(TOP_SOURCES)
	mkdir -p $(TOP_SYNTH)
	$(GATESYN) --top pegasus_tmu --threads 4 \
	    --lib $(SLOW_LIB) --lib $(PIPE_LIB) \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    --lef $(PIPE_LEF) \
	    $(addprefix --dont-use ,$(shell cat $(DONT_USE))) \
	    --sdc $(TOP_SDC) --sdc-dir /opt/signoff \
	    --same-polarity --registers keep \
	    --tie-cells sg13g2_tielo L_LO sg13g2_tiehi L_HI \
	    -o $@ $(TOP_SOURCES) > $(TOP_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	$(GATESYN) counts --lib $(SLOW_LIB) --lib $(PIPE_LIB) --top pegasus_tmu $@ > $(TOP_SYNTH)/cells.rpt 2>&1 \
	    || { tail -20 $(TOP_SYNTH)/cells.rpt; exit 1; }

# ----------------------------------------------------------------------------
# Layout with laypnr
# ----------------------------------------------------------------------------

TOP_STAGES := floorplan scan_replace regions pdn pins placed
TOP_SCRIPT_floorplan    := flow/pegasus_tmu/floorplan.tcl
TOP_SCRIPT_scan_replace := flow/common/scan_replace.tcl
TOP_SCRIPT_regions      := flow/pegasus_tmu/regions.tcl
TOP_SCRIPT_pdn          := flow/pegasus_tmu/pdn.tcl
TOP_SCRIPT_pins         := flow/pegasus_tmu/pins.tcl
TOP_SCRIPT_placed       := flow/pegasus_tmu/place.tcl

TOP_ENV = LEVEL=pegasus_tmu STAGE_DIR=$(TOP_DIR) SDC=$(TOP_SDC) DONT_USE=$(DONT_USE) \
          NETLIST=$(TOP_NETLIST) PIPE_LEF=$(PIPE_LEF) PIPE_LIB=$(PIPE_LIB)

define top_stage
$(TOP_DIR)/stamps/$(1).stamp: FORCE
	@$(STAMP) $$@ $(TOP_SCRIPT_$(1)) $(wildcard flow/pegasus_tmu/*.tcl) flow/common/libraries.tcl \
	    $(TOP_SDC) $(DONT_USE)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/stamps/$(1).stamp $(2) $(PIPE_LEF) $(PIPE_LIB)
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
$(eval $(call top_stage,placed,$(TOP_DIR)/pins.odb))

.PHONY: floorplan-pegasus_tmu place-pegasus_tmu
floorplan-pegasus_tmu: $(TOP_DIR)/pins.odb
place-pegasus_tmu: $(TOP_DIR)/placed.odb

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Both levels' placed databases against the floorplan and scan targets, and
# the check itself once on a database that breaks them.
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PIPE_DIR)/placed.def $(TOP_DIR)/placed.def
	openroad -exit -no_init scripts/check_floorplan.tcl \
	    -- tmu_pipe $(PIPE_DIR)/placed.def pegasus_tmu $(TOP_DIR)/placed.def

check-floorplan-bad:
	@if openroad -exit -no_init scripts/check_floorplan.tcl -- pegasus_tmu tests/cases/check_floorplan_bad.def; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
	    echo "check-floorplan-bad: the check failed on the bad floorplan, as it must"; \
	fi
