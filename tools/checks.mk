# ============================================================================
# checks.mk
# Four-state reset, AHB-Lite reset release, TopMetal2 spacing and flat
# timing checks
# ============================================================================

# Included after tools.mk, pegasus_tmu.mk and spare.mk, whose variables it
# uses. The top's checks read the top that ships, SHIP_TOP_DIR.

POPPY      ?= poppy
CHECKS_DIR := $(BUILD)/checks

.PHONY: checks checks-bad
checks: xprop ahb-reset ahb-reset-bad tm2-spacing-pegasus_tmu flat-timing
checks-bad: xprop-bad ahb-reset-bad tm2-spacing-bad flat-timing-bad

# ----------------------------------------------------------------------------
# Four-state reset check with poppy
# ----------------------------------------------------------------------------

# poppy simulates in four states, so a control output that a missing reset
# leaves unknown stays X in the bench's samples.
XPROP_DIR    := $(CHECKS_DIR)/xprop
XPROP_LEVELS := pegasus_tmu tmu_pipe

.PHONY: xprop xprop-bad
xprop: $(addprefix xprop-,$(XPROP_LEVELS))

define xprop_level
.PHONY: xprop-$(1)
xprop-$(1):
	mkdir -p $(XPROP_DIR)
	$(POPPY) sim -f tests/xprop/$(1)_xprop.f --top $(1)_xprop_tb --seed 1 --threads 1 \
	    > $(XPROP_DIR)/$(1).log 2>&1; status=$$$$?; \
	grep -E -m 25 'XPROP' $(XPROP_DIR)/$(1).log; \
	if [ $$$$status -ne 0 ] || grep -q '^ERROR' $(XPROP_DIR)/$(1).log \
	        || ! grep -q '^XPROP PASS $(1):' $(XPROP_DIR)/$(1).log; then \
	    echo "xprop-$(1): failed (exit $$$$status), see $(XPROP_DIR)/$(1).log"; exit 1; fi
endef

$(foreach level,$(XPROP_LEVELS),$(eval $(call xprop_level,$(level))))

# The skid buffer's count flop loses its reset in a build-time copy, so
# span_ready stays unknown after reset.
XPROP_BAD := $(XPROP_DIR)/bad

xprop-bad:
	rm -rf $(XPROP_BAD)
	mkdir -p $(XPROP_BAD)
	patch -s -r - -o - rtl/tmu_span_in.sv tests/cases/xprop_span_in_no_reset.patch > $(XPROP_BAD)/tmu_span_in.sv
	! cmp -s rtl/tmu_span_in.sv $(XPROP_BAD)/tmu_span_in.sv
	sed 's#^rtl/tmu_span_in.sv$$#$(XPROP_BAD)/tmu_span_in.sv#' tests/xprop/pegasus_tmu_xprop.f \
	    > $(XPROP_BAD)/pegasus_tmu_xprop.f
	grep -q '^$(XPROP_BAD)/tmu_span_in.sv$$' $(XPROP_BAD)/pegasus_tmu_xprop.f
	@if $(POPPY) sim -f $(XPROP_BAD)/pegasus_tmu_xprop.f --top pegasus_tmu_xprop_tb --seed 1 --threads 1 \
	        > $(XPROP_BAD)/pegasus_tmu.log 2>&1; then \
	    echo "xprop-bad: the check passed a flop without reset"; exit 1; fi
	@grep -E -m 6 'XPROP' $(XPROP_BAD)/pegasus_tmu.log
	@grep -q 'XPROP FAIL pegasus_tmu: [1-9]' $(XPROP_BAD)/pegasus_tmu.log \
	    || { echo "xprop-bad: the run failed, but not on an unknown output"; exit 1; }
	@echo "xprop-bad: the check failed on the flop without reset, as it must"

# ----------------------------------------------------------------------------
# AHB-Lite slave around the fabric reset's release, with poppy
# ----------------------------------------------------------------------------

# Directed test of the slave on a dedicated and on a shared segment
# (tests/ahb/tmu_ahb_slave_reset_tb.sv). Its bad cases run it on three
# build-time copies of the slave: the earlier releases' logic, which drops
# an address phase sampled while the slave is in reset, one that keeps an
# address phase that the bus showed while HRESETn was low, and one that
# holds such a phase with test_mode high.
AHB_DIR      := $(CHECKS_DIR)/ahb
AHB_BAD      := $(AHB_DIR)/bad
AHB_MUTANTS  := ahb_reset_phase_dropped ahb_reset_held_kept ahb_reset_test_mode_capture

