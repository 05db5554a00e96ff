# ============================================================================
# release14.mk
# Top pins against release 1.4's own abstract
# ============================================================================

BUILD      ?= build
PYTHON_EXE ?= /opt/eda/bin/python

# ----------------------------------------------------------------------------
# Release 1.4 from its commit
# ----------------------------------------------------------------------------

RELEASE14_COMMIT  := a407bc3
RELEASE14_DIR     := $(BUILD)/release_1_4
RELEASE14_SRC     := $(RELEASE14_DIR)/src
RELEASE14_BUILD   := $(RELEASE14_DIR)/build
RELEASE14_VIEWS   := $(RELEASE14_BUILD)/stop/layout/views
RELEASE14_LEF     := $(RELEASE14_VIEWS)/pegasus_tmu.lef
RELEASE14_HANDOFF := $(RELEASE14_VIEWS)/handoff.stamp

# The export is made once. Exported again, every file would be newer than
# the build's results and the whole release would be laid out again.
$(RELEASE14_DIR)/export.stamp:
	@git cat-file -e '$(RELEASE14_COMMIT)^{commit}' 2>/dev/null \
	    || { echo "release-1.4: commit $(RELEASE14_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(RELEASE14_SRC)
	mkdir -p $(RELEASE14_SRC) $(RELEASE14_BUILD)
	git archive --format=tar -o $(RELEASE14_DIR)/src.tar $(RELEASE14_COMMIT)
	tar -xf $(RELEASE14_DIR)/src.tar -C $(RELEASE14_SRC)
	rm -f $(RELEASE14_DIR)/src.tar
	ln -sfn "$$(realpath $(RELEASE14_BUILD))" $(RELEASE14_SRC)/build
	touch $@

# The release's own make builds its top views in its own folder. Its
# command line and environment are cleared of this make's variables,
# because an inherited BUILD would override the release's own build folder
# and lay it out over this one.
RELEASE14_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u GRADE make -j 1

# The release's stage stamps read the cell list without making it, so a
# clean build must make cells first.
.PHONY: release-1.4-handoff
release-1.4-handoff: $(RELEASE14_DIR)/export.stamp
	cd $(RELEASE14_SRC) && $(RELEASE14_MAKE) cells handoff-stop > $(abspath $(RELEASE14_DIR))/handoff_stop.log 2>&1 \
	    || { tail -30 $(RELEASE14_DIR)/handoff_stop.log; echo "release-1.4-handoff: failed, see $(RELEASE14_DIR)/handoff_stop.log"; exit 1; }
	test -s $(RELEASE14_LEF) -a -e $(RELEASE14_HANDOFF)

# ----------------------------------------------------------------------------
# Pin comparison
# ----------------------------------------------------------------------------

# Each pin keeps its name, direction, layer, shapes and place, and the
# outline and obstructions stay as they were. Antenna figures may change.
PINS_TOP_LEF ?= $(BUILD)/spare/pegasus_tmu/views/pegasus_tmu.lef
PINS_BAD_LEF := $(RELEASE14_DIR)/pegasus_tmu_pin_moved.lef
COMPARE_PINS := $(PYTHON_EXE) scripts/compare_lef.py --macro pegasus_tmu --ignore-antenna

.PHONY: check-pins-1.4 check-pins-1.4-bad
check-pins-1.4: release-1.4-handoff
	test -s $(PINS_TOP_LEF)
	$(COMPARE_PINS) $(RELEASE14_LEF) $(PINS_TOP_LEF)

# Release 1.4's own abstract against a copy with span_valid, on Metal3 at
# the west edge, moved north by one Metal3 track
check-pins-1.4-bad: release-1.4-handoff
	awk '/^ *PIN span_valid *$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$3 = sprintf("%.2f", $$3 + 0.42); $$5 = sprintf("%.2f", $$5 + 0.42); moved = 1 } { print }' \
	    $(RELEASE14_LEF) > $(PINS_BAD_LEF)
	test "$$(diff $(RELEASE14_LEF) $(PINS_BAD_LEF) | grep -c '^> *RECT ')" = 1
	@if $(COMPARE_PINS) $(RELEASE14_LEF) $(PINS_BAD_LEF) > $(RELEASE14_DIR)/pins_bad.log 2>&1; then \
	    cat $(RELEASE14_DIR)/pins_bad.log; echo "check-pins-1.4-bad: a moved pin passed"; exit 1; fi
	@cat $(RELEASE14_DIR)/pins_bad.log
	@grep -q 'FAIL: pin span_valid differs' $(RELEASE14_DIR)/pins_bad.log \
	    || { echo "check-pins-1.4-bad: span_valid not named"; exit 1; }
	@echo "check-pins-1.4-bad: the moved pin failed, as it must"

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

# The top's pins are placed from a committed table, generated from release
# 1.4's abstract, so that the 150 MHz part drops into the 137 MHz part's
# floorplan. check-pin-places writes the table again into the build folder
# and holds the committed copy to it.
PIN_PLACES       := flow/pegasus_tmu/pin_places.tcl
PIN_PLACES_BUILT := $(RELEASE14_DIR)/pin_places.tcl
PIN_PLACES_FROM  := release 1.4's abstract of the top (commit $(RELEASE14_COMMIT), make pin-places)

.PHONY: pin-places check-pin-places
pin-places: release-1.4-handoff
	$(PYTHON_EXE) scripts/pin_places.py --lef $(RELEASE14_LEF) --macro pegasus_tmu \
	    --source "$(PIN_PLACES_FROM)" --out $(PIN_PLACES)

check-pin-places: release-1.4-handoff
	$(PYTHON_EXE) scripts/pin_places.py --lef $(RELEASE14_LEF) --macro pegasus_tmu \
	    --source "$(PIN_PLACES_FROM)" --out $(PIN_PLACES_BUILT)
	cmp $(PIN_PLACES) $(PIN_PLACES_BUILT) || { echo "check-pin-places: $(PIN_PLACES) is not what make pin-places writes"; exit 1; }
	@echo "check-pin-places: the committed table equals the one written from release 1.4's abstract"
