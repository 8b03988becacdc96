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

.PHONY: all synth equivalence floorplan place bench signoff clean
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
	signoff run signoff/$(DESIGN).toml --only design,bench

# Sign-off of the whole block
signoff:
	signoff run signoff/$(DESIGN).toml

clean:
	rm -rf $(BUILD_DIR)
