# Hold cell trim on the routed design

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set results $::env(RESULTS_DIR)
set started [clock seconds]
set block [ord::get_db_block]
set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)
set route_args [list -bottom_routing_layer $::flow::route(bottom_layer) \
  -top_routing_layer $::flow::route(top_layer) -droute_time_limit $::flow::route(retry_time_limit)]
set report [open $results/trim.rpt w]
close $report

# Read the hold targets
set margins $::flow::trim(hold_margins)
foreach group {register macro_input crossing input_port scan_input output_port macro_output scan_enable} {
  if {![dict exists $margins $group]} {
    fail "trim: no hold margin for the $group group"
  }
}
set hold_limit [expr {[tcl::mathfunc::max {*}[dict values $margins]] + $::flow::trim(guard)}]

proc quote {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc cell_pins {name direction} {
  return [get_pins -of_objects [get_cells [quote $name]] -filter "direction == $direction"]
}

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return -
  }
  return [get_name $clock]
}

# Group a check by its start and end, as the correlation script does
proc check_group {path_end} {
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  if {[get_property $end is_port]} {
    return output_port
  }
  set end_name [get_full_name $end]
  if {[string match */SE $end_name]} {
    return scan_enable
  }
  if {[string match */SI $end_name]} {
    return scan_input
  }
  if {[get_property [get_property $end instance] ref_name] in $::flow::setup(macros)} {
    return macro_input
  }
  if {[get_property $start is_port]} {
    return input_port
  }
  if {[get_property [get_property $start instance] ref_name] in $::flow::setup(macros)} {
    return macro_output
  }
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  if {$launch ne "-" && $capture ne "-" && $launch ne $capture} {
    return crossing
  }
  return register
}

# Time setup at the slow corner, and hold of every endpoint at both corners
proc time_design {} {
  set worst [lindex [find_timing_paths -corner slow -path_delay max -sort_by_slack] 0]
  set total 0.0
  foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 100000000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  set timing [dict create setup_wns [get_property $worst slack] setup_tns $total]
  foreach corner $::corners {
    set ends [dict create]
    foreach path_end [find_timing_paths -corner $corner -path_delay min -group_path_count 100000000 \
        -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path_end endpoint]] \
        [list [get_property $path_end slack] [check_group $path_end]]
    }
    dict set timing $corner $ends
  }
  return $timing
}

# Write setup WNS and TNS and the worst hold slack of each corner and group to the report
proc report_trim_timing {timing prefix} {
  set lines [list [format "%s_slow_setup_wns_ps %.1f" $prefix [dict get $timing setup_wns]] \
    [format "%s_slow_setup_tns_ps %.1f" $prefix [dict get $timing setup_tns]]]
  puts [format "trim: %s, setup at slow WNS %.1f ps, TNS %.1f ps" $prefix [dict get $timing setup_wns] \
    [dict get $timing setup_tns]]
  foreach corner $::corners {
    set worst [dict create]
    dict for {end record} [dict get $timing $corner] {
      lassign $record slack group
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
    }
    lappend lines [format "%s_%s_hold_wns_ps %.1f" $prefix $corner [tcl::mathfunc::min {*}[dict values $worst]]]
    set groups {}
    dict for {group margin} $::margins {
      if {[dict exists $worst $group]} {
        lappend lines [format "%s_%s_%s_hold_wns_ps %.1f" $prefix $corner $group [dict get $worst $group]]
        lappend groups [format "%s %.1f (%.1f)" $group [dict get $worst $group] $margin]
      }
    }
    puts "trim: $prefix, hold at $corner by group, worst (margin): [join $groups {, }]"
  }
  set report [open $::results/trim.rpt a]
  puts $report [join $lines \n]
  close $report
}

# List the hold cells on paths short of setup slack at the slow corner, worst first
proc trim_candidates {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match $::flow::setup(hold_cells) [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set output [cell_pins $name output]
    set slack [get_property $output slack_max]
    if {![string is double -strict $slack] || $slack >= $::flow::trim(setup_below)} {
      continue
    }
    set path_end [lindex [find_timing_paths -corner slow -path_delay max -through $output -sort_by_slack] 0]
    if {$path_end ne "" && [get_property $path_end slack] < $::flow::trim(setup_below)} {
      lappend found [list [get_property $path_end slack] $name]
    }
  }
  return [lsort -real -index 0 [lsort -dictionary -index 1 $found]]
}

