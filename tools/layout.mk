# Layout rules: floorplan to final layout with laypnr

DESIGN ?= meshlet_decoder
BUILD_DIR ?= build/$(DESIGN)
SDC_FUNC ?= constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
LAYOUT_THREADS ?= 8
LAYPNR_FLAGS := -threads $(LAYOUT_THREADS) -no_splash -exit

# Inputs, and the box width once frozen (empty: derived from the netlist)
LAYOUT_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
LAYOUT_SDC ?= $(SDC_FUNC)
LAYOUT_WIDTH ?=

FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR := $(BUILD_DIR)/place
CTS_DIR := $(BUILD_DIR)/cts
ROUTE_DIR := $(BUILD_DIR)/route
ROUTE_ECO_DIR := $(BUILD_DIR)/route_eco
FINAL_DIR := $(BUILD_DIR)/final
ECO_DIR := $(BUILD_DIR)/eco
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
LAYOUT_OPTIONS := $(LAYPNR) $(LAYPNR_FLAGS) platform=$(PLATFORM_DIR)

# Scripts that each stage runs
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/checks.tcl $(LAYOUT_HOOKS)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/spares.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/pins.tsv flow/grid.tcl \
  $(FLOW_COMMON)
PLACE_SCRIPTS := flow/place.tcl flow/spares.tcl flow/clock.tcl flow/scan.tcl $(FLOW_COMMON)
CTS_SCRIPTS := flow/cts.tcl flow/clock_nets.tcl flow/spares.tcl flow/clock.tcl flow/scan.tcl $(FLOW_COMMON)
ROUTE_SCRIPTS := flow/route.tcl flow/route_repair.tcl $(FLOW_COMMON)
ROUTE_ECO_SCRIPTS := flow/route_eco.tcl flow/clock_nets.tcl $(FLOW_COMMON)
FINAL_SCRIPTS := flow/final.tcl $(FLOW_COMMON)

# Platform views for the stream
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeram_* fakeregfile_*

.PHONY: floorplan place cts global-route route route-eco final eco layout-images check-floorplan check-floorplan-cases \
  check-clock-ports check-clock-ports-cases check-scan-domains check-scan-domains-cases FORCE

FORCE:

# Content stamps
# A stage's stamp holds a hash of its inputs' content and options, and is written only when that
# hash changes, so that a stage is redone for changed content and never for a newer date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOORPLAN_SCRIPTS)
PLACE_INPUTS := $(FLOORPLAN_DIR)/floorplan.odb $(LAYOUT_SDC) $(PLACE_SCRIPTS)
CTS_INPUTS := $(PLACE_DIR)/place.odb $(LAYOUT_SDC) $(CTS_SCRIPTS)
ROUTE_INPUTS := $(CTS_DIR)/cts.odb $(LAYOUT_SDC) $(ROUTE_SCRIPTS)
ROUTE_ECO_INPUTS := $(ROUTE_DIR)/route.odb $(LAYOUT_SDC) $(ROUTE_ECO_SCRIPTS)
FINAL_INPUTS := $(ROUTE_ECO_DIR)/route_eco.odb $(LAYOUT_SDC) $(FINAL_SCRIPTS)
GDS_INPUTS := $(FINAL_DIR)/$(DESIGN).def flow/stream.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS)
SOURCES_INPUTS := $(FINAL_DIR)/$(DESIGN).odb flow/power_sources.tcl flow/settings.tcl

$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(LAYOUT_OPTIONS) width=$(LAYOUT_WIDTH))

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(LAYOUT_OPTIONS))

$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS),$(LAYOUT_OPTIONS))

$(ROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(LAYOUT_OPTIONS))

$(ROUTE_ECO_DIR)/inputs.sha256: $(ROUTE_ECO_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_ECO_INPUTS),$(LAYOUT_OPTIONS))

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(LAYOUT_OPTIONS))

$(FINAL_DIR)/gds.sha256: $(GDS_INPUTS) FORCE
	$(call content_stamp,$(GDS_INPUTS),$(KLAYOUT) empty=$(GDS_EMPTY))