.PHONY: ahb-reset ahb-reset-bad
ahb-reset:
	mkdir -p $(AHB_DIR)
	$(POPPY) sim -f tests/ahb/tmu_ahb_slave_reset.f --top tmu_ahb_slave_reset_tb --seed 1 --threads 1 \
	    > $(AHB_DIR)/ahb_reset.log 2>&1; status=$$?; \
	grep -E -m 10 'AHB RESET' $(AHB_DIR)/ahb_reset.log; \
	if [ $$status -ne 0 ] || grep -q '^ERROR' $(AHB_DIR)/ahb_reset.log \
	        || ! grep -q '^AHB RESET PASS:' $(AHB_DIR)/ahb_reset.log; then \
	    echo "ahb-reset: failed (exit $$status), see $(AHB_DIR)/ahb_reset.log"; exit 1; fi

ahb-reset-bad:
	rm -rf $(AHB_BAD)
	mkdir -p $(AHB_BAD)
	@for mutant in $(AHB_MUTANTS); do \
	    mkdir -p $(AHB_BAD)/$$mutant; \
	    patch -s -r - -o - rtl/tmu_ahb_slave.sv tests/cases/$$mutant.patch > $(AHB_BAD)/$$mutant/tmu_ahb_slave.sv || exit 1; \
	    ! cmp -s rtl/tmu_ahb_slave.sv $(AHB_BAD)/$$mutant/tmu_ahb_slave.sv || exit 1; \
	    sed "s#^rtl/tmu_ahb_slave.sv\$$#$(AHB_BAD)/$$mutant/tmu_ahb_slave.sv#" tests/ahb/tmu_ahb_slave_reset.f \
	        > $(AHB_BAD)/$$mutant/sources.f; \
	    grep -q "^$(AHB_BAD)/$$mutant/tmu_ahb_slave.sv\$$" $(AHB_BAD)/$$mutant/sources.f || exit 1; \
	    $(POPPY) sim -f $(AHB_BAD)/$$mutant/sources.f --top tmu_ahb_slave_reset_tb --seed 1 --threads 1 \
	        > $(AHB_BAD)/$$mutant/run.log 2>&1 || { echo "ahb-reset-bad: $$mutant did not run"; exit 1; }; \
	    grep -E -m 3 'AHB RESET' $(AHB_BAD)/$$mutant/run.log; \
	    grep -q '^AHB RESET FAIL: [1-9]' $(AHB_BAD)/$$mutant/run.log \
	        || { echo "ahb-reset-bad: the test passed $$mutant"; exit 1; }; \
	done
	@echo "ahb-reset-bad: the test failed on every bad slave, as it must"

# ----------------------------------------------------------------------------
# TopMetal2 spacing with KLayout
# ----------------------------------------------------------------------------

# The layer comes from the kit's LEF/DEF layer map at run time. A DEF can
# stand in for the GDS (DEF=path), read over the layout platform's
# technology LEF.
TM2_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS     ?= $(SHIP_TOP_GDS)

ifneq ($(DEF),)
TM2_INPUT := --def $(DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
             --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(BANK_CELL).lef
else
TM2_INPUT := --gds $(GDS)
endif

.PHONY: tm2-spacing-pegasus_tmu tm2-spacing-bad
tm2-spacing-pegasus_tmu:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_INPUT) --map $(TM2_MAP) --top pegasus_tmu

# Two of the generated pairs break the rule and three pass, so exactly two
# violations are expected.
tm2-spacing-bad:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/cases/tm2_spacing_bad_gds.py $(CHECKS_DIR)/tm2_spacing_bad.gds
	@if $(PYTHON_EXE) scripts/check_tm2_spacing.py --gds $(CHECKS_DIR)/tm2_spacing_bad.gds --map $(TM2_MAP) \
	        > $(CHECKS_DIR)/tm2_spacing_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/tm2_spacing_bad.log; echo "tm2-spacing-bad: the check passed a bad GDS"; exit 1; fi
	@cat $(CHECKS_DIR)/tm2_spacing_bad.log
	@grep -q '^tm2_spacing: 2 violations below' $(CHECKS_DIR)/tm2_spacing_bad.log \
	    || { echo "tm2-spacing-bad: expected exactly two violations"; exit 1; }
	@echo "tm2-spacing-bad: the check failed on the bad GDS, as it must"

# ----------------------------------------------------------------------------
# Flat timing with laypnr
# ----------------------------------------------------------------------------

