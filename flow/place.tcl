# Global placement stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clock.tcl
source $flow_dir/scan.tcl
set results $::env(RESULTS_DIR)
set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)
set_global_routing_layer_adjustment $::flow::setup(signal_layers) $::flow::place(layer_adjustment)

set placement_options [list -timing_driven -density $::flow::place(density) -overflow $::flow::place(overflow) \
  -random_seed $::flow::place(seed) -keep_resize_below_overflow $::flow::place(keep_resize_below_overflow)]

# Place once to find where the flops go
tee -variable placement_log [list global_placement {*}$placement_options]

# Stitch the scan chains by location, then place again from there
stitch_scan_chains
tee -variable placement_log [list global_placement -incremental {*}$placement_options]
global_connect
regexp {Final overflow: ([0-9.]+)} $placement_log -> overflow

# Time the placed design at the slow corner, then legalize it and time it again
set report [open $results/place.rpt w]
puts $report "overflow $overflow"
close $report
report_clock_slacks $results/place.rpt global_
detailed_placement
report_clock_slacks $results/place.rpt
report_utilization $results/place.rpt

# Check the stage
check_macros
check_legal
check_supplies
check_constraints

# Save the stage
write_stage $results place
