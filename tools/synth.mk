# Synthesis and equivalence rules

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3

# Kit views, slow corner
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
cell_liberty = $(foreach vt,$(1), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBERTY := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Synthesis settings
SYNTH_VTS := R L
SYNTH_THREADS := 8
SYNTH_LIBERTY := $(call cell_liberty,$(SYNTH_VTS))
SYNTH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_128x64.lef
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_SDC_DIR := /opt/signoff
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# Rebuild when the top, parameters or file list change
SYNTH_OPTIONS := top=$(DESIGN) lanes=$(LANES) rtl=$(RTL_FILES)

$(SYNTH_DIR)/options.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_OPTIONS)' | cmp -s - $@ || echo '$(SYNTH_OPTIONS)' > $@

.PHONY: FORCE
FORCE:

# Synthesis
synth: $(SYNTH_NETLIST)

# Rebuild when the content of the sources, script or options changes, not for dates alone
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo '$(SYNTH_OPTIONS) $(SYNTH_VTS) $(SYNTH_DONT_USE)'; } | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "synth: inputs changed"; fi

SYNTH_ENV = SYNTH_TOP=$(DESIGN) SYNTH_LANES=$(LANES) \
	SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_MACRO_LIBERTY="$(MACRO_LIBERTY)" \
	SYNTH_LEF="$(SYNTH_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: gatesyn on $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL="$(RTL_FILES)" \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# Each bad case edits a copy of the RTL and must stop synthesis with its own message
SYNTH_CASES_DIR := $(BUILD_DIR)/synth_cases

.PHONY: synth-cases
synth-cases:
	@passed=0; failed=0; \
	for case in tests/cases/synth_*; do \
	  name=$$(basename $$case); \
	  dir=$(SYNTH_CASES_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  for file in $(RTL_FILES); do sed -f $$case/edit.sed $$file > $$dir/rtl/$$(basename $$file); done; \
	  $(SYNTH_ENV) SYNTH_DIR=$$dir SYNTH_RTL="$$(ls $$dir/rtl/*.sv)" \
	    $(GATESYN) tools/synth.tcl > $$dir/synth.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q -E -f $$case/expect $$dir/synth.log; then \
	    echo "$$name: failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: exit $$status, expected failure not seen (see $$dir/synth.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Equivalence settings
EQ_LIBERTY := $(call cell_liberty,R L SL) $(MACRO_LIBERTY)
EQ_REFERENCE := $(SYNTH_DIR)/reference.v
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(dir $(EQ_NETLIST))eqcheck
EQ_WALL := 3600
EQ_REMOVED_PORTS := scan_out

# Reference for the equivalence check, without the scan outputs
$(EQ_REFERENCE): $(RTL_FILES) tools/synth.mk $(SYNTH_DIR)/options.txt
	@echo "eqcheck: reference from the RTL"
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBERTY)) $(if $(LANES),-G LANES=$(LANES)) \
	  $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $(SYNTH_DIR)/reference.findings \
	  --threads $(SYNTH_THREADS) -o $@ $(RTL_FILES)

# Equivalence of a netlist with the RTL, in the real folder since eqcheck
# refuses paths through the build link
equivalence: $(EQ_REFERENCE) $(SYNTH_NETLIST) $(EQ_NETLIST)
	@echo "eqcheck: $(EQ_NETLIST) against the RTL, in $(EQ_DIR)"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_REFERENCE) $(EQ_REFERENCE).boxes $(EQ_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(PYTHON) tools/eqcheck/remove_port.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v $(DESIGN) $(EQ_REMOVED_PORTS)
	sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@THREADS@|$(SYNTH_THREADS)|" -e "s|@WALL@|$(EQ_WALL)|" \
	  -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBERTY),'$(lib)',)|" -e "s|,\]|]|" \
	  tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml 2>&1 | tee run.log | grep -i "verdict\|pass\|differ" ; \
	  status=$${PIPESTATUS[0]}; echo "eqcheck: exit $$status"; exit $$status
