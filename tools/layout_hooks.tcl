# Layout tool hooks
# The flow's scripts call these procedures for the steps that only laypnr's own commands do.

# Mend the markers left on a routed design and return the count that remains
proc mend_routes {} {
  return [finish_route]
}

# Repair setup and hold on extracted wires, routing each round's changes and undoing rounds that lose
proc repair_on_extracted_wires {setup_margin hold_margin extraction_rules route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] -route_args $route_args
}

# Even out the standing clock trees by skew alone
proc even_out_clock_trees {max_skew} {
  repair_clock_tree -no_timing -max_skew $max_skew
}

# Keep the standing clock trees through later repairs
# With no skew limit on the kept tree, repair_timing leaves the trees as they are.
proc hold_clock_trees {} {
  clock_tree_synthesis -keep_tree -apply_ndr none
}

# Open a trial that close_trial keeps or takes back with its wiring
proc open_trial {} {
  begin_trial
}

proc close_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Return the count of wiring faults (opens, dangling wires) in the routed design
proc count_wiring_faults {} {
  return [check_wiring]
}

# Open an edit session on a routed design, before its edits
proc open_routed_edits {} {
  follow_edits
}

# Place, route in detail and extract what the edits of a routed design changed; return a dict of
# overflow, edges, violations, setup, hold and tns
proc follow_routed_edits {route_args extraction_rules} {
  return [follow_edits -detailed -route_args $route_args -extract_args [list -ext_model_file $extraction_rules]]
}
