# Global placement stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clock.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
set results $::env(RESULTS_DIR)
set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)
set_global_routing_layer_adjustment $::flow::setup(signal_layers) $::flow::place(layer_adjustment)

set placement_options [list -timing_driven -density $::flow::place(density) -overflow $::flow::place(overflow) \
  -random_seed $::flow::place(seed) -keep_resize_below_overflow $::flow::place(keep_resize_below_overflow)]

# Keep most cells out of the strips under and over the banks below the notch while placing
# Wires between the arms, and from the banks to the inner corner, pass the banks there or over
# them on M6 alone. The blockages go before legalizing, since taps and end caps stand in them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round($::flow::floorplan(notch_x) * [$die xMax])}]
set notch_y [expr {round($::flow::floorplan(notch_y) * [$die yMax])}]
set banks_bottom $notch_y
set banks_top 0
set banks_left [$die xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] >= $notch_x - [$box getDX]} {
    set banks_bottom [expr {min($banks_bottom, [$box yMin])}]
    set banks_top [expr {max($banks_top, [$box yMax])}]
    set banks_left [expr {min($banks_left, [$box xMin])}]
  }
}
set regions [list [list $notch_x 0 [$die xMax] $banks_bottom] [list $notch_x $banks_top [$die xMax] $notch_y]]
set strips {}
foreach region $regions {
  lappend strips [create_blockage -region [lmap value $region {expr {double($value) / $dbu}}] \
    -max_density $::flow::place(strip_density)]
}

# Thin out the cells at the inner corner while placing
# The wires between the arms turn there, and at full density the router found more nets than tracks.
if {[llength $::flow::place(corner_box)]} {
  lassign $::flow::place(corner_box) corner_width corner_height
  set corner_x [expr {double($notch_x) / $dbu}]
  set corner_y [expr {double($notch_y) / $dbu}]
  lappend strips [create_blockage -region [list [expr {$corner_x - $corner_width}] [expr {$corner_y - $corner_height}] \
    $corner_x [expr {$corner_y + $corner_height}]] -max_density $::flow::place(corner_density)]
}

# Keep the lower banks' read registers and their crossbar stage beside the banks, among their channels
# Placed freely, that logic splits across the banks, and the wires between its halves fill the
# tracks over them.
set arm [odb::dbRegion_create $block lower_arm]
$arm setRegionType INCLUSIVE
odb::dbBox_create $arm $banks_left 0 [$die xMax] $notch_y
set kept {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach pattern $::flow::place(lower_arm_cells) {
    if {[regexp $pattern $name]} {
      dict set kept [$inst getName] $inst
      break
    }
  }
}

# Take the logic between those registers too, the fan-in of each register that it feeds
set ends {}
dict for {name inst} $kept {
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    lappend ends [get_pins [$inst getName]/D]
  }
}
foreach cell [expr {[llength $ends] ? [get_fanin -to $ends -flat -only_cells] : {}}] {
  set inst [sta::sta_to_db_inst $cell]
  set starts [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
  if {!$starts && ![[$inst getMaster] isBlock]} {
    dict set kept [$inst getName] $inst
  }
}
dict for {name inst} $kept {
  $arm addInst $inst
}
puts "place: [dict size $kept] cells kept in the lower arm"

# Place once to find where the flops go
tee -variable placement_log [list global_placement {*}$placement_options]

# Fix the revision ties beside the logic that reads them
place_revision_ties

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
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}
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