# Both levels' netlists linked into one, each pipe instance annotated with
# the pipe's own SPEF. A laypnr session takes seconds, an openroad session
# (FLAT_TIMING_EXE=openroad) over a minute. CORNER in a SPEF path stands
# for slow or fast.
FLAT_DIR          := $(CHECKS_DIR)/flat_timing
FLAT_TIMING_EXE   ?= $(LAYPNR)
FLAT_MODES        := func shift
FLAT_CORNERS      := slow fast
FLAT_PIPES        := u_pipe0 u_pipe1 u_pipe2 u_pipe3
FLAT_TOP_NETLIST  ?= $(SHIP_TOP_DIR)/final.v
FLAT_PIPE_NETLIST ?= $(SHIP_PIPE_VIEWS)/tmu_pipe.v
FLAT_TOP_SPEF     ?= $(SHIP_TOP_VIEWS)/pegasus_tmu_CORNER.spef
FLAT_PIPE_SPEF    ?= $(SHIP_PIPE_VIEWS)/tmu_pipe_CORNER.spef
FLAT_LEFS         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                     $(PLATFORM_DIR)/lef/$(BANK_CELL).lef
FLAT_LIBS_slow    := $(SLOW_LIB) $(BANK_SLOW)
FLAT_LIBS_fast    := $(TIMING_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(TIMING_LIBS)/$(BANK_CELL)_fast_1p32V_m55C.lib

# Until the top is routed, the placed or synthesized netlists without
# parasitics exercise the script. Its figures are estimates.
FLAT_PLACED_TOP  ?= $(firstword $(wildcard $(TOP_DIR)/placed.v) $(TOP_NETLIST))
FLAT_PLACED_PIPE ?= $(firstword $(wildcard $(PIPE_DIR)/placed.v) $(PIPE_NETLIST))

# Input sets: final, placed, and missing (a top SPEF that does not exist)
FLAT_BAD := $(FLAT_DIR)/bad

FLAT_PARASITICS_final := spef
FLAT_TOP_final        := $(FLAT_TOP_NETLIST)
FLAT_PIPE_final       := $(FLAT_PIPE_NETLIST)
FLAT_TOP_SPEF_final   := $(FLAT_TOP_SPEF)
FLAT_PIPE_SPEF_final  := $(FLAT_PIPE_SPEF)

FLAT_PARASITICS_placed := none
FLAT_TOP_placed        := $(FLAT_PLACED_TOP)
FLAT_PIPE_placed       := $(FLAT_PLACED_PIPE)

FLAT_PARASITICS_missing := spef
FLAT_TOP_missing        := $(FLAT_PLACED_TOP)
FLAT_PIPE_missing       := $(FLAT_PLACED_PIPE)
FLAT_TOP_SPEF_missing   := $(FLAT_BAD)/absent_CORNER.spef
FLAT_PIPE_SPEF_missing  := $(FLAT_PIPE_SPEF)

# One session: $(1) input set, $(2) log folder, $(3) mode label, $(4) corner,
# $(5) SDC. A failed session sets status and the others still run.
define flat_session
FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_SDC=$(5) FLAT_PARASITICS=$(FLAT_PARASITICS_$(1)) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_$(1)) FLAT_PIPE_NETLIST=$(FLAT_PIPE_$(1)) FLAT_PIPES="$(FLAT_PIPES)" \
    FLAT_TOP_SPEF=$(subst CORNER,$(4),$(FLAT_TOP_SPEF_$(1))) \
    FLAT_PIPE_SPEF=$(subst CORNER,$(4),$(FLAT_PIPE_SPEF_$(1))) \
    FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(4))" \
    $(FLAT_TIMING_EXE) -exit scripts/flat_timing.tcl > $(2)/$(3)_$(4).log 2>&1 || status=1; \
grep -E '^flat_timing:' $(2)/$(3)_$(4).log || echo "flat_timing: $(3)/$(4): no result, see $(2)/$(3)_$(4).log"; \
if grep -E -n '$(LAYPNR_FATAL)' $(2)/$(3)_$(4).log; then status=1; fi; \
grep -q '^flat_timing: $(3)/$(4): PASS$$' $(2)/$(3)_$(4).log || status=1;
endef

.PHONY: flat-timing flat-timing-placed flat-timing-bad
# Both grades, each in a folder of its own, one session a mode and corner
FLAT_GRADES := 150 137

