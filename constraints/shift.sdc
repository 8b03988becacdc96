# Scan shift mode constraints

# Tester clock on the core clock pin
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Tester clock on the AXI clock pin, in phase with clk
set axi_clk_period 10000
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clk and axi_clk pins may differ by up to 30 ps at the block's boundary,
# so paths between the two domains carry that skew on top of the uncertainty.
set_clock_uncertainty -setup 57 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 57 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks clk]

# The AXI side loads the request's address, write flag, write data and strobes only at an axi_clk
# edge before which its request and the core's acknowledge are both low, so the core's access is
# low at the clk edge that rises with it and no core register takes the new values there. Drop
# that edge's hold check into the core's registers, and keep it at the ports, where a scan chain
# may end on one of these registers. The scan stage stops on any chain hop between axi_clk and
# clk, which keeps this exception safe in shift mode. Setup to the next clk edge stays
# single-cycle, and an assertion on the request registers in axi_lite_slave checks the premise in
# every bench run.
# The pattern takes bus bits with or without the backslashes of a name read from Verilog.
set handshake_registers [get_cells -regexp {u_axi\.(request_address_q|write_data|write_strobe)\\?\[[0-9]+\\?\].*|u_axi\.request_write_q.*}]
set_false_path -hold -from $handshake_registers -to [all_registers -clock clk -data_pins]

# The tester holds scan_en high while it shifts, which selects the scan
# input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while it shifts, so the
# synchronizers stay released and no reset path is live.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Derate the macros further, since they have only a typical view
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Core clock ports, at 30% of the period
set port_delay [expr {0.3 * $clk_period}]
set core_inputs [get_ports {scan_en scan_in* desc_valid desc_data* l2_req_ready l2_rsp_valid l2_rsp_data* l2_rsp_tag* tri_credit}]
set core_outputs [get_ports {scan_out* desc_ready l2_req_valid l2_req_addr* l2_req_tag* l2_rsp_ready tri_valid tri_last tri_meshlet* tri_mask* tri_index* tri_pos_mask* tri_pos_index* tri_pos_data*}]
set_input_delay {*}$outside -max $port_delay $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $port_delay $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-Lite, at 30% of the period
set axi_port_delay [expr {0.3 * $axi_clk_period}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max $axi_port_delay $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_port_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
