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

.PHONY: all synth equivalence floorplan place bench ci signoff own-checks worst-paths worst-paths-cases pin-order \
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

# Continuous integration: bench and mutants, the bench on release 1.2's patched RTL, the flow
# through placement, equivalence of the placed netlist, the early sign-off and the floorplan checks
CI_PLACED := $(BUILD_DIR)/place/place
ci:
	@echo "ci: bench, coverage and mutants on the RTL"
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	@echo "ci: release 1.2's patch, and the bench on the patched RTL"
	$(MAKE) eco-source
	signoff run signoff/$(DESIGN)_1_2.toml --only lock,design,bench --out build/signoff/ci-change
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

# Release 1.2 sources: release 1.1's RTL, model and bench with the change's patch applied, in a
# copy whose design file names the copy's files
# rtl/, tb/ and model/ stay as in release 1.1, so that make final rebuilds its base layers.
ECO_PATCH := eco/release_1_2.patch
ECO_SOURCE := $(BUILD_DIR)/eco/source
ECO_SYNTH_DIR := $(BUILD_DIR)/eco/synth
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_RTL_FILES := $$(sort $$(wildcard $(ECO_SOURCE)/rtl/*.sv))
ECO_SOURCE_INPUTS := design.json $(ECO_PATCH) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.v)

.PHONY: eco-source eco-synth change-signoff change-own-checks
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_SOURCE_INPUTS)
	@rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new
	@cp -r rtl model tb design.json $(ECO_SOURCE).new/
	patch -d $(ECO_SOURCE).new -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + '/'; \
	  d['files'] = [p + f for f in d['files']]; d['bench']['files'] = [p + f for f in d['bench']['files']]; \
	  json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(ECO_SOURCE).new/design.json $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/ && rm -rf $(ECO_SOURCE).new
	@touch $@
	@echo "eco-source: $(ECO_PATCH) applied in $(ECO_SOURCE)"

# Synthesis of the patched RTL, the netlist that the change is proved equal to
eco-synth: eco-source
	$(MAKE) synth RTL_FILES='$(ECO_RTL_FILES)' SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN).v

# Sign-off of the whole block: the flow to GDS and release 1.1's sign-off, and beside it the change
# stage and release 1.2's sign-off, which does not lay the block out again; then the project's own
# checks on both layouts and netlists, and the worst setup paths of each for the run record
# A whole run is compared with the figures in runs/signoff.csv, where each configuration has rows
# of its own; give SIGNOFF_FLAGS=--record to write them anew after a change that moves them. The
# own checks run even when sign-off fails, and the target then fails with its status.
FINAL_BASE := $(BUILD_DIR)/final/$(DESIGN)
CHANGE_BASE := $(BUILD_DIR)/change/$(DESIGN)
CHANGE_NAME := $(DESIGN)_1_2
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	echo "signoff: release 1.1 in the background, log in $(BUILD_DIR)/signoff_1_1.log"; \
	{ signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) \
	    > $(BUILD_DIR)/signoff_1_1.log 2>&1; echo $$? > $(BUILD_DIR)/signoff_1_1.status; } & \
	$(MAKE) change-signoff || status=1; \
	wait; \
	tail -n 40 $(BUILD_DIR)/signoff_1_1.log; \
	[ "$$(cat $(BUILD_DIR)/signoff_1_1.status)" = 0 ] || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) change-own-checks || status=1; \
	$(MAKE) worst-paths | tee $(BUILD_DIR)/worst_paths.rpt || status=1; \
	$(MAKE) worst-paths WORST_LAYOUT=$(CHANGE_BASE).def WORST_SPEF=build/signoff/$(CHANGE_NAME)/parasitics/SS.spef \
	  | tee $(BUILD_DIR)/change/worst_paths.rpt || status=1; \
	exit $$status

# Release 1.2's sign-off on the change stage's layout
change-signoff: eco-synth
	$(MAKE) change
	signoff run signoff/$(CHANGE_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(CHANGE_NAME)

# Own checks of release 1.2: the four-state reset check on the patched RTL and the changed netlist,
# scan shift, the floorplan check with the used spares, the patched bench on the changed netlist,
# and the new counter test failing on release 1.1
CHANGE_SIM := SIM_DIR=$(BUILD_DIR)/change/sim
change-own-checks: eco-source
	@echo "own checks of release 1.2: reset, scan, floorplan and bench runs on the changed layout"
	@failed=0; \
	run() { echo "own check: make $$*"; $(MAKE) "$$@" || { echo "own check failed: make $$*"; failed=$$((failed + 1)); }; }; \
	run reset-x $(CHANGE_SIM) RTL_FILES='$(ECO_RTL_FILES)'; \
	run reset-x $(CHANGE_SIM) RESET_X_NETLIST=$(CHANGE_BASE).v; \
	run scan-shift $(CHANGE_SIM) SCAN_SHIFT_NETLIST=$(CHANGE_BASE).v; \
	run scan-shift-cases $(CHANGE_SIM) SCAN_SHIFT_NETLIST=$(CHANGE_BASE).v; \
	run check-floorplan CHECK_DEF=$(CHANGE_BASE).def; \
	run bench-netlist $(CHANGE_SIM) NETLIST_BENCH_NETLIST=$(CHANGE_BASE).v BENCH_DESIGN=$(ECO_DESIGN); \
	run counter-clear-1-1; \
	echo "own checks of release 1.2: $$failed failed"; \
	[ $$failed -eq 0 ]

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

# The README's picture: the floorplan of a final layout with the spares that its metal change uses
PICTURE_DEF ?= $(CHANGE_BASE).def
PICTURE_USED ?= eco/used_spares.txt
PICTURE_PNG ?= doc/images/layout.png
readme-picture: $(PICTURE_DEF) $(PICTURE_USED) scripts/layout_picture.py
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_USED=$(PICTURE_USED) PICTURE_PNG=$(PICTURE_PNG) PICTURE_LEFS="$(GDS_LEFS)" \
	  $(KLAYOUT) -zz -r scripts/layout_picture.py

# Pin order along the block's edges, for the integration notes: make pin-order PIN_ORDER_RUN=8
PIN_ORDER_RUN ?=
pin-order:
	@test -n "$(PIN_ORDER_RUN)" || { echo "pin-order: name the run of the final layout, as in PIN_ORDER_RUN=8" >&2; exit 1; }
	@test -f $(FINAL_BASE).def || { echo "pin-order: no final layout $(FINAL_BASE).def" >&2; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) PIN_ORDER_DEF=$(FINAL_BASE).def PIN_ORDER_RST=doc/pin_order.rst \
	  PIN_ORDER_RUN="run $(PIN_ORDER_RUN)" $(OPENROAD) -no_init -no_splash -exit scripts/pin_order.tcl > $(BUILD_DIR)/pin_order.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/pin_order.log; exit 1; }
	@tail -n 1 $(BUILD_DIR)/pin_order.log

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
