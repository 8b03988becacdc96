# Scan shift timing on the final layout

set results $::env(RESULTS_DIR)

# Read both corners and the final design with the shift constraints
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set design $::flow::setup(design)

# Hold the scan enable at 1 again, as the shift constraints do
set_case_analysis 1 [get_ports $::flow::scan(enable)]

# Time shift on extracted wires, which the flow's repairs never see
# The flow times the functional constraints with the scan enable free, so shift paths are repaired
# there at functional clocks only.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report [open $results/shift_hold.rpt w]
close $report
report_corner_slacks $results/shift_hold.rpt shift_
report_checks -path_delay min -group_path_count 2
set paths [find_timing_paths -path_delay min]
if {[llength $paths] == 0} {
  fail "no shift hold paths timed"
}
set worst ""
foreach path $paths {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
set report [open $results/shift_hold.rpt a]
puts $report [format "shift_hold_wns_ps %.1f" [get_property $worst slack]]
close $report
puts [format "shift: worst hold %.1f ps at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