$(FINAL_DIR)/sources.sha256: $(SOURCES_INPUTS) FORCE
	$(call content_stamp,$(SOURCES_INPUTS),$(LAYOUT_OPTIONS))

# Run one stage script: $(call run_stage,name,script,variables)
define run_stage
	@rm -f $(@D)/$(1).odb $(@D)/$(1).def $(@D)/$(1).v $(@D)/$(1).rpt
	@echo "$(1): laypnr, log in $(@D)/$(1).log"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) RESULTS_DIR=$(@D) $(3) $(LAYPNR) $(LAYPNR_FLAGS) -log $(@D)/$(1).log $(2) > /dev/null \
	  || { tail -n 20 $(@D)/$(1).log; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" >> $(@D)/$(1).rpt
	@cat $(@D)/$(1).rpt
endef

# Floorplan: outline, notch, macros, taps, pins, grid and scan flops
floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(call run_stage,floorplan,flow/floorplan.tcl,NETLIST=$(LAYOUT_NETLIST) LAYOUT_WIDTH=$(LAYOUT_WIDTH))

# Global placement, scan stitching and timing at the slow corner
place: $(PLACE_DIR)/place.odb

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	$(call run_stage,place,flow/place.tcl,INPUT_DB=$(FLOORPLAN_DIR)/floorplan.odb)

# Clock trees and timing repair at the slow and fast corners
cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	$(call run_stage,cts,flow/cts.tcl,INPUT_DB=$(PLACE_DIR)/place.odb)

# Global route, repair, detailed route; then, in a second session on the saved routes, repair on
# extracted wires, routing again, and fill
route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	$(call run_stage,droute,flow/route.tcl,INPUT_DB=$(CTS_DIR)/cts.odb)
	$(call run_stage,route,flow/route_repair.tcl,INPUT_DB=$(ROUTE_DIR)/droute.odb)

# Trial of the routing stage up to the repair on global routes, to judge a change of the earlier
# stages by its hold cells and slack there
GROUTE_DIR := $(BUILD_DIR)/groute
global-route: $(GROUTE_DIR)/groute.odb

$(GROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(LAYOUT_OPTIONS))

$(GROUTE_DIR)/groute.odb: $(GROUTE_DIR)/inputs.sha256
	$(call run_stage,droute,flow/route.tcl,INPUT_DB=$(CTS_DIR)/cts.odb ROUTE_UNTIL=global)

# Routed ECO: clock gates and port registers edited on the routed design, then repair on extracted wires
route-eco: $(ROUTE_ECO_DIR)/route_eco.odb

$(ROUTE_ECO_DIR)/route_eco.odb: $(ROUTE_ECO_DIR)/inputs.sha256
	$(call run_stage,route_eco,flow/route_eco.tcl,INPUT_DB=$(ROUTE_DIR)/route.odb)

# Final database, DEF, stream, picture and power feed points
final: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).png \
  $(FINAL_DIR)/power_sources.toml $(FINAL_DIR)/shift_hold.rpt

$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DIR)/inputs.sha256
	$(call run_stage,$(DESIGN),flow/final.tcl,INPUT_DB=$(ROUTE_ECO_DIR)/route_eco.odb)

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/gds.sha256
	@echo "stream: KLayout, log in $(@D)/stream.log"
	$(KLAYOUT) -zz -rd layout_def=$(FINAL_DIR)/$(DESIGN).def -rd tech=$(GDS_TECH) -rd lefs="$(GDS_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" -rd out=$@ -r flow/stream.py > $(@D)/stream.log 2>&1 \
	  || { tail -n 20 $(@D)/stream.log; exit 1; }
	@tail -n 1 $(@D)/stream.log

# Scan shift timing on the final layout, in a session of its own, since one session holds one mode
SHIFT_HOLD_INPUTS := $(FINAL_DIR)/$(DESIGN).odb $(SDC_SHIFT) flow/shift_hold.tcl $(FLOW_COMMON)