flat-timing:
	rm -rf $(FLAT_DIR)/final
	$(foreach grade,$(FLAT_GRADES),mkdir -p $(FLAT_DIR)/final/$(grade);)
	@status=0; \
	$(foreach grade,$(FLAT_GRADES),export GRADE=$(grade); echo "flat-timing: $(grade) MHz"; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,final,$(FLAT_DIR)/final/$(grade),$(mode),$(corner),constraints/pegasus_tmu_$(mode).sdc)))) \
	if [ $$status -ne 0 ]; then echo "flat-timing: failed, logs in $(FLAT_DIR)/final"; exit 1; fi; \
	echo "flat-timing: every mode and corner passed at $(FLAT_GRADES) MHz"

flat-timing-placed:
	rm -rf $(FLAT_DIR)/placed
	mkdir -p $(FLAT_DIR)/placed
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,placed,$(FLAT_DIR)/placed,$(mode),$(corner),constraints/pegasus_tmu_$(mode).sdc))) \
	if [ $$status -ne 0 ]; then echo "flat-timing-placed: failed, logs in $(FLAT_DIR)/placed"; exit 1; fi; \
	echo "flat-timing-placed: every mode and corner passed"

# Three broken inputs, each of which must fail for its own reason: the
# shift clock on core_clk cut from 40 to 4 ns (the mode whose setup passes
# on the placed netlists), the pixel outputs left without output delay, and
# a top SPEF that does not exist.
flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)
	sed -E 's/^(create_clock -name core_clk +-period) 40\.0 /\1 4.0 /' constraints/pegasus_tmu_shift.sdc \
	    > $(FLAT_BAD)/period.sdc
	grep -q '^create_clock -name core_clk *-period 4.0 ' $(FLAT_BAD)/period.sdc
	grep -v '^set_output_delay .*\$$pix_outputs$$' constraints/pegasus_tmu_func.sdc > $(FLAT_BAD)/unconstrained.sdc
	! grep -q '^set_output_delay .*pix_outputs$$' $(FLAT_BAD)/unconstrained.sdc
	@status=0; \
	$(call flat_session,placed,$(FLAT_BAD),period,slow,$(FLAT_BAD)/period.sdc) \
	$(call flat_session,placed,$(FLAT_BAD),unconstrained,slow,$(FLAT_BAD)/unconstrained.sdc) \
	$(call flat_session,missing,$(FLAT_BAD),missing,slow,constraints/pegasus_tmu_func.sdc) \
	if [ $$status -eq 0 ]; then echo "flat-timing-bad: a broken input passed"; exit 1; fi
	@grep -q '^flat_timing: FAIL: period/slow: .*setup WNS -' $(FLAT_BAD)/period_slow.log \
	    || { echo "flat-timing-bad: the cut period did not fail on setup"; exit 1; }
	@grep -q '^flat_timing: FAIL: unconstrained/slow: .*[1-9][0-9]* unconstrained endpoints' \
	    $(FLAT_BAD)/unconstrained_slow.log \
	    || { echo "flat-timing-bad: the missing output delays did not fail"; exit 1; }
	@grep -q '^flat_timing: FAIL: missing/slow: FLAT_TOP_SPEF: missing or empty' $(FLAT_BAD)/missing_slow.log \
	    || { echo "flat-timing-bad: the missing SPEF did not fail"; exit 1; }
	@echo "flat-timing-bad: every broken input failed for its own reason, as it must"

# ----------------------------------------------------------------------------
# Bench checks on the RTL with poppy
# ----------------------------------------------------------------------------

# The assertions on internals in tb/*_checks.sv, which the sign-off bench may
# not hold, run with every bench run of each level from the file lists. A
# merge whose output buffer starts full must fail them.
BENCH_CHECKS_DIR := $(BUILD)/bench_checks

.PHONY: bench-checks bench-checks-bad bench-checks-tmu_pipe bench-checks-pegasus_tmu
bench-checks: bench-checks-tmu_pipe bench-checks-pegasus_tmu bench-checks-bad

bench-checks-tmu_pipe bench-checks-pegasus_tmu: bench-checks-%:
	mkdir -p $(BENCH_CHECKS_DIR)/$*
	$(PYTHON_EXE) scripts/bench_runs.py designs/$*.json > $(BENCH_CHECKS_DIR)/$*/runs.txt
	run=0; while read -r args; do \
	    run=$$((run + 1)); log=$(BENCH_CHECKS_DIR)/$*/run$$run.log; \
	    $(POPPY) sim -f tb/$*.f --top $*_tb --seed 1 $$args > $$log 2>&1 \
	        || { echo "bench-checks: $* run $$run ($$args) failed, see $$log"; tail -5 $$log; exit 1; }; \
	    grep -q '^BENCH PASS' $$log || { echo "bench-checks: $* run $$run gave no BENCH PASS"; exit 1; }; \
	done < $(BENCH_CHECKS_DIR)/$*/runs.txt; \
	test $$run -gt 0; echo "bench-checks: $* passed $$run runs"

