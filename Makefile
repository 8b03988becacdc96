# Meshlet index decoder

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := meshlet_decoder
BUILD_DIR := build/$(DESIGN)

# Sources and parameters
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
LANES ?=

# Constraints by mode
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

.PHONY: all synth equivalence floorplan place bench ci signoff own-checks worst-paths setup-classes worst-paths-cases pin-order pin-list hold-cells hold-need clock-structure correlation power-groups \
  readme-picture spares spare-nearest clean
all: synth

# Tool rules: synthesis and equivalence (tools/synth.mk), layout (tools/layout.mk)
include $(sort $(wildcard tools/*.mk))

# Layout stages come from tools/layout.mk, which takes SYNTH_NETLIST and the
# constraints above. Its placed netlist is checked with
# make equivalence EQ_NETLIST=path/to/netlist.v
ifeq ($(wildcard tools/layout.mk),)
floorplan place:
	@echo "$@: no layout rules yet (tools/layout.mk)" >&2
	@exit 1
endif

# Testbench runs, as the sign-off command runs them
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

# Continuous integration: bench and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan checks and the scan domain checks
CI_PLACED := $(BUILD_DIR)/place/place
ci:
	@echo "ci: bench, coverage and mutants on the RTL"
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	@echo "ci: four-state reset check"
	$(MAKE) reset-x
	@echo "ci: synthesis check cases"
	$(MAKE) synth-cases
	@echo "ci: synthesis, floorplan and placement"
	$(MAKE) place
	@echo "ci: equivalence of the placed netlist"
	$(MAKE) equivalence EQ_NETLIST=$(CI_PLACED).v
	@echo "ci: early sign-off on the placed layout"
	signoff run signoff/$(DESIGN).toml --early $(CI_PLACED).def --out build/signoff/ci-early
	@echo "ci: floorplan and scan targets"
	$(MAKE) check-floorplan CHECK_DEF=$(CI_PLACED).def
	$(MAKE) check-floorplan-cases CHECK_DEF=$(CI_PLACED).def
	$(MAKE) check-scan-domains CHECK_DEF=$(CI_PLACED).def
	$(MAKE) check-scan-domains-cases CHECK_DEF=$(CI_PLACED).def

# Sign-off of the whole block: the flow to GDS, sign-off compared with the figures in
# runs/signoff.csv (give SIGNOFF_FLAGS=--record to write them anew after a change that moves
# them), then the project's own checks and the worst setup paths for the run record. The own
# checks run even when sign-off fails, and the target then fails with its status.
FINAL_BASE := $(BUILD_DIR)/final/$(DESIGN)
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) worst-paths | tee $(BUILD_DIR)/worst_paths.rpt || status=1; \
	exit $$status

# Own checks: the four-state reset check on the RTL and the routed netlist, scan shift, the
# floorplan check with no spare used, and the bench runs on the routed netlist
OWN_CHECKS := reset-x \
  "reset-x RESET_X_NETLIST=$(FINAL_BASE).v" \
  "scan-shift SCAN_SHIFT_NETLIST=$(FINAL_BASE).v" \
  "scan-shift-cases SCAN_SHIFT_NETLIST=$(FINAL_BASE).v" \
  "check-floorplan CHECK_DEF=$(FINAL_BASE).def CHECK_USED_SPARES=/dev/null" \
  "bench-netlist NETLIST_BENCH_NETLIST=$(FINAL_BASE).v"
own-checks:
	@echo "own checks: reset, scan, floorplan and bench runs on the final layout"
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own check: make $$check"; \
	  $(MAKE) $$check || { echo "own check failed: make $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "own checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# Ten worst setup paths at SS in functional mode, and the decode loop's own worst path
WORST_LAYOUT ?= $(FINAL_BASE).def
WORST_SPEF ?= build/signoff/$(DESIGN)/parasitics/SS.spef
WORST_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FUNC) WORST_LAYOUT=$(WORST_LAYOUT) WORST_SPEF=$(WORST_SPEF)
WORST_RUN := openroad -no_init -no_splash -threads 4 -exit scripts/worst_paths.tcl

worst-paths:
	$(WORST_ENV) $(WORST_RUN)

# Each bad case changes an input or edits the layout and must fail with its own message
worst-paths-cases:
	@mkdir -p $(BUILD_DIR)
	@passed=0; failed=0; \
	for case in tests/cases/worst_paths_*; do \
	  name=$$(basename $$case); \
	  overrides=$$(cat $$case/inputs 2> /dev/null); \
	  edit=$$(ls $$case/edit.tcl 2> /dev/null); \
	  env $(WORST_ENV) $$overrides WORST_EDIT=$$edit $(WORST_RUN) > $(BUILD_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q -E -f $$case/expect $(BUILD_DIR)/$$name.log; then \
	    echo "$$name: failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: exit $$status, expected failure not seen (see $(BUILD_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The README's picture: the floorplan of a final layout with the spares that a metal change uses
PICTURE_DEF ?= $(FINAL_BASE).def
PICTURE_USED ?= eco/used_spares.txt
PICTURE_PNG ?= doc/images/layout.png
readme-picture: $(PICTURE_DEF) $(PICTURE_USED) scripts/layout_picture.py
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_USED=$(PICTURE_USED) PICTURE_PNG=$(PICTURE_PNG) PICTURE_LEFS="$(GDS_LEFS)" \
	  $(KLAYOUT) -zz -r scripts/layout_picture.py

# Hold cells on the 100 worst setup paths at SS, with the hold of their endpoints at SS and FF, from
# a final DEF and sign-off's parasitics, one corner a session; the stage that inserted each cell is
# read from the clock stage's netlist and the first routing session's
HOLD_LAYOUT ?= $(FINAL_BASE).def
HOLD_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
HOLD_DIR ?= $(BUILD_DIR)/hold_cells
HOLD_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FUNC) HOLD_LAYOUT=$(HOLD_LAYOUT) \
  HOLD_STAGES="cts=$(BUILD_DIR)/cts/cts.v global_route=$(BUILD_DIR)/route/droute.v"
HOLD_RUN := $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/hold_cells.tcl

hold-cells:
	@mkdir -p $(HOLD_DIR)
	$(HOLD_ENV) HOLD_SPEF=$(HOLD_SPEF_DIR)/SS.spef HOLD_CORNER=slow HOLD_OUT=$(HOLD_DIR)/slow.tsv \
	  $(HOLD_RUN) > $(HOLD_DIR)/slow.log 2>&1 || { tail -n 5 $(HOLD_DIR)/slow.log; exit 1; }
	$(HOLD_ENV) HOLD_SPEF=$(HOLD_SPEF_DIR)/FF.spef HOLD_CORNER=fast HOLD_ENDPOINTS=$(HOLD_DIR)/slow.tsv \
	  HOLD_OUT=$(HOLD_DIR)/fast.tsv $(HOLD_RUN) > $(HOLD_DIR)/fast.log 2>&1 || { tail -n 5 $(HOLD_DIR)/fast.log; exit 1; }
	@sed -n '/^group /,$$p' $(HOLD_DIR)/slow.log $(HOLD_DIR)/fast.log

# Hold cells by class and what sets their hold need, at SS and FF, from a final DEF and sign-off's
# parasitics, one corner a session; the stage that inserted each cell is read from the stage netlists
NEED_LAYOUT ?= $(FINAL_BASE).def
NEED_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
NEED_DIR ?= $(BUILD_DIR)/hold_need
NEED_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FUNC) NEED_LAYOUT=$(NEED_LAYOUT) \
  NEED_STAGES="cts=$(BUILD_DIR)/cts/cts.v global_route=$(BUILD_DIR)/route/droute.v routed=$(BUILD_DIR)/route/route.v"
NEED_RUN := $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/hold_need.tcl

hold-need:
	@mkdir -p $(NEED_DIR)
	$(NEED_ENV) NEED_SPEF=$(NEED_SPEF_DIR)/SS.spef NEED_CORNER=slow NEED_OUT=$(NEED_DIR)/SS.tsv \
	  $(NEED_RUN) > $(NEED_DIR)/SS.log 2>&1 || { tail -n 5 $(NEED_DIR)/SS.log; exit 1; }
	$(NEED_ENV) NEED_SPEF=$(NEED_SPEF_DIR)/FF.spef NEED_CORNER=fast NEED_OUT=$(NEED_DIR)/FF.tsv \
	  $(NEED_RUN) > $(NEED_DIR)/FF.log 2>&1 || { tail -n 5 $(NEED_DIR)/FF.log; exit 1; }
	python3 scripts/hold_need.py $(NEED_DIR)/SS.tsv $(NEED_DIR)/FF.tsv | tee $(NEED_DIR)/summary.txt

# Clock structure of a final layout at SS, TT and FF on sign-off's parasitics, one corner a session:
# register arrivals and clock paths, insertion delay by kind of clock cell, register classes, skew,
# clock gate enables, macro clock pins and clock cell totals
CLOCKS_LAYOUT ?= $(FINAL_BASE).def
CLOCKS_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
CLOCKS_DIR ?= $(BUILD_DIR)/clocks
CLOCKS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FUNC) CLOCKS_LAYOUT=$(CLOCKS_LAYOUT)
CLOCKS_RUN := $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/clock_structure.tcl

clock-structure:
	@mkdir -p $(CLOCKS_DIR)
	$(CLOCKS_ENV) CLOCKS_SPEF=$(CLOCKS_SPEF_DIR)/SS.spef CLOCKS_CORNER=slow CLOCKS_OUT=$(CLOCKS_DIR)/slow \
	  $(CLOCKS_RUN) > $(CLOCKS_DIR)/slow.log 2>&1 || { tail -n 5 $(CLOCKS_DIR)/slow.log; exit 1; }
	$(CLOCKS_ENV) CLOCKS_SPEF=$(CLOCKS_SPEF_DIR)/TT.spef CLOCKS_CORNER=typical CLOCKS_OUT=$(CLOCKS_DIR)/typical \
	  $(CLOCKS_RUN) > $(CLOCKS_DIR)/typical.log 2>&1 || { tail -n 5 $(CLOCKS_DIR)/typical.log; exit 1; }
	$(CLOCKS_ENV) CLOCKS_SPEF=$(CLOCKS_SPEF_DIR)/FF.spef CLOCKS_CORNER=fast CLOCKS_OUT=$(CLOCKS_DIR)/fast \
	  $(CLOCKS_RUN) > $(CLOCKS_DIR)/fast.log 2>&1 || { tail -n 5 $(CLOCKS_DIR)/fast.log; exit 1; }
	python3 scripts/clock_structure.py $(CLOCKS_DIR)/slow $(CLOCKS_DIR)/typical $(CLOCKS_DIR)/fast | tee $(CLOCKS_DIR)/tables.txt

# Sign-off's power by group of cells, from its per-instance table of a final layout, set beside its report
POWER_TSV ?= build/signoff/$(DESIGN)/power/instances.tsv
POWER_DEF ?= $(FINAL_BASE).def
POWER_REPORT ?= build/signoff/$(DESIGN)/report.json
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml

power-groups:
	python3 scripts/power_groups.py --power $(POWER_TSV) --layout $(POWER_DEF) --report $(POWER_REPORT) \
	  --limits $(POWER_LIMITS) --settings flow/settings.tcl

# Sign-off's setup slack at SS by path class, from its functional timing table
CLASSES_TABLE ?= build/signoff/$(DESIGN)/timing/func/SS/sta.tsv

setup-classes:
	python3 scripts/setup_classes.py $(CLASSES_TABLE)

# The flow's timing against sign-off's, endpoint by endpoint: the flow's reading of the final database
# on extracted wires, global routes and placement (make correlation-flow), sign-off's parasitics at
# SS and FF, one corner a session, and the table by path group
CORRELATION_LAYOUT ?= $(FINAL_BASE).def
CORRELATION_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
CORRELATION_DIR ?= $(BUILD_DIR)/correlation
CORRELATION_ESTIMATES := extracted global placement
CORRELATION_SIGNOFF = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FUNC) CORRELATION_LAYOUT=$(CORRELATION_LAYOUT) \
  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/correlation_signoff.tcl

correlation: correlation-flow
	CORRELATION_SPEF=$(CORRELATION_SPEF_DIR)/SS.spef CORRELATION_CORNER=slow CORRELATION_OUT=$(CORRELATION_DIR)/signoff_SS.tsv \
	  $(CORRELATION_SIGNOFF) > $(CORRELATION_DIR)/signoff_SS.log 2>&1 || { tail -n 5 $(CORRELATION_DIR)/signoff_SS.log; exit 1; }
	CORRELATION_SPEF=$(CORRELATION_SPEF_DIR)/FF.spef CORRELATION_CORNER=fast CORRELATION_OUT=$(CORRELATION_DIR)/signoff_FF.tsv \
	  $(CORRELATION_SIGNOFF) > $(CORRELATION_DIR)/signoff_FF.log 2>&1 || { tail -n 5 $(CORRELATION_DIR)/signoff_FF.log; exit 1; }
	@for estimate in $(CORRELATION_ESTIMATES); do \
	  echo "correlation: $$estimate"; \
	  python3 scripts/correlation.py $(CORRELATION_DIR)/flow_$$estimate.tsv $(CORRELATION_DIR)/signoff_SS.tsv \
	    $(CORRELATION_DIR)/signoff_FF.tsv > $(CORRELATION_DIR)/$$estimate.txt || exit 1; \
	  sed -n '/^Hold target/,$$p' $(CORRELATION_DIR)/$$estimate.txt; \
	done

# Pin order along the block's edges, for the integration notes: make pin-order PIN_ORDER_RUN=8
PIN_ORDER_RUN ?=
pin-order:
	@test -n "$(PIN_ORDER_RUN)" || { echo "pin-order: name the run of the final layout, as in PIN_ORDER_RUN=8" >&2; exit 1; }
	@test -f $(FINAL_BASE).def || { echo "pin-order: no final layout $(FINAL_BASE).def" >&2; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) PIN_ORDER_DEF=$(FINAL_BASE).def PIN_ORDER_RST=doc/pin_order.rst \
	  PIN_ORDER_RUN="run $(PIN_ORDER_RUN)" $(OPENROAD) -no_init -no_splash -exit scripts/pin_order.tcl > $(BUILD_DIR)/pin_order.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/pin_order.log; exit 1; }
	@tail -n 1 $(BUILD_DIR)/pin_order.log

# Pin list of a released layout, which the floorplan places and the floorplan check compares:
# make pin-list PIN_LIST_DEF=layout.def PIN_LIST_RELEASE="release 1.2"
PIN_LIST_DEF ?=
PIN_LIST_RELEASE ?=
pin-list:
	@test -n "$(PIN_LIST_DEF)" -a -n "$(PIN_LIST_RELEASE)" \
	  || { echo "pin-list: give PIN_LIST_DEF=layout.def and PIN_LIST_RELEASE=\"release N\"" >&2; exit 1; }
	python3 scripts/pin_list.py $(PIN_LIST_DEF) "$(PIN_LIST_RELEASE)" flow/pins.tsv

# Spare cells by type, arm and cluster, with the revision pairs: make spares SPARES_DEF=layout.def
# The nearest free spares of a type: make spare-nearest SPARE_TYPE=nand2 SPARE_AT="120 40"
# or SPARE_NEAR=instance
SPARES_DEF ?= $(FINAL_BASE).def
SPARES_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SPARES_DEF=$(SPARES_DEF) \
  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/spares.tcl

spares:
	@SPARE_TYPE= SPARE_AT= SPARE_NEAR= $(SPARES_RUN)

spare-nearest:
	@test -n "$(SPARE_TYPE)" || { echo "spare-nearest: give SPARE_TYPE=type with SPARE_AT=\"x y\" or SPARE_NEAR=instance" >&2; exit 1; }
	@SPARE_TYPE='$(SPARE_TYPE)' SPARE_AT='$(SPARE_AT)' SPARE_NEAR='$(value SPARE_NEAR)' $(SPARES_RUN)

clean:
	rm -rf $(BUILD_DIR)
