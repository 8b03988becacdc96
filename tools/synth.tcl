# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $out_dir
puts "synth: $top into $out_dir"

set_thread_count $::env(SYNTH_THREADS)

# Read the cells first, since the first library sets the units, then the
# macros, whose views are in ns and pF
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBERTY) {
  read_liberty $lib
}

# Read the wires of the process
read_lef $::env(SYNTH_LEF)
flow_source $platform_dir/setRC.tcl

# Bar DFFHQx4, which has no scan twin, so that flops map to DFFHQN and the
# layout flow can swap them for SDFH. The other patterns follow the platform.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register under its RTL name, with the RTL's polarity, so that
# the register-by-register checks find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n axi_rst_n}

# Read the RTL
set rtl_options [list -top $top]
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
  lappend rtl_options -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Keep the instantiated clock gates, also where an enable folds to a constant
link_design
set clock_gates [get_cells -hierarchical *u_icg]
puts "synth: [llength $clock_gates] instantiated clock gates"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Keep both tie cells of every revision bit, the open one too, so that a
# metal change can swap them
set revision_cells [get_cells -hierarchical -quiet {*u_revision*u_tie_high *u_revision*u_tie_low}]
puts "synth: [llength $revision_cells] revision tie cells"
if {[llength $revision_cells] != 16} {
  error "synth: expected 16 revision tie cells, found [llength $revision_cells]"
}
set_dont_touch $revision_cells

# Read the functional constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Take the clocks as ideal. The port budgets count from the mean clock arrival
# at the registers, and gatesyn would else shift every port by its estimate of
# the tree's depth, as for delays counted from the clock pin.
set_clock_latency 0 [all_clocks]

# Aim at 92% of the period, since gatesyn otherwise spends all spare time on
# area and placement, wires and clock skew then find no margin left
set_layout_estimate -figures {aim 0.92}

# Build, with the inner stages that guide the equivalence check
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv

# Count cells by threshold voltage, macros aside
set counts [dict create R 0 L 0 SL 0 other 0]
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set cells 0
foreach count [dict values $counts] {
  incr cells $count
}

# Take the worst slack of the layout estimate, since plain timing here leaves
# wide nets unbuffered
set slack 1e30
set estimate [open $out_dir/estimate.txt]
set estimate_text [read $estimate]
close $estimate
foreach {match value} [regexp -all -inline {slack (-?[0-9.]+)} $estimate_text] {
  set slack [expr {min($slack, $value)}]
}

# Count the time that the aim keeps back as slack against the full period
if {[regexp {the aim leaves (-?[0-9.]+) unused} $estimate_text -> unused]} {
  set slack [expr {$slack + $unused}]
}

# Write the summary
set lines [list "cells [expr {$cells + $macros}]" "standard_cells $cells" "macros $macros"]
lappend lines [format "area_um2 %.1f" $area]
lappend lines [format "standard_cell_area_um2 %.1f" [expr {$area - $macro_area}]]
lappend lines [format "estimated_slack_ps %.1f" $slack]
dict for {vt count} $counts {
  lappend lines [format "vt_%s_pct %.1f" $vt [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
set summary [open $out_dir/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts "synth: [join $lines {, }]"