# Return the first hold check through the pins or into the ports that misses its target
proc hold_shortfall {pins ports} {
  set selections {}
  if {[llength $pins] > 0} {
    lappend selections [list -through $pins]
  }
  foreach port $ports {
    lappend selections [list -to $port]
  }
  foreach corner $::corners {
    foreach selection $selections {
      foreach path_end [find_timing_paths {*}$selection -corner $corner -path_delay min \
          -slack_max $::hold_limit -group_path_count 100000000 -endpoint_path_count 1] {
        set group [check_group $path_end]
        set slack [get_property $path_end slack]
        if {$slack < [dict get $::margins $group] + $::flow::trim(guard)} {
          return [format "hold %.1f ps at %s, %s, %s" $slack $corner $group \
            [get_full_name [get_property $path_end endpoint]]]
        }
      }
    }
  }
  return ""
}

proc setup_through {objects} {
  set path_end [lindex [find_timing_paths -corner slow -path_delay max -through $objects -sort_by_slack] 0]
  if {$path_end eq ""} {
    return 1e9
  }
  return [get_property $path_end slack]
}

# Return the setup shortfall on the nets, or "" where every path keeps the setup WNS at the start
proc setup_shortfall {nets} {
  foreach net $nets {
    set slack [setup_through $net]
    if {$slack < $::setup_floor} {
      return [format "setup %.1f ps through %s" $slack [get_full_name $net]]
    }
  }
  return ""
}

