# Simulation rules: the four-state reset check with Poppy

POPPY ?= poppy
SIM_DIR := $(BUILD_DIR)/sim
SIM_CELLS := ICGx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
SIM_CELL_FILES := $(foreach cell,$(SIM_CELLS),tb/models/$(cell).v)
SIM_MODELS := $(SIM_CELL_FILES) tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v

# Netlist to check, empty for the RTL
RESET_X_NETLIST ?=
RESET_X_SOURCES = $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST) $(SIM_CELL_MODELS),$(RTL_FILES)) $(SIM_MODELS)
SIM_CELL_MODELS = $(SIM_DIR)/scan_shift/cells.v

.PHONY: reset-x

# No control output may be unknown after reset, in four states
reset-x: $(if $(RESET_X_NETLIST),$(SIM_CELL_MODELS))
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RESET_X_SOURCES) tests/reset_x/reset_x_tb.sv > $(SIM_DIR)/reset_x.f
	@echo "reset-x: four-state reset check on $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST),the RTL)"
	$(POPPY) sim -f $(SIM_DIR)/reset_x.f --top reset_x_tb --seed 1 2>&1 | tee $(SIM_DIR)/reset_x.log | grep "reset_x:"
	@grep -q "reset_x: PASS" $(SIM_DIR)/reset_x.log

# Scan shift through every chain of a netlist, in four states
SCAN_SHIFT_NETLIST ?= $(BUILD_DIR)/place/place.v
SCAN_SHIFT_DIR := $(SIM_DIR)/scan_shift
SCAN_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

.PHONY: scan-shift scan-shift-cases

# Gather the kit's cell models for all three thresholds, less the cells modelled in tb/models
$(SCAN_SHIFT_DIR)/cells.v: tests/scan_shift/cell_models.py $(SCAN_KIT_MODELS) tools/sim.mk
	@mkdir -p $(@D)
	python3 tests/scan_shift/cell_models.py $(SCAN_KIT_MODELS) --skip $(SIM_CELLS) --output $@

# Trace the chains of a netlist and shift through them: $(call scan_shift_run,netlist,name)
define scan_shift_run
python3 tests/scan_shift/scan_chains.py $(1) --plusargs $(SCAN_SHIFT_DIR)/$(2)_chains.f \
	  && printf '%s\n' $(1) $(SCAN_SHIFT_DIR)/cells.v $(SIM_MODELS) \
	    tests/scan_shift/scan_shift_tb.sv > $(SCAN_SHIFT_DIR)/$(2).f \
	  && $(POPPY) sim -f $(SCAN_SHIFT_DIR)/$(2).f -f $(SCAN_SHIFT_DIR)/$(2)_chains.f --top scan_shift_tb \
	    --seed 1 > $(SCAN_SHIFT_DIR)/$(2).log 2>&1
endef

scan-shift: $(SCAN_SHIFT_DIR)/cells.v
	@test -f $(SCAN_SHIFT_NETLIST) || { echo "scan-shift: no netlist $(SCAN_SHIFT_NETLIST)" >&2; exit 1; }
	@echo "scan-shift: four-state shift through the chains of $(SCAN_SHIFT_NETLIST)"
	@start=$$(date +%s); \
	{ $(call scan_shift_run,$(SCAN_SHIFT_NETLIST),scan_shift); }; status=$$?; \
	grep "scan_shift:" $(SCAN_SHIFT_DIR)/scan_shift.log; \
	echo "scan-shift: $$(( $$(date +%s) - start )) s, log in $(SCAN_SHIFT_DIR)/scan_shift.log"; \
	test $$status -eq 0 && grep -q "scan_shift: PASS" $(SCAN_SHIFT_DIR)/scan_shift.log

# Each bad case edits a copy of the netlist and must fail with its own message
scan-shift-cases: $(SCAN_SHIFT_DIR)/cells.v
	@test -f $(SCAN_SHIFT_NETLIST) || { echo "scan-shift-cases: no netlist $(SCAN_SHIFT_NETLIST)" >&2; exit 1; }
	@passed=0; failed=0; \
	for case in tests/cases/scan_shift_*; do \
	  name=$$(basename $$case); \
	  sed -f $$case/edit.sed $(SCAN_SHIFT_NETLIST) > $(SCAN_SHIFT_DIR)/$${name}.v; \
	  { $(call scan_shift_run,$(SCAN_SHIFT_DIR)/$${name}.v,$${name}); }; \
	  status=$$?; \
	  grep "scan_shift: .*FAIL" $(SCAN_SHIFT_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] && grep -q -E -f $$case/expect $(SCAN_SHIFT_DIR)/$$name.log; then \
	    echo "$$name: failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: exit $$status, expected failure not seen (see $(SCAN_SHIFT_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bench runs on a netlist, in four states: the gather latency of each bank, the throughput and the
# registers, the identifier with its release byte among them
NETLIST_BENCH_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
NETLIST_BENCH_RUNS ?= gather_latency workload registers
NETLIST_BENCH_DIR := $(SIM_DIR)/netlist_bench
BENCH_DESIGN ?= design.json
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")

.PHONY: bench-netlist
bench-netlist: $(SCAN_SHIFT_DIR)/cells.v
	@test -f $(NETLIST_BENCH_NETLIST) || { echo "bench-netlist: no netlist $(NETLIST_BENCH_NETLIST)" >&2; exit 1; }
	@mkdir -p $(NETLIST_BENCH_DIR)
	@printf '%s\n' $(NETLIST_BENCH_NETLIST) $(SCAN_SHIFT_DIR)/cells.v $(SIM_CELL_FILES) $(BENCH_FILES) \
	  > $(NETLIST_BENCH_DIR)/files.f
	@failed=0; \
	for run in $(NETLIST_BENCH_RUNS); do \
	  echo "bench-netlist: +test=$$run on $(NETLIST_BENCH_NETLIST)"; \
	  $(POPPY) sim -f $(NETLIST_BENCH_DIR)/files.f --top meshlet_decoder_tb --seed 1 +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $(NETLIST_BENCH_DIR)/$$run.log 2>&1; \
	  grep -h "FIGURE\|BENCH" $(NETLIST_BENCH_DIR)/$$run.log; \
	  grep -q "^BENCH PASS" $(NETLIST_BENCH_DIR)/$$run.log || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Clocks in which each macro port is accessed in the workload run, with the rising edges of its
# gated clock, on the RTL
# Registers start at zero, as in sign-off's bench run.
ACCESS_COUNT_RUN ?= +test=workload
ACCESS_COUNT_DIR := $(SIM_DIR)/access_count
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")

.PHONY: access-count
access-count:
	@mkdir -p $(ACCESS_COUNT_DIR)
	@printf '%s\n' $(DESIGN_FILES) $(SIM_CELL_FILES) $(BENCH_FILES) tests/access_count/access_count.sv \
	  > $(ACCESS_COUNT_DIR)/files.f
	@echo "access-count: $(ACCESS_COUNT_RUN) on the RTL, log in $(ACCESS_COUNT_DIR)/run.log"
	@$(POPPY) sim -f $(ACCESS_COUNT_DIR)/files.f --top meshlet_decoder_tb --seed 1 --x-initial 0 $(ACCESS_COUNT_RUN) +period_ns=$(BENCH_PERIOD) \
	  > $(ACCESS_COUNT_DIR)/run.log 2>&1 || { tail -n 20 $(ACCESS_COUNT_DIR)/run.log; exit 1; }
	python3 tests/access_count/access_summary.py $(ACCESS_COUNT_DIR)/run.log