bench-checks-bad:
	$(PYTHON_EXE) tests/cases/bench_checks_bad.py $(BENCH_CHECKS_DIR)/bad
	@if $(POPPY) sim -f $(BENCH_CHECKS_DIR)/bad/pegasus_tmu.f --top pegasus_tmu_tb --seed 1 +test=resets +seed=5 \
	        > $(BENCH_CHECKS_DIR)/bad/run.log 2>&1; then \
	    echo "bench-checks-bad: the merge check passed a bad merge"; exit 1; fi
	grep -q 'tmu_merge: valid beat from output entry' $(BENCH_CHECKS_DIR)/bad/run.log
	@echo "bench-checks-bad: the bad merge failed its check, as it must"


# ----------------------------------------------------------------------------
# Pipe pin antenna values in laypnr's antenna check
# ----------------------------------------------------------------------------

# The top keeps diodes only where laypnr's antenna repair finds a rule
# broken, so its check must read the pipe pins' antenna values. The routed
# top is checked over the hand-off LEF and over a copy whose gate areas are
# a thousandth; the copy must show more violations. The bad case strips
# every antenna value, so that both runs agree and the check fails.
MACRO_ANTENNA_DIR := $(CHECKS_DIR)/macro_antenna

# $(1) pipe LEF, $(2) output label
macro_antenna = PIPE_LEF=$(1) DEF=$(SHIP_TOP_DIR)/final.def REPORT=$(MACRO_ANTENNA_DIR)/$(2).rpt \
    $(LAYPNR) -exit scripts/macro_antenna.tcl > $(MACRO_ANTENNA_DIR)/$(2).log 2>&1 \
    && sed -n 's/^macro_antenna: \([0-9][0-9]*\) nets.*/\1/p' $(MACRO_ANTENNA_DIR)/$(2).log | grep -x '[0-9][0-9]*'

# $(1) pipe LEF, $(2) label: both counts, then fail unless the scaled copy shows more
macro_antenna_compare = \
    awk '/ANTENNAGATEAREA/ { $$2 = sprintf("%.6f", $$2 / 1000) } { print }' $(1) > $(MACRO_ANTENNA_DIR)/$(2)_scaled.lef; \
    plain=$$($(call macro_antenna,$(1),$(2)_plain)) || { echo "macro-antenna: $(2): no count"; exit 1; }; \
    scaled=$$($(call macro_antenna,$(MACRO_ANTENNA_DIR)/$(2)_scaled.lef,$(2)_scaled)) \
        || { echo "macro-antenna: $(2): no count"; exit 1; }; \
    echo "macro-antenna: $(2): $$plain nets with the LEF, $$scaled with its gate areas a thousandth"; \
    test $$scaled -gt $$plain

.PHONY: macro-antenna macro-antenna-bad
macro-antenna: $(SHIP_TOP_DIR)/final.odb $(SHIP_PIPE_HANDOFF)
	mkdir -p $(MACRO_ANTENNA_DIR)
	@$(call macro_antenna_compare,$(SHIP_PIPE_LEF),handoff)

macro-antenna-bad: $(SHIP_TOP_DIR)/final.odb $(SHIP_PIPE_HANDOFF)
	mkdir -p $(MACRO_ANTENNA_DIR)
	grep -v 'ANTENNA' $(SHIP_PIPE_LEF) > $(MACRO_ANTENNA_DIR)/stripped.lef
	@if ( $(call macro_antenna_compare,$(MACRO_ANTENNA_DIR)/stripped.lef,stripped) ); then \
	    echo "macro-antenna-bad: a LEF without antenna values passed"; exit 1; fi
	@echo "macro-antenna-bad: the LEF without antenna values failed, as it must"