$(FINAL_DIR)/shift.sha256: $(SHIFT_HOLD_INPUTS) FORCE
	$(call content_stamp,$(SHIFT_HOLD_INPUTS),$(LAYOUT_OPTIONS))

$(FINAL_DIR)/shift_hold.rpt: $(FINAL_DIR)/shift.sha256
	$(call run_stage,shift_hold,flow/shift_hold.tcl,INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb SDC_FILE=$(SDC_SHIFT))

$(FINAL_DIR)/power_sources.toml: $(FINAL_DIR)/sources.sha256
	$(LAYOUT_ENV) INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb POWER_SOURCES=$@ \
	  $(LAYPNR) $(LAYPNR_FLAGS) -log $(@D)/power_sources.log flow/power_sources.tcl > /dev/null \
	  || { tail -n 20 $(@D)/power_sources.log; exit 1; }
	@grep "^power:" $(@D)/power_sources.log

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
layout-images: $(FLOORPLAN_DIR)/floorplan.png $(PLACE_DIR)/place.png $(CTS_DIR)/cts.png $(ROUTE_DIR)/route.png \
  $(FINAL_DIR)/$(DESIGN).png

%.png: %.def flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(basename $@)_image.log 2>&1

$(FLOORPLAN_DIR)/floorplan.def: $(FLOORPLAN_DIR)/floorplan.odb
$(PLACE_DIR)/place.def: $(PLACE_DIR)/place.odb
$(CTS_DIR)/cts.def: $(CTS_DIR)/cts.odb
$(ROUTE_DIR)/route.def: $(ROUTE_DIR)/route.odb
$(FINAL_DIR)/$(DESIGN).def: $(FINAL_DIR)/$(DESIGN).odb

# Floorplan and scan targets on the placed design, with the bad cases four at a time
CHECK_DEF ?= $(PLACE_DIR)/place.def
CASE_JOBS ?= 4
CHECK_USED_SPARES ?=
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF) CHECK_USED_SPARES=$(CHECK_USED_SPARES)

check-floorplan: $(CHECK_DEF)
	$(CHECK_ENV) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Each bad case edits the placed design and must fail with its own message
check-floorplan-cases: $(CHECK_DEF)
	@cases="$$(ls -d tests/cases/floorplan_*)"; \
	for case in $$cases; do \
	  name=$$(basename $$case); \
	  rm -f $(BUILD_DIR)/$$name.status; \
	  while [ $$(jobs -r | wc -l) -ge $(CASE_JOBS) ]; do sleep 1; done; \
	  { $(CHECK_ENV) CHECK_EDIT=$$case/edit.tcl $(OPENROAD) -no_init -no_splash -exit \
	      scripts/check_floorplan.tcl > $(BUILD_DIR)/$$name.log 2>&1; \
	    echo $$? > $(BUILD_DIR)/$$name.status; } & \
	done; \
	wait; \
	passed=0; failed=0; \
	for case in $$cases; do \
	  name=$$(basename $$case); \
	  status=$$(cat $(BUILD_DIR)/$$name.status 2> /dev/null || echo none); \
	  if [ "$$status" != 0 ] && [ "$$status" != none ] && grep -q -E -f $$case/expect $(BUILD_DIR)/$$name.log; then \
	    echo "$$name: failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: exit $$status, expected failure not seen (see $(BUILD_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan chain domain check on the placed design, the scan stage's own walk of the chains
SCAN_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF)
SCAN_CHECK := $(LAYPNR) $(LAYPNR_FLAGS) scripts/check_scan_domains.tcl

check-scan-domains: $(CHECK_DEF)
	$(SCAN_CHECK_ENV) $(SCAN_CHECK)

