# Simulation rules: the four-state reset check with Poppy

POPPY ?= poppy
SIM_DIR := $(BUILD_DIR)/sim
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v

# Netlist to check, empty for the RTL
RESET_X_NETLIST ?=
RESET_X_SOURCES = $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST) $(SIM_CELL_MODELS),$(RTL_FILES)) $(SIM_MODELS)
SIM_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)

.PHONY: reset-x

# No control output may be unknown after reset, in four states
reset-x:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RESET_X_SOURCES) tests/reset_x/reset_x_tb.sv > $(SIM_DIR)/reset_x.f
	@echo "reset-x: four-state reset check on $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST),the RTL)"
	$(POPPY) sim -f $(SIM_DIR)/reset_x.f --top reset_x_tb --seed 1 2>&1 | tee $(SIM_DIR)/reset_x.log | grep "reset_x:"
	@grep -q "reset_x: PASS" $(SIM_DIR)/reset_x.log
