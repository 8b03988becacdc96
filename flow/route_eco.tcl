# Routed ECO stage: the last clock edits on the routed design, timed on extracted wires
# Clock gates whose enables miss the routed setup margin get a buffer of their own, port registers
# far from their clock's mean go on buffers fed nearer it, and the routed repair then mends setup
# and hold. Each edit is placed, routed in detail and extracted before the next is picked.

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clock_nets.tcl
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)
set rules $platform/rcx_patterns.rules
set route_args [list -bottom_routing_layer $::flow::route(bottom_layer) \
  -top_routing_layer $::flow::route(top_layer) -droute_time_limit $::flow::route(retry_time_limit)]
set report [open $results/route_eco.rpt w]
close $report

# Place, route in detail and extract what the edits changed, and stop on what the router left
proc follow {what} {
  global route_args rules
  set result [follow_routed_edits $route_args $rules]
  puts "route_eco: $what: $result"
  if {[dict exists $result violations] && [dict get $result violations] > 0} {
    set markers [mend_routes]
    puts "route_eco: $markers markers after mending"
  }
}

# Return the setup slack of the worst path through a pin at SS, in ps
proc pin_setup_slack {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Give each clock gate whose enable misses the margin a buffer of its own, beside the gate
proc buffer_late_gates {} {
  set block [ord::get_db_block]
  set edited {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set slack [pin_setup_slack [get_pins [$inst getName]/ENA]]
    if {$slack eq "" || $slack >= $::flow::route_eco(gate_setup_margin)} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set source [$clock_pin getNet]
    set index [llength $edited]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::flow::route_eco(gate_buffer)] clkbuf_gate_$index]
    set net [odb::dbNet_create $block clknet_gate_$index]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [$inst getLocation] x y
    $buffer setLocation $x [expr {$y + $row_height}]
    $buffer setPlacementStatus PLACED
    lappend edited [list $inst $buffer $slack]
  }
  if {[llength $edited] == 0} {
    puts "route_eco: every clock gate's enable meets the margin"
    return
  }
  follow "gate buffers"
  foreach item $edited {
    lassign $item inst buffer slack
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "route_eco: %s on %s, enable slack at SS from %.1f to %.1f ps" [$inst getName] \
      [$buffer getName] $slack [pin_setup_slack [get_pins [$inst getName]/ENA]]]
  }
}

# Return each clock's port registers that stand farther than the trim from the mean at SS or FF,
# grouped by clock, clock net and side, with the SS mean as each clock's target
proc far_port_registers {} {
  set at_ports [port_registers]
  set groups {}
  set targets {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set slow_arrivals [register_arrivals $name slow]
    set fast_arrivals [register_arrivals $name fast]
    set slow_mean [expr {[tcl::mathop::+ {*}[dict values $slow_arrivals]] / [dict size $slow_arrivals]}]
    set fast_mean [expr {[tcl::mathop::+ {*}[dict values $fast_arrivals]] / [dict size $fast_arrivals]}]
    dict set targets $name $slow_mean
    dict for {pin time} $slow_arrivals {
      if {![dict exists $at_ports [get_full_name [$pin instance]]]} {
        continue
      }
      set slow [expr {$time - $slow_mean}]
      set fast 0.0
      if {[dict exists $fast_arrivals $pin]} {
        set fast [expr {[dict get $fast_arrivals $pin] - $fast_mean}]
      }
      if {abs($slow) <= $::flow::route_eco(port_trim) && abs($fast) <= $::flow::route_eco(port_trim)} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set late [expr {abs($slow) > $::flow::route_eco(port_trim) ? $slow > 0 : $fast > 0}]
      dict lappend groups [list $name [[$iterm getNet] getName] $late] $iterm
      puts [format "route_eco: %s at %+.1f ps from the mean at SS, %+.1f ps at FF" [get_full_name $pin] $slow $fast]
    }
  }
  return [list $groups $targets]
}