# Each bad case edits the placed design and must fail with its own message
check-scan-domains-cases: $(CHECK_DEF)
	@mkdir -p $(BUILD_DIR)
	@passed=0; failed=0; \
	for case in tests/cases/scan_domain_*; do \
	  name=$$(basename $$case); \
	  $(SCAN_CHECK_ENV) CHECK_EDIT=$$case/edit.tcl $(SCAN_CHECK) > $(BUILD_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep "^FAIL" $(BUILD_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] && grep -q -E -f $$case/expect $(BUILD_DIR)/$$name.log; then \
	    echo "$$name: failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: exit $$status, expected failure not seen (see $(BUILD_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Port register clock check on the clock tree stage's database
CLOCK_CHECK_DB ?= $(CTS_DIR)/cts.odb
CLOCK_CHECK_ENV = $(LAYOUT_ENV) INPUT_DB=$(CLOCK_CHECK_DB)

check-clock-ports: $(CLOCK_CHECK_DB)
	$(CLOCK_CHECK_ENV) $(LAYPNR) $(LAYPNR_FLAGS) scripts/check_clock_ports.tcl

# Each bad case edits the clock tree and must fail with its own message
check-clock-ports-cases: $(CLOCK_CHECK_DB)
	@passed=0; failed=0; \
	for case in tests/cases/clock_port_*; do \
	  name=$$(basename $$case); \
	  $(CLOCK_CHECK_ENV) CHECK_EDIT=$$case/edit.tcl $(LAYPNR) $(LAYPNR_FLAGS) \
	    scripts/check_clock_ports.tcl > $(BUILD_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q -E -f $$case/expect $(BUILD_DIR)/$$name.log; then \
	    echo "$$name: failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: exit $$status, expected failure not seen (see $(BUILD_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The flow's own timing of the final database for the correlation with sign-off: on extracted wires,
# on global routes and on placement estimates, a session each
CORRELATION_DB ?= $(FINAL_DIR)/$(DESIGN).odb
CORRELATION_DIR ?= $(BUILD_DIR)/correlation

.PHONY: correlation-flow
correlation-flow:
	@mkdir -p $(CORRELATION_DIR)
	@for estimate in extracted global placement; do \
	  echo "correlation: the flow's timing on $$estimate wires"; \
	  $(LAYOUT_ENV) INPUT_DB=$(CORRELATION_DB) CORRELATION_ESTIMATE=$$estimate \
	    CORRELATION_OUT=$(CORRELATION_DIR)/flow_$$estimate.tsv $(LAYPNR) -threads 4 -no_splash -exit \
	    scripts/correlation_flow.tcl > $(CORRELATION_DIR)/flow_$$estimate.log 2>&1 \
	    || { tail -n 5 $(CORRELATION_DIR)/flow_$$estimate.log; exit 1; }; \
	done

# Hand-off views: abstract, timing model and parasitics per corner, constraints, netlist, stream
# Each corner is timed in a session of its own, and the first corner's session also writes the
# views that no corner changes.
# The views are taken from the final database as it stands. Its stage stamps hold the thread
# count, so a prerequisite on it would lay out the whole block again under another
# LAYOUT_THREADS. Build it with make final (or make signoff) first.
VIEW_CORNERS ?= slow typical fast
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_STAGE_DIR ?= $(FINAL_DIR)
VIEWS_DB := $(VIEWS_STAGE_DIR)/$(DESIGN).odb
VIEWS_GDS_SOURCE := $(VIEWS_STAGE_DIR)/$(DESIGN).gds
VIEWS_FIRST := $(firstword $(VIEW_CORNERS))
VIEWS_SCRIPTS := flow/views.tcl flow/views_shift.tcl $(FLOW_COMMON)
VIEWS_INPUTS := $(LAYOUT_SDC) $(SDC_SHIFT) $(VIEWS_SCRIPTS)
VIEWS_COMMON := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _pg.v _func.sdc)
VIEWS_SHIFT := $(VIEWS_DIR)/$(DESIGN)_shift.sdc
VIEWS_CORNER_FILES := $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS_DIR)/$(DESIGN)_$(corner),.lib .spef))

.PHONY: views check-views check-views-cases
views: $(VIEWS_COMMON) $(VIEWS_SHIFT) $(VIEWS_CORNER_FILES) $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/check_views.ok

