# Routing stage, first part: global route, repair on global routes, detailed route
# The second part, route_repair.tcl, starts from the database that this one writes.

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set results $::env(RESULTS_DIR)
file delete -force $results/congestion.rpt $results/congestion_repair.rpt
set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)
foreach {layer adjustment} $::flow::route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report [open $results/droute.rpt w]
close $report

# Route globally
global_route -congestion_iterations $::flow::route(congestion_iterations) \
  -congestion_report_file $results/congestion.rpt -allow_congestion -verbose
report_overflow $results/congestion.rpt $results/droute.rpt global_

# Repair setup, then hold, on the global routes
estimate_parasitics -global_routing
report_corner_slacks $results/droute.rpt global_
global_route -start_incremental
repair_design -slew_margin $::flow::route(slew_margin)
repair_timing -setup -setup_margin $::flow::route(setup_margin)
unset_dont_use $::flow::setup(hold_cells)
set_macro_hold_extra $::flow::route(macro_hold_extra)
repair_timing -hold -hold_margin $::flow::route(hold_margin)
set_macro_hold_extra 0
set_dont_use $::flow::setup(hold_cells)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt
report_overflow $results/congestion_repair.rpt $results/droute.rpt repaired_
estimate_parasitics -global_routing
report_corner_slacks $results/droute.rpt repaired_
report_hold_cells $results/droute.rpt repaired_
report_clock_arrivals $results/droute.rpt

# Stop here for a trial judged on global routes
if {[info exists ::env(ROUTE_UNTIL)] && $::env(ROUTE_UNTIL) eq "global"} {
  write_db $results/groute.odb
  exit
}

# Open the notch's obstructions on the pin layers in front of the notch pins only
# The notch pins end on the notch edge, so an obstruction that starts there touches every one of
# them. Each pin gets a window two spacings wider than the pin on either side, which leaves no room
# for another net's metal. Elsewhere a strip as narrow as the layer's wires stays on the edge, so
# that the router keeps its spacing from the edge as on the other layers. A strip as deep as the
# pin gap counts as wide metal, and the router then wants 0.072 um between it and each pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {round($::flow::floorplan(notch_x) * [[$block getDieArea] xMax])}]
set gap [expr {round($::flow::route(notch_pin_gap) * $dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getName] ni $::flow::pins(side_layers) || [$box xMin] != $notch_x} {
    continue
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer [expr {$x0 + $gap}] $y0 $x1 $y1

  set margin [expr {2 * [$layer getSpacing]}]
  set strip [$layer getWidth]
  set windows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] eq [$layer getName] && [$pin_box xMax] == $notch_x} {
          lappend windows [list [expr {[$pin_box yMin] - $margin}] [expr {[$pin_box yMax] + $margin}]]
        }
      }
    }
  }
  set bottom $y0
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window low high
    if {$low > $bottom} {
      odb::dbObstruction_create $block $layer $x0 $bottom [expr {$x0 + $strip}] $low
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < $y1} {
    odb::dbObstruction_create $block $layer $x0 $bottom [expr {$x0 + $strip}] $y1
  }
  puts "route: [llength $windows] pin windows in the [$layer getName] obstruction on the notch edge"
}

# Route in detail
detailed_route -bottom_routing_layer $::flow::route(bottom_layer) -top_routing_layer $::flow::route(top_layer) \
  -droute_time_limit $::flow::route(time_limit) -output_drc $results/route_drc.rpt -verbose 1

# Save the routed wires for the second part
write_db $results/droute.odb
write_verilog $results/droute.v