# Every chain of the shipped top's netlist, through the shipped pipe's own
# netlist, and every chain of the shipped pipe
.PHONY: scan-shift-ship
scan-shift-ship: $(SHIP_TOP_DIR)/final.v $(SHIP_PIPE_HANDOFF)
	$(PYTHON_EXE) scripts/scan_shift.py --top tmu_pipe --liberty $(SLOW_LIB) \
	    --macro-liberty $(BANK_SLOW) --max-chain 1200 \
	    --spare 'spare_*' --netlist $(SHIP_PIPE_DIR)/final.v --work $(SHIP_PIPE_DIR)/scan_shift
	$(PYTHON_EXE) scripts/scan_shift.py --top pegasus_tmu --liberty $(SLOW_LIB) \
	    --macro-liberty $(BANK_SLOW) --max-chain 1200 \
	    --spare 'spare_*' $(if $(SHIP_TOP_USED),--used $(SHIP_TOP_USED)) \
	    --netlist $(SHIP_TOP_DIR)/final.v --netlist $(SHIP_PIPE_VIEWS)/tmu_pipe.v --work $(SHIP_TOP_DIR)/scan_shift

# Approved cells in the shipped pipe's and top's final netlist and GDS
.PHONY: check-cells-ship
check-cells-ship: $(SHIP_PIPE_DIR)/final.v $(SHIP_PIPE_GDS) $(SHIP_TOP_DIR)/final.v $(SHIP_TOP_GDS)
	$(CHECK_CELLS) --netlist $(SHIP_PIPE_DIR)/final.v --gds $(SHIP_PIPE_GDS)
	$(CHECK_CELLS) --macro tmu_pipe --netlist $(SHIP_TOP_DIR)/final.v
	$(CHECK_CELLS) --macro tmu_pipe --gds $(SHIP_TOP_GDS)

# The floorplan and scan targets on the shipped levels' final DEFs, the
# top with the pipes' chain lengths from the pipe's own check
.PHONY: check-floorplan-ship
check-floorplan-ship: $(SHIP_PIPE_DIR)/final.odb $(SHIP_TOP_DIR)/final.odb $(SHIP_PIPE_HANDOFF)
	mkdir -p $(CHECK_DIR)
	CHECK_LEVEL=tmu_pipe CHECK_DEF=$(SHIP_PIPE_DIR)/final.def \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/tmu_pipe_ship.log 2>&1; \
	    status=$$?; grep '^check_floorplan:' $(CHECK_DIR)/tmu_pipe_ship.log; test $$status -eq 0
	CHECK_LEVEL=pegasus_tmu CHECK_DEF=$(SHIP_TOP_DIR)/final.def PIPE_LEF=$(SHIP_PIPE_LEF) \
	PIPE_CHAINS="$$(sed -n 's/^check_floorplan: ok   scan: chain \([0-9]*\) holds \([0-9]*\) flops.*/\2/p' $(CHECK_DIR)/tmu_pipe_ship.log)" \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/pegasus_tmu_ship.log 2>&1; \
	    status=$$?; grep '^check_floorplan:' $(CHECK_DIR)/pegasus_tmu_ship.log; test $$status -eq 0

# Integration figures of the pipe and the top that ships, one corner a
# session, for the integration notes
.PHONY: measure-integration-ship
measure-integration-ship: $(SHIP_PIPE_HANDOFF) $(SHIP_TOP_HANDOFF)
	rm -rf $(MEASURE_DIR)
	mkdir -p $(MEASURE_DIR)
	for corner in $(MEASURE_CORNERS); do \
	    MEASURE_DESIGN=$(SHIP_PIPE_DIR)/final.odb MEASURE_VIEW_LEF=$(SHIP_PIPE_LEF) \
	    MEASURE_SDC=constraints/tmu_pipe_func.sdc MEASURE_CORNER=$$corner \
	    MEASURE_SPEF=$(SHIP_PIPE_VIEWS)/tmu_pipe_$$corner.spef \
	        $(LAYPNR) -exit scripts/measure_integration.tcl > $(MEASURE_DIR)/tmu_pipe_$$corner.log 2>&1 \
	        || { tail -20 $(MEASURE_DIR)/tmu_pipe_$$corner.log; exit 1; }; \
	    MEASURE_DESIGN=$(SHIP_TOP_DIR)/final.odb MEASURE_VIEW_LEF=$(SHIP_TOP_VIEWS)/pegasus_tmu.lef \
	    MEASURE_SDC=constraints/pegasus_tmu_func.sdc MEASURE_CORNER=$$corner \
	    MEASURE_SPEF=$(SHIP_TOP_VIEWS)/pegasus_tmu_$$corner.spef \
	    MEASURE_MACRO_LIBS=$(SHIP_PIPE_VIEWS)/tmu_pipe_$$corner.lib \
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