# Move the far port registers onto buffers fed from the tree nets that bring them nearest the mean
# A net that only a port buffer drives, with no other register on it, keeps its buffer, which is
# fed anew; other registers go on a new buffer at their middle, a few to a buffer. The pick guesses
# each buffer's arrival, and is made once more with the error that the extracted wires show.
proc trim_far_port_registers {} {
  set block [ord::get_db_block]
  lassign [far_port_registers] groups targets
  if {[dict size $groups] == 0} {
    puts "route_eco: no port register beyond $::flow::route_eco(port_trim) ps of the mean"
    return
  }
  set index 0
  while {[$block findInst clkbuf_port_$index] ne "NULL"} {
    incr index
  }
  set drivers {}
  dict for {key iterms} $groups {
    lassign $key clock net_name
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set shares {}
    if {[string match clkbuf_port_* [$driver getName]] && [llength [$net getITerms]] == [llength $iterms] + 1} {
      $driver setDoNotTouch 0
      lappend shares [list $driver $iterms]
    } else {
      for {set first 0} {$first < [llength $iterms]} {incr first $::flow::route_eco(port_fanout)} {
        set share [lrange $iterms $first [expr {$first + $::flow::route_eco(port_fanout) - 1}]]
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::flow::route_eco(port_buffer)] \
          clkbuf_port_$index]
        set output [odb::dbNet_create $block clknet_port_$index]
        $output setSigType CLOCK
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $output
        foreach iterm $share {
          $iterm disconnect
          $iterm connect $output
        }
        set x 0
        set y 0
        foreach iterm $share {
          lassign [[$iterm getInst] getLocation] inst_x inst_y
          incr x $inst_x
          incr y $inst_y
        }
        $driver setLocation [expr {$x / [llength $share]}] [expr {$y / [llength $share]}]
        $driver setPlacementStatus PLACED
        lappend shares [list $driver $share]
        incr index
      }
    }
    foreach item $shares {
      lassign $item driver share
      set root [branch_root [$driver findITerm A]]
      set candidates {}
      foreach candidate [tree_nets $root slow] {
        set name [[lindex $candidate 1] getName]
        if {![string match clk*_macro_* $name] && ![string match clkbuf_port_* $name]
            && ![string match clkbuf_gate_* $name]} {
          lappend candidates $candidate
        }
      }
      lassign [$driver getLocation] x y
      set before [mean_arrival $share slow]
      lappend drivers [list $driver $share $candidates $x $y [dict get $targets $clock] $before]
    }
  }

  # Pick a feed for each buffer, follow, and pick again with the error that the wires show
  set offset $::flow::route_eco(port_stage_delay)
  for {set pick 1} {$pick <= 2} {incr pick} {
    set changed 0
    set next {}
    foreach item $drivers {
      lassign $item driver share candidates x y target before guess
      set stage $offset
      if {$guess ne ""} {
        set stage [expr {$offset + [mean_arrival $share slow] - $guess}]
      }
      lassign [pick_tree_net $candidates $x $y $target $stage] source guess
      if {$source eq ""} {
        fail "route_eco: no tree net to clock [[[lindex $share 0] getInst] getName] from"
      }
      set input [$driver findITerm A]
      if {[$input getNet] ne $source} {
        $input disconnect
        $input connect $source
        incr changed
      }
      lappend next [list $driver $share $candidates $x $y $target $before $guess]
    }
    set drivers $next
    if {$changed == 0} {
      break
    }
    follow "port register feeds, pick $pick"
  }
  foreach item $drivers {
    lassign $item driver share candidates x y target before
    set_dont_touch [get_cells [$driver getName]]
    puts [format "route_eco: %d port registers on %s fed from %s, at %.1f ps from %.1f, mean %.1f ps" \
      [llength $share] [$driver getName] [[[$driver findITerm A] getNet] getName] \
      [mean_arrival $share slow] $before $target]
  }
}

# Time the routed design as it comes
extract_parasitics -for_timing -ext_model_file $rules
report_corner_slacks $results/route_eco.rpt before_
report_clock_arrivals $results/route_eco.rpt

# Open the edit session, then edit the clock gates and the port registers
open_routed_edits
buffer_late_gates
trim_far_port_registers
global_route -end_incremental

# Repair setup and hold on extracted wires with the routing stage's targets
set crossing_hold [expr {$::flow::route(crossing_hold_uncertainty) + $::flow::route(crossing_hold_margin)}]
set_clock_uncertainty -hold $crossing_hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold $crossing_hold -from [get_clocks axi_clk] -to [get_clocks clk]
set_macro_hold_extra $::flow::route(routed_macro_hold_extra)
set_input_hold_extra $::flow::route(routed_input_hold_extra)
unset_dont_use $::flow::setup(hold_cells)
repair_on_extracted_wires $::flow::route(routed_setup_margin) $::flow::route(routed_hold_margin) $rules $route_args
set_dont_use $::flow::setup(hold_cells)
set_macro_hold_extra 0
set_input_hold_extra 0
set_clock_uncertainty -hold $::flow::route(crossing_hold_uncertainty) -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold $::flow::route(crossing_hold_uncertainty) -from [get_clocks axi_clk] -to [get_clocks clk]
set markers [mend_routes]
puts "route_eco: $markers markers after timing repair"

# Fill the gaps that the edits left, check and save the stage
filler_placement $::flow::route(fillers)
global_connect
check_legal
check_supplies
check_notch_empty
report_violations $results/route_eco_drc.rpt $results/route_eco.rpt
report_utilization $results/route_eco.rpt
write_stage $results route_eco

# Time the edited design on extracted wires, and stop on a port register over the clock stage's bound
extract_parasitics -for_timing -ext_model_file $rules
report_corner_slacks $results/route_eco.rpt
report_hold_cells $results/route_eco.rpt
report_clock_arrivals $results/route_eco.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2
check_port_registers
