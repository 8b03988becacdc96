# ECO stage on the placed design

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clock.tcl
set results $::env(RESULTS_DIR)
set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)
set_global_routing_layer_adjustment $::flow::setup(signal_layers) $::flow::place(layer_adjustment)

# Apply the edits
source $::env(ECO_EDITS)

# Place cells that the edits left unplaced, then legalize
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -incremental -timing_driven -density $::flow::place(density) \
    -overflow $::flow::place(overflow) -random_seed $::flow::place(seed)
}
detailed_placement
global_connect

# Time, check and save the stage
set report [open $results/eco.rpt w]
puts $report "edits $::env(ECO_EDITS)"
close $report
report_clock_slacks $results/eco.rpt
report_utilization $results/eco.rpt
check_macros
check_legal
check_supplies
check_constraints
write_stage $results eco