$(VIEWS_DIR)/inputs.sha256: $(VIEWS_INPUTS) FORCE
	@test -f $(VIEWS_DB) || { echo "views: no final database $(VIEWS_DB), run make final first" >&2; exit 1; }
	$(call content_stamp,$(VIEWS_DB) $(VIEWS_INPUTS),$(LAYOUT_OPTIONS))

$(VIEWS_COMMON) $(addprefix $(VIEWS_DIR)/$(DESIGN)_$(VIEWS_FIRST),.lib .spef) &: $(VIEWS_DIR)/inputs.sha256
	$(call run_stage,views_$(VIEWS_FIRST),flow/views.tcl,INPUT_DB=$(VIEWS_DB) VIEW_CORNER=$(VIEWS_FIRST) COMMON_VIEWS=1)

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/inputs.sha256
	$(call run_stage,views_$*,flow/views.tcl,INPUT_DB=$(VIEWS_DB) VIEW_CORNER=$*)

# The shift constraints get a session of their own, since one session holds one mode
$(VIEWS_SHIFT): $(VIEWS_DIR)/inputs.sha256
	$(call run_stage,views_shift,flow/views_shift.tcl,INPUT_DB=$(VIEWS_DB) SDC_FILE=$(SDC_SHIFT))

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/inputs.sha256
	@test -f $(VIEWS_GDS_SOURCE) || { echo "views: no stream $(VIEWS_GDS_SOURCE), run make final first" >&2; exit 1; }
	cp -f $(VIEWS_GDS_SOURCE) $@

# Views check: the views read back in a fresh session and compared with the final layout
# The stamp is written only when the check passes; its log stays in check_views.log.
VIEWS_CHECKED := $(VIEWS_COMMON) $(VIEWS_CORNER_FILES)
VIEWS_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(VIEWS_STAGE_DIR)/$(DESIGN).def CHECK_VIEWS_DIR=$(VIEWS_DIR)
VIEWS_CHECK := $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit scripts/check_views.tcl

$(VIEWS_DIR)/check_views.ok: $(VIEWS_CHECKED) scripts/check_views.tcl flow/settings.tcl $(SDC_FUNC)
	@rm -f $@
	@echo "check-views: log in $(VIEWS_DIR)/check_views.log"
	@$(VIEWS_CHECK_ENV) $(VIEWS_CHECK) > $(VIEWS_DIR)/check_views.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|  |arcs:|pins:|netlist:|model|abstract:|[0-9]+ passed)" $(VIEWS_DIR)/check_views.log; \
	test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed" $(VIEWS_DIR)/check_views.log
	@touch $@

check-views:
	@rm -f $(VIEWS_DIR)/check_views.ok
	$(MAKE) $(VIEWS_DIR)/check_views.ok

# Each bad case edits a copy of one view and must fail with its own message
VIEWS_CASES_DIR := $(VIEWS_DIR)/cases
check-views-cases: $(VIEWS_CHECKED)
	@passed=0; failed=0; \
	for case in tests/cases/views_*; do \
	  name=$$(basename $$case); \
	  suffix=$$(cat $$case/view); \
	  mkdir -p $(VIEWS_CASES_DIR)/$$name; \
	  copy=$(VIEWS_CASES_DIR)/$$name/$(DESIGN)$$suffix; \
	  sed -f $$case/edit.sed $(VIEWS_DIR)/$(DESIGN)$$suffix > $$copy; \
	  if cmp -s $$copy $(VIEWS_DIR)/$(DESIGN)$$suffix; then \
	    echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "$$name: checking with $$copy"; \
	  $(VIEWS_CHECK_ENV) CHECK_REPLACE=$$suffix=$$copy $(VIEWS_CHECK) > $(VIEWS_CASES_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep "^FAIL" $(VIEWS_CASES_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] && grep -q -E -f $$case/expect $(VIEWS_CASES_DIR)/$$name.log; then \
	    echo "$$name: failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: exit $$status, expected failure not seen (see $(VIEWS_CASES_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
