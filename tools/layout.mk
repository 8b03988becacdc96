# Layout rules: floorplan and global placement with laypnr

DESIGN ?= meshlet_decoder
BUILD_DIR ?= build/$(DESIGN)
SDC_FUNC ?= constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_THREADS ?= 8
LAYPNR_FLAGS := -threads $(LAYOUT_THREADS) -no_splash -exit

# Inputs, and the box width once frozen (empty: derived from the netlist)
LAYOUT_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
LAYOUT_SDC ?= $(SDC_FUNC)
LAYOUT_WIDTH ?=
LAYOUT_SCRIPTS := $(wildcard flow/*.tcl)

FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR := $(BUILD_DIR)/place
ECO_DIR := $(BUILD_DIR)/eco
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(LAYOUT_SDC)

.PHONY: floorplan place eco layout-images check-floorplan check-floorplan-cases FORCE

# Rebuild when the inputs or the width change
LAYOUT_OPTIONS := netlist=$(LAYOUT_NETLIST) sdc=$(LAYOUT_SDC) width=$(LAYOUT_WIDTH)

$(FLOORPLAN_DIR)/options.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(LAYOUT_OPTIONS)' | cmp -s - $@ || echo '$(LAYOUT_OPTIONS)' > $@

FORCE:

# Floorplan: outline, notch, macros, taps, pins, grid and scan flops
floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) tools/layout.mk \
  $(FLOORPLAN_DIR)/options.txt
	@mkdir -p $(@D)
	@rm -f $(@D)/floorplan.*
	@echo "floorplan: laypnr on $(LAYOUT_NETLIST), log in $(@D)/floorplan.log"
	$(LAYOUT_ENV) NETLIST=$(LAYOUT_NETLIST) RESULTS_DIR=$(@D) LAYOUT_WIDTH=$(LAYOUT_WIDTH) \
	  $(LAYPNR) $(LAYPNR_FLAGS) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -n 20 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/floorplan.rpt

# Global placement, scan stitching and timing at the slow corner
place: $(PLACE_DIR)/place.odb

$(PLACE_DIR)/place.odb: $(FLOORPLAN_DIR)/floorplan.odb $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) tools/layout.mk
	@mkdir -p $(@D)
	@rm -f $(@D)/place.*
	@echo "place: laypnr on $<, log in $(@D)/place.log"
	$(LAYOUT_ENV) INPUT_DB=$< RESULTS_DIR=$(@D) \
	  $(LAYPNR) $(LAYPNR_FLAGS) -log $(@D)/place.log flow/place.tcl > /dev/null \
	  || { tail -n 20 $(@D)/place.log; exit 1; }
	@cat $(@D)/place.rpt

# ECO on the placed design: make eco ECO_EDITS=file.tcl
ECO_EDITS ?=
eco: $(PLACE_DIR)/place.odb
	@test -n "$(ECO_EDITS)" || { echo "eco: give ECO_EDITS=file.tcl" >&2; exit 1; }
	@mkdir -p $(ECO_DIR)
	$(LAYOUT_ENV) INPUT_DB=$< RESULTS_DIR=$(ECO_DIR) ECO_EDITS=$(ECO_EDITS) \
	  $(LAYPNR) $(LAYPNR_FLAGS) -log $(ECO_DIR)/eco.log flow/eco.tcl > /dev/null \
	  || { tail -n 20 $(ECO_DIR)/eco.log; exit 1; }
	@cat $(ECO_DIR)/eco.rpt

# Pictures of each stage
layout-images: $(FLOORPLAN_DIR)/floorplan.png $(PLACE_DIR)/place.png

%.png: %.def flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(basename $@)_image.log 2>&1

$(FLOORPLAN_DIR)/floorplan.def: $(FLOORPLAN_DIR)/floorplan.odb
$(PLACE_DIR)/place.def: $(PLACE_DIR)/place.odb

# Floorplan and scan targets on the placed design
CHECK_DEF ?= $(PLACE_DIR)/place.def
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF)

check-floorplan: $(CHECK_DEF)
	$(CHECK_ENV) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Each bad case edits the placed design and must fail with its own message
check-floorplan-cases: $(CHECK_DEF)
	@passed=0; failed=0; \
	for case in tests/cases/floorplan_*; do \
	  name=$$(basename $$case); \
	  $(CHECK_ENV) CHECK_EDIT=$$case/edit.tcl $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl > $(BUILD_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q -E -f $$case/expect $(BUILD_DIR)/$$name.log; then \
	    echo "$$name: failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: exit $$status, expected failure not seen (see $(BUILD_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
