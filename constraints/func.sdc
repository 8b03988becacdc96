# Functional mode constraints

# Core clock, the 1.2 GHz grade
set clk_period 833
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock, clk divided by two outside the block, rising with every second clk rise
set axi_clk_period [expr {2 * $clk_period}]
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
# may end on one of these registers. Setup to the next clk edge stays single-cycle, and an
# assertion on the request registers in axi_lite_slave checks the premise in every bench run.
# The pattern takes bus bits with or without the backslashes of a name read from Verilog.
set handshake_registers [get_cells -regexp {u_axi\.(request_address_q|write_data|write_strobe)\\?\[[0-9]+\\?\].*|u_axi\.request_write_q.*}]
set_false_path -hold -from $handshake_registers -to [all_registers -clock clk -data_pins]

# Scan shifting is off in functional mode, which holds every scan mux and
# every clock gate's test enable at its functional value.
set_case_analysis 0 [get_ports scan_en]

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

# L2 return
set l2_rsp_inputs [get_ports {l2_rsp_valid l2_rsp_data* l2_rsp_tag*}]
set_input_delay {*}$outside -max 480 $l2_rsp_inputs
set_input_delay {*}$outside -min 0 $l2_rsp_inputs
set_output_delay {*}$outside -max 480 [get_ports l2_rsp_ready]
set_output_delay {*}$outside -min 0 [get_ports l2_rsp_ready]

# L2 request
set l2_req_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_tag*}]
set_input_delay {*}$outside -max 445 [get_ports l2_req_ready]
set_input_delay {*}$outside -min 0 [get_ports l2_req_ready]
set_output_delay {*}$outside -max 445 $l2_req_outputs
set_output_delay {*}$outside -min 0 $l2_req_outputs

# Descriptors
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$outside -max 400 $desc_inputs
set_input_delay {*}$outside -min 0 $desc_inputs
set_output_delay {*}$outside -max 400 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Triangle output
set tri_outputs [get_ports {tri_valid tri_last tri_meshlet* tri_mask* tri_index* tri_pos_mask* tri_pos_index* tri_pos_data*}]
set_input_delay {*}$outside -max 320 [get_ports tri_credit]
set_input_delay {*}$outside -min 0 [get_ports tri_credit]
set_output_delay {*}$outside -max 320 $tri_outputs
set_output_delay {*}$outside -min 0 $tri_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max 800 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 800 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports, at 30% of the period
set scan_delay [expr {0.3 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Resets, budgeted like other ports at 30% of their clock's period
set_input_delay {*}$outside -max [expr {0.3 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max [expr {0.3 * $axi_clk_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# rst_n is asynchronous and feeds only the first stage of the core reset
# synchronizer. Bound its delay to one clk period so that the release reaches
# that stage within a clock, and check no hold, since the later stages settle
# an edge that lands in the capture window.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise feeds only the first stage of the AXI reset
# synchronizer, so it gets one axi_clk period and no hold check.
set_max_delay $axi_clk_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