# Remove a hold cell in a trial, and keep the removal where its paths keep their targets
# Returns ok and the setup slack through its loads after, or the reason and a note. The removed
# cell's net is timed on an estimate until it is routed again.
proc try_removal {name} {
  set net [get_nets -of_objects [cell_pins $name output]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  open_trial
  remove_buffers [list $name]
  if {[$::block findInst $name] ne "NULL"} {
    close_trial 0
    return [list refused "the tool keeps it"]
  }
  if {[llength $loads] > 0} {
    set merged [get_nets -of_objects [lindex $loads 0]]
  } else {
    set merged [get_nets -of_objects [lindex $ports 0]]
  }
  set short [hold_shortfall $loads $ports]
  if {$short eq ""} {
    set short [setup_shortfall [list $merged]]
  }
  if {$short ne ""} {
    close_trial 0
    return [list [lindex $short 0] $short]
  }
  set slack [setup_through [concat $loads $ports]]
  close_trial 1
  return [list ok $slack]
}

# Give a hold cell a smaller size in a trial, and keep it where its paths keep their targets
proc try_size {name master} {
  open_trial
  replace_cell $name $master
  set output [cell_pins $name output]
  set net [get_nets -of_objects $output]
  set short [hold_shortfall [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net]]
  if {$short eq ""} {
    set short [setup_shortfall [list $net [get_nets -of_objects [cell_pins $name input]]]]
  }
  if {$short ne ""} {
    close_trial 0
    return [list [lindex $short 0] $short]
  }
  set slack [setup_through $output]
  close_trial 1
  return [list ok $slack]
}

# Return the next smaller hold cell of the same threshold voltage, or "" for none
proc smaller_master {master} {
  if {![regexp {^HB([0-9]+)(.*)$} $master -> size rest] || $size <= 1} {
    return ""
  }
  set smaller HB[expr {$size - 1}]$rest
  if {[llength [get_lib_cells -quiet */$smaller]] == 0} {
    return ""
  }
  return $smaller
}

# Return the endpoints that the driver of a hold cell reaches, for tracing a failed check back
proc driver_endpoints {name} {
  set net [get_nets -of_objects [cell_pins $name input]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  set ends {}
  foreach pin [get_fanout -from $drivers -endpoints_only -flat] {
    lappend ends [get_full_name $pin]
  }
  return $ends
}

# Choose removals and smaller sizes, worst setup first
# Each accepted change stays in place while the cells after it are timed, and all are taken back
# at the end for the routed attempt.
proc choose_changes {candidates keep} {
  set changes {}
  set kept [dict create]
  open_trial
  foreach candidate $candidates {
    lassign $candidate slack name
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    if {$name in $keep} {
      dict incr kept retry
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict incr kept dont_touch
      puts "trim: keep $name ($master), dont_touch"
      continue
    }
    set ends [driver_endpoints $name]
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set removal [try_removal $name]
    if {[lindex $removal 0] eq "ok"} {
      lappend changes [dict create name $name master $master size "" setup $slack ends $ends box $box]
      puts [format "trim: remove %s (%s), setup %.1f ps, %.1f ps after" $name $master $slack [lindex $removal 1]]
      continue
    }
    set size $master
    while {[set smaller [smaller_master $size]] ne ""} {
      set sizing [try_size $name $smaller]
      if {[lindex $sizing 0] ne "ok"} {
        break
      }
      set size $smaller
      set after [lindex $sizing 1]
    }
    if {$size ne $master} {
      lappend changes [dict create name $name master $master size $size setup $slack ends $ends box $box]
      puts [format "trim: resize %s from %s to %s, setup %.1f ps, %.1f ps after; not removed: %s" $name \
        $master $size $slack $after [lindex $removal 1]]
      continue
    }
    dict incr kept [lindex $removal 0]
    puts [format "trim: keep %s (%s), setup %.1f ps, %s" $name $master $slack [lindex $removal 1]]
  }
  close_trial 0
  return [list $changes $kept]
}

# Make the changes and route the nets they touch
# A smaller cell has other pin shapes, so the wires of its nets go and are routed anew. The
# fillers go before placement is checked, and every gap is filled again after.
proc apply_changes {changes} {
  global_route -start_incremental
  set removals {}
  foreach change $changes {
    if {[dict get $change size] eq ""} {
      lappend removals [dict get $change name]
    }
  }
  if {[llength $removals] > 0} {
    remove_buffers $removals
  }
  set resized 0
  foreach change $changes {
    if {[dict get $change size] eq ""} {
      if {[$::block findInst [dict get $change name]] ne "NULL"} {
        fail "trim: [dict get $change name] was not removed"
      }
      continue
    }
    replace_cell [dict get $change name] [dict get $change size]
    foreach iterm [[$::block findInst [dict get $change name]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr resized
  }
  if {$resized > 0} {
    remove_fillers
    detailed_placement
  }
  global_route -end_incremental
  filler_placement $::flow::route(fillers)
  global_connect
  detailed_route {*}$::route_args
  return [mend_routes]
}

# Check the routed design against the rules, and return the boxes of the violations in um
proc violation_boxes {drc_file} {
  drt::check_drc -output_file $drc_file
  set boxes {}
  if {![file exists $drc_file]} {
    return $boxes
  }
  set stream [open $drc_file]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      lappend boxes {}
    } elseif {[regexp {bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
        $line -> x0 y0 x1 y1] && [llength $boxes] > 0} {
      lset boxes end [list $x0 $y0 $x1 $y1]
    }
  }
  close $stream
  return $boxes
}

# Return the changes whose driver reaches an endpoint
proc changes_reaching {changes ends} {
  set found {}
  foreach change $changes {
    foreach end $ends {
      if {$end in [dict get $change ends]} {
        lappend found [dict get $change name]
        break
      }
    }
  }
  return $found
}

# Return the changes near a violation box
proc changes_near {changes box} {
  set dbu [$::block getDbUnitsPerMicron]
  set reach $::flow::trim(marker_reach)
  lassign $box x0 y0 x1 y1
  set found {}
  foreach change $changes {
    lassign [dict get $change box] cx0 cy0 cx1 cy1
    if {$x1 + $reach >= double($cx0) / $dbu && $x0 - $reach <= double($cx1) / $dbu && \
        $y1 + $reach >= double($cy0) / $dbu && $y0 - $reach <= double($cy1) / $dbu} {
      lappend found [dict get $change name]
    }
  }
  return $found
}

# Compare the trimmed design with the input, and return each problem with the changes to blame
# Hold may stay below a group's margin only where it was as low before. The tolerance covers the
# small shifts that rerouted neighbours cause.
proc trim_problems {before after changes} {
  set problems {}
  set tolerance $::flow::trim(tolerance)
  foreach corner $::corners {
    set old [dict get $before $corner]
    dict for {end record} [dict get $after $corner] {
      lassign $record slack group
      if {$slack >= [dict get $::margins $group]} {
        continue
      }
      if {[dict exists $old $end] && $slack >= [lindex [dict get $old $end] 0] - $tolerance} {
        continue
      }
      set was [expr {[dict exists $old $end] ? [format %.1f [lindex [dict get $old $end] 0]] : "-"}]
      lappend problems [list [format "hold %.1f ps (was %s) at %s, %s, %s" $slack $was $corner $group $end] \
        [changes_reaching $changes [list $end]]]
    }
  }
  if {[dict get $after setup_wns] < [dict get $before setup_wns] - $tolerance} {
    set ends {}
    foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 100000000 \
        -endpoint_path_count 1 -slack_max [expr {[dict get $before setup_wns] - $tolerance}]] {
      lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    lappend problems [list [format "setup WNS %.1f ps, %.1f ps before" [dict get $after setup_wns] \
      [dict get $before setup_wns]] [changes_reaching $changes $ends]]
  }
  return $problems
}

# Time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [time_design]
report_trim_timing $before before
set setup_floor [dict get $before setup_wns]
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match $::flow::setup(hold_cells) [[$inst getMaster] getName]]} {
    incr hold_cells
  }
}
set candidates [trim_candidates]
puts "trim: $hold_cells hold cells, [llength $candidates] on paths under $::flow::trim(setup_below) ps of setup slack"

