# Routing stage, second part: mend the routes, repair timing on extracted wires, fill

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set results $::env(RESULTS_DIR)
set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)

# Start the stage's report with that of the first part
set report [open $results/route.rpt w]
set first [open $results/droute.rpt]
foreach line [split [string trimright [read $first]] \n] {
  if {[lindex $line 0] eq "runtime_s"} {
    set line "droute_$line"
  }
  puts $report $line
}
close $first
close $report

set markers [mend_routes]
puts "route: $markers markers after the first route"
set route_args [list -bottom_routing_layer $::flow::route(bottom_layer) \
  -top_routing_layer $::flow::route(top_layer) -droute_time_limit $::flow::route(retry_time_limit)]

# Add hold margin on the paths between the two clocks, into the macros and from the input ports
# The settings give these an extra target over the common one.
set crossing_hold [expr {$::flow::route(crossing_hold_uncertainty) + $::flow::route(crossing_hold_margin)}]
set_clock_uncertainty -hold $crossing_hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold $crossing_hold -from [get_clocks axi_clk] -to [get_clocks clk]
set_macro_hold_extra $::flow::route(routed_macro_hold_extra)
set_input_hold_extra $::flow::route(routed_input_hold_extra)

# Repair setup and hold on extracted wires, routing each round's changes
# Rounds that lose are undone; the routing of the changes also clears most markers that the first
# detailed route left.
unset_dont_use $::flow::setup(hold_cells)
repair_on_extracted_wires $::flow::route(routed_setup_margin) $::flow::route(routed_hold_margin) \
  $platform/rcx_patterns.rules $route_args
set_dont_use $::flow::setup(hold_cells)
set_macro_hold_extra 0
set_input_hold_extra 0
set_clock_uncertainty -hold $::flow::route(crossing_hold_uncertainty) -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold $::flow::route(crossing_hold_uncertainty) -from [get_clocks axi_clk] -to [get_clocks clk]

# Count what the repair rounds left
set markers [mend_routes]
puts "route: $markers markers after timing repair"

# Fill every gap in the rows, taps kept
filler_placement $::flow::route(fillers)
global_connect
check_legal
check_supplies
check_notch_empty

# Count what the router left
report_violations $results/route_drc.rpt $results/route.rpt
report_utilization $results/route.rpt

# Save the stage before extraction, which drops the router's patches
write_stage $results route

# Time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slacks $results/route.rpt
report_clock_arrivals $results/route.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2