# Choose, apply, route and check the changes
# A failed attempt is taken back, and the next one keeps the cells that it blames.
set keep {}
set attempts 0
set result unchanged
set changes {}
set kept {}
while {1} {
  lassign [choose_changes $candidates $keep] changes kept
  if {[llength $changes] == 0} {
    puts "trim: nothing to change"
    set result unchanged
    break
  }
  incr attempts
  puts "trim: attempt $attempts, [llength $changes] changes"
  open_trial
  set markers [apply_changes $changes]
  set problems {}
  if {$markers > 0} {
    lappend problems [list "$markers markers after the routes were mended" {}]
  }
  foreach box [violation_boxes $results/trim_drc.rpt] {
    set near {}
    if {[llength $box] == 4} {
      set near [changes_near $changes $box]
    }
    lappend problems [list "router violation at {$box}" $near]
  }
  if {[set faults [count_wiring_faults]] > 0} {
    lappend problems [list "$faults wiring faults" {}]
  }
  foreach check {check_legal check_supplies} {
    if {[catch {$check} message]} {
      lappend problems [list "$check: $message" {}]
    }
  }

  # Save before extraction, which drops the router's patches
  if {[llength $problems] == 0} {
    write_stage $results trim
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set after [time_design]
    set problems [trim_problems $before $after $changes]
  }
  if {[llength $problems] == 0} {
    close_trial 1
    set result applied
    puts "trim: attempt $attempts kept"
    break
  }
  close_trial 0
  set blamed {}
  set unexplained 0
  set shown 0
  foreach problem $problems {
    lassign $problem text names
    if {[incr shown] <= 20} {
      puts "trim: attempt $attempts fails: $text[expr {[llength $names] > 0 ? ", from [join $names {, }]" : ""}]"
    }
    if {[llength $names] == 0} {
      incr unexplained
    }
    foreach name $names {
      if {$name ni $blamed} {
        lappend blamed $name
      }
    }
  }
  puts "trim: attempt $attempts, [llength $problems] problems"
  if {$unexplained > 0 || $attempts > $::flow::trim(retries)} {
    puts "trim: attempt $attempts taken back, the input design is kept"
    set result kept_input
    break
  }
  puts "trim: attempt $attempts taken back, retrying with [llength $blamed] more cells kept"
  lappend keep {*}$blamed
}

# Save the input design unchanged where no attempt was kept
set violations 0
if {$result ne "applied"} {
  if {$result eq "kept_input"} {
    dict set kept taken_back [llength $changes]
  }
  set changes {}
  write_stage $results trim
  set violations [llength [violation_boxes $results/trim_drc.rpt]]
  set after [time_design]
}
check_legal
check_supplies

# Report
set removed 0
set resized 0
foreach change $changes {
  if {[dict get $change size] eq ""} {
    incr removed
  } else {
    incr resized
  }
}
set lines [list "hold_cells $hold_cells" "hold_cells_left [expr {$hold_cells - $removed}]" \
  "trim_result $result" "trim_attempts $attempts" \
  "trim_examined [llength $candidates]" "trim_removed $removed" "trim_resized $resized" \
  "trim_kept [expr {[llength $candidates] - $removed - $resized}]"]
dict for {reason count} $kept {
  lappend lines "trim_kept_$reason $count"
}
dict for {group margin} $margins {
  lappend lines "${group}_hold_margin_ps $margin"
}
lappend lines "drc_violations $violations"
set report [open $results/trim.rpt a]
puts $report [join $lines \n]
close $report
report_trim_timing $after after
puts "trim: $result, $removed removed, $resized resized of [llength $candidates] examined, $violations violations"

# Stop on violations that the router left
if {$violations > 0} {
  fail "trim: $violations router violations"
}
set report [open $results/trim.rpt a]
puts $report "trim_runtime_s [expr {[clock seconds] - $started}]"
close $report
