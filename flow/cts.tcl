# Clock tree stage

set corners {slow fast}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clock.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)
foreach {layer adjustment} $::flow::route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take the macros' clock gates off the tree nets
# The tree builder would give the macros a tree of their own, far earlier than the registers, or
# balance the gates with the registers. Each macro clock pin stays on its gate's output.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || $pin ni $::flow::cts(macro_clock_pins)} {
        continue
      }
      set gate ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [[$candidate getMTerm] getName] eq "GCLK"} {
          set gate [$candidate getInst]
        }
      }
      if {$gate eq "" || [llength [$net getITerms]] != 2} {
        fail "clock pin $pin of [$inst getName] is not on a clock gate of its own"
      }
      set clock_input [$gate findITerm CLK]
      dict lappend detached [$inst getName] [list $pin [$gate getName] [[$clock_input getNet] getName]]
      $clock_input disconnect
    }
  }
  return $detached
}

# Return the mean clock arrival at a clock's registers, in ps
proc register_latency {clock corner} {
  set latencies [dict values [register_arrivals $clock $corner]]
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Route globally and estimate wires from the routes
# Clock wires routed round the banks come out far slower than their estimate from placement, so
# the trees are judged and repaired on global routes.
proc route_estimate {} {
  global_route -congestion_iterations $::flow::route(congestion_iterations) -allow_congestion
  estimate_parasitics -global_routing
}

# Take the delay buffer next to a clock port out of its chain
proc remove_delay_buffer {bterm} {
  set source [$bterm getNet]
  set buffer [[lindex [$source getITerms] 0] getInst]
  if {[llength [$source getITerms]] != 1 || ![string match clkdelay_* [$buffer getName]]} {
    fail "clock: [$bterm getName] does not drive a delay buffer alone"
  }
  set output [[$buffer findITerm Y] getNet]
  $buffer setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Delay each shorter tree by a chain of buffers at its root, up to the latest tree's mean arrival
# Each round adds most of the buffers still wanting, by the delay that the last round measured.
proc balance_trees {corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latencies {}
  foreach clock [all_clocks] {
    dict set latencies [get_name $clock] [register_latency [get_name $clock] $corner]
  }
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  dict for {clock latency} $latencies {
    set bterm [$block findBTerm $clock]
    lassign [$bterm getFirstPinLocation] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.0}]]
    set stage $::flow::cts(delay_stage)
    set count 0
    set target $latest
    if {$latency < $latest} {
      set target [expr {$latest - $::flow::cts(delay_chain_lead)}]
    }
    while {$target - $latency > $stage / 2.0} {
      set added [expr {max(1, round(0.7 * ($target - $latency) / $stage))}]
      for {set buffer 0} {$buffer < $added} {incr buffer} {
        set_dont_touch [insert_buffer -buffer_cell $::flow::cts(delay_buffer) -net [[$bterm getNet] getName] \
          -buffer_name clkdelay_${clock}_$count -net_name clkdelay_${clock}_$count -location $location]
        incr count
      }
      detailed_placement
      route_estimate
      set later [register_latency $clock $corner]
      set stage [expr {max($::flow::cts(delay_stage) / 2.0, ($later - $latency) / $added)}]
      set latency $later
    }

    # Take buffers off the chain while the clock stands later than its aim by over half a stage
    # The first round measures a chain's stage on the shorter tree and can overshoot by a buffer.
    while {$count > 0 && $latency - $target > $stage / 2.0} {
      incr count -1
      remove_delay_buffer $bterm
      detailed_placement
      route_estimate
      set earlier [register_latency $clock $corner]
      puts [format "clock: %s chain one buffer shorter, from %.1f to %.1f ps" $clock $latency $earlier]
      set latency $earlier
    }

    # Size the buffer next to the port for the last few picoseconds, one size after another
    if {$count > 0} {
      set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
      set best [list [[$buffer getMaster] getName] $latency]
      $buffer setDoNotTouch 0
      foreach master $::flow::cts(delay_trim_cells) {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        detailed_placement
        route_estimate
        set trial [register_latency $clock $corner]
        if {abs($trial - $target) < abs([lindex $best 1] - $target)} {
          set best [list $master $trial]
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      $buffer setDoNotTouch 1
      detailed_placement
      route_estimate
      set latency [register_latency $clock $corner]
      puts [format "clock: %s chain ends in %s, %.1f ps" $clock [lindex $best 0] $latency]
    }
    puts [format "clock: %s delayed by %d buffers to %.1f ps, against %.1f ps" $clock $count $latency $target]
  }
}

# Place a new clock buffer beside the tree buffer that drives its input net
# The k-th buffer on one driver goes cts(spread_rows) rows above it, the next as far below, then
# twice as far, and so on. Packed into the driver's rows, six macro buffers and their driver drew
# their current from two rail pairs at one spot, the worst drop of run 15.
proc place_beside_driver {buffer net slot} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set rows [expr {$::flow::cts(spread_rows) * (($slot + 1) / 2) * ($slot % 2 ? 1 : -1)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x [expr {$y + $rows * $row_height}]
      $buffer setPlacementStatus PLACED
      return
    }
  }
  fail "clock net [$net getName] has no driving cell"
}

# Return the x span of a row over which both supplies' M5 straps cross its rails, or an empty list
proc fed_span {row straps} {
  set box [$row getBBox]
  set span {}
  foreach net_name {VDD VSS} {
    set low ""
    set high ""
    foreach strap [dict get $straps $net_name] {
      lassign $strap x y_low y_high
      if {$x < [$box xMin] || $x > [$box xMax] || $y_low > [$box yMin] || $y_high < [$box yMax]} {
        continue
      }
      if {$low eq "" || $x < $low} {
        set low $x
      }
      if {$high eq "" || $x > $high} {
        set high $x
      }
    }
    if {$low eq ""} {
      return {}
    }
    lappend span $low $high
  }
  lassign $span vdd_low vdd_high vss_low vss_high
  return [list [expr {max($vdd_low, $vss_low)}] [expr {min($vdd_high, $vss_high)}]]
}

# Move every clock cell that stands on a rail's end beyond the last strap back over the straps
# The rails beside a macro end up to a strap pitch past the last strap that feeds them, and are fed
# there from one side only. A cell within a quarter pitch (cts(fed_reach)) of that strap sees no
# more resistance than one midway between two straps. Clock cells switch twice a cycle and drive
# the largest loads: in run 15 a tree buffer and six macro buffers stood 1.4 to 3.7 um beyond the
# last strap beside bank 13, and gave the block's worst drop on both supplies, 3.3% on VSS.
proc keep_clock_cells_fed {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::flow::cts(fed_reach) * $dbu)}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set straps {}
  foreach net_name {VDD VSS} {
    dict set straps $net_name {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set span [fed_span $row $straps]
    if {$span ne ""} {
      set box [$row getBBox]
      lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$span]
    }
  }
  for {set round 1} {$round <= 5} {incr round} {
    set inward [expr {($round - 1) * $site_width}]
    set rows [expr {$round < 3 ? 0 : (($round - 1) / 2) * ($round % 2 ? 1 : -1)}]
    set moved 0
    set names {}
    set clock_cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set drives_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set drives_clock 1
        }
      }
      if {!$drives_clock} {
        continue
      }
      incr clock_cells
      set box [$inst getBBox]
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach span $spans {
        lassign $span x_low y_low x_high y_high fed_low fed_high
        if {[$box yMin] < $y_low || [$box yMin] >= $y_high || $center < $x_low || $center > $x_high} {
          continue
        }
        if {$center < $fed_low - $reach || $center > $fed_high + $reach} {
          set target [expr {min(max($center, $fed_low + $inward), $fed_high - $inward) - [$box getDX] / 2}]
          set target [expr {$x_low + (($target - $x_low) / $site_width) * $site_width}]
          $inst setLocation $target [expr {[$box yMin] + $rows * $row_height}]
          lappend names [$inst getName]
          incr moved
        }
        break
      }
    }
    puts "clock: round $round, $moved of $clock_cells clock cells moved back over the straps[expr {$moved <= 3 ? " ([join $names {, }])" : ""}]"
    if {$moved == 0} {
      return
    }
    detailed_placement
  }
  fail "clock cells still stand beyond $::flow::cts(fed_reach) um of the last strap after five rounds"
}

# Return the mean clock arrival at the registers that feed a macro's data inputs, in ps
proc feeding_latency {inst corner} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    regsub {.*/} [get_full_name $pin] {} name
    if {$name ni $::flow::cts(macro_clock_pins)} {
      lappend inputs $pin
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      set arrival [rise_arrival $clock_pin $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Feed a macro clock gate from a tree net through a chain of delay buffers, placed with the gate
# beside the net's driver, in place of any chain that fed it before
# Buffers and nets take different names, since a name shared by both confused sign-off's reading
# of the parasitics (run 34).
proc feed_gate {gate source count name slot} {
  set block [ord::get_db_block]
  set input [$gate findITerm CLK]
  set net [$input getNet]
  if {$net ne "NULL"} {
    $input disconnect
  }
  while {$net ne "NULL" && [string match clknet_${name}_* [$net getName]]} {
    set driver [[$net getFirstOutput] getInst]
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
  set feed $source
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::flow::cts(delay_buffer)] clk${name}_$index]
    set output [odb::dbNet_create $block clknet_${name}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    place_beside_driver $buffer $source $slot
    set feed $output
  }
  $input connect $feed
  place_beside_driver $gate $source $slot
}

# Hang each macro clock gate on the tree net that clocks the macro a little ahead of the registers
# that feed it, with a buffer of its own after the gate for the wire to the pin
# The macros ask 50 ps of hold, so an early clock there saves many hold buffers. Gate and buffer
# stand beside the tree net's driver, so an idle port's long wire stays still too. Hung at the macro,
# that wire loaded a balanced branch and made its 300 registers up to 50 ps late (run 8). The stage
# delay counts the gate, the buffer and the wire.
proc attach_macro_clocks {detached corner} {
  set block [ord::get_db_block]
  set offset $::flow::cts(macro_stage_delay)
  set index 0
  set drivers {}
  set slots {}
  dict for {name pins} $detached {
    set inst [$block findInst $name]
    set target [expr {[feeding_latency $inst $corner] - $::flow::cts(macro_clock_lead)}]
    foreach item $pins {
      lassign $item pin gate_name root_name
      set root [$block findNet $root_name]
      if {![info exists candidates($root)]} {
        set candidates($root) [tree_nets $root $corner]
      }
      set gate [$block findInst $gate_name]
      set iterm [$inst findITerm $pin]
      set gated [$iterm getNet]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]

      # Put a buffer between the gate and the pin
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::flow::cts(macro_buffer)] "clkbuf_macro_$index"]
      set net [odb::dbNet_create $block "clknet_macro_$index"]
      $net setSigType CLOCK
      $gated setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $net
      $iterm connect $net

      # Feed the gate from the best tree net, and place both beside that net's driver
      lassign [pick_tree_net $candidates($root) $x $y $target $offset $::flow::cts(delay_stage) \
        $::flow::cts(macro_delay_buffers)] source guess count
      dict incr slots $source
      set slot [dict get $slots $source]
      feed_gate $gate $source $count delay_macro_$index $slot
      place_beside_driver $buffer $gated [expr {$slot % 2 ? 1 : 2}]
      lappend drivers [list $gate $buffer $inst $pin $root $x $y $target $guess $count $index $source]
      incr index
    }
  }
  detailed_placement
  route_estimate

  # Correct each pin's stage offset by what the timer reads, then pick again
  foreach item $drivers {
    lassign $item gate buffer inst pin root x y target guess count index fed
    set error [expr {[rise_arrival [get_pins [$inst getName]/$pin] $corner] - $guess}]
    lassign [pick_tree_net $candidates($root) $x $y $target [expr {$offset + $error}] \
      $::flow::cts(delay_stage) $::flow::cts(macro_delay_buffers)] source guess new_count
    if {$new_count != $count || $source ne $fed} {
      dict incr slots $source
      set slot [dict get $slots $source]
      feed_gate $gate $source $new_count delay_macro_$index $slot
      place_beside_driver $buffer [[$gate findITerm GCLK] getNet] [expr {$slot % 2 ? 1 : 2}]
    }
  }
  detailed_placement
  route_estimate
  foreach item $drivers {
    lassign $item gate buffer inst pin root x y target
    set kept [list [$gate getName] [$buffer getName]]
    set feed [[$gate findITerm CLK] getNet]
    while {[string match clknet_delay_macro_* [$feed getName]]} {
      set delay [[$feed getFirstOutput] getInst]
      lappend kept [$delay getName]
      set feed [[$delay findITerm A] getNet]
    }
    set_dont_touch [get_cells $kept]
    puts [format "clock: %s/%s at %.1f ps through %s and %d delay buffers, the registers that feed it at %.1f ps" \
      [$inst getName] $pin [rise_arrival [get_pins [$inst getName]/$pin] $corner] [$buffer getName] \
      [expr {[llength $kept] - 2}] [expr {$target + $::flow::cts(macro_clock_lead)}]]
  }
}

# Move the port registers that the tree clocks far from its mean onto buffers of their own
# Registers on one leaf net go together, a few to a buffer, each buffer fed from the tree net whose
# arrival brings them nearest the mean. The macros' own clock nets are no candidates.
proc trim_port_registers {corner} {
  set block [ord::get_db_block]
  set at_ports [port_registers]
  set groups {}
  set targets {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [register_arrivals $name $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict set targets $name $mean
    set fast_arrivals [register_arrivals $name fast]
    set fast_mean [expr {[tcl::mathop::+ {*}[dict values $fast_arrivals]] / [dict size $fast_arrivals]}]
    dict for {pin time} $arrivals {
      if {![dict exists $at_ports [get_full_name [$pin instance]]]} {
        continue
      }

      # Take a register also where it stands over the trim at FF alone, if on the same side at SS
      set fast_offset 0.0
      if {[dict exists $fast_arrivals $pin]} {
        set fast_offset [expr {[dict get $fast_arrivals $pin] - $fast_mean}]
      }
      if {abs($time - $mean) <= $::flow::cts(port_trim)
          && (abs($fast_offset) <= $::flow::cts(port_trim) || $fast_offset * ($time - $mean) <= 0)} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {[string match clknet_port_* [[$iterm getNet] getName]]} {
        continue
      }
      dict lappend groups [list $name [[$iterm getNet] getName] [expr {$time > $mean}]] $iterm
    }
  }

  # Hang each group on a new buffer at its registers' middle
  set offset $::flow::cts(port_stage_delay)
  set drivers {}
  set index 0
  while {[$block findInst clkbuf_port_$index] ne "NULL"} {
    incr index
  }
  dict for {key iterms} $groups {
    lassign $key clock
    set root [branch_root [lindex $iterms 0]]
    if {![info exists candidates($root)]} {
      set candidates($root) {}
      foreach candidate [tree_nets $root $corner] {
        if {![string match clk*_macro_* [[lindex $candidate 1] getName]]} {
          lappend candidates($root) $candidate
        }
      }
    }
    for {set first 0} {$first < [llength $iterms]} {incr first $::flow::cts(port_fanout)} {
      set share [lrange $iterms $first [expr {$first + $::flow::cts(port_fanout) - 1}]]
      set x 0
      set y 0
      foreach iterm $share {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set x [expr {$x / [llength $share]}]
      set y [expr {$y / [llength $share]}]
      set target [dict get $targets $clock]
      set before [mean_arrival $share $corner]
      set origin [[[lindex $share 0] getNet] getName]
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::flow::cts(port_buffer)] "clkbuf_port_$index"]
      set net [odb::dbNet_create $block "clknet_port_$index"]
      $net setSigType CLOCK
      lassign [pick_tree_net $candidates($root) $x $y $target $offset] source guess
      if {$source eq ""} {
        fail "no tree net to clock [[[lindex $share 0] getInst] getName] from"
      }
      [$driver findITerm A] connect $source
      [$driver findITerm Y] connect $net
      foreach iterm $share {
        $iterm disconnect
        $iterm connect $net
      }
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      lappend drivers [list $driver $share $root $x $y $target $guess $before $origin]
      incr index
    }
  }
  if {[llength $drivers] == 0} {
    puts "clock: no port register beyond $::flow::cts(port_trim) ps of the mean"
    return
  }
  detailed_placement
  route_estimate

  # Correct each buffer's stage offset by what the timer reads, then pick again
  foreach item $drivers {
    lassign $item driver share root x y target guess
    set error [expr {[mean_arrival $share $corner] - $guess}]
    lassign [pick_tree_net $candidates($root) $x $y $target [expr {$offset + $error}]] source guess
    set input [$driver findITerm A]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
    }
  }
  route_estimate
  foreach item $drivers {
    lassign $item driver share root x y target guess before origin
    set_dont_touch [get_cells [$driver getName]]
    puts [format "clock: %d port registers of %s moved to %s on %s, at %.1f ps from %.1f, mean %.1f ps" \
      [llength $share] $origin [$driver getName] [[[$driver findITerm A] getNet] getName] \
      [mean_arrival $share $corner] $before $target]
  }
}

# Trim the port registers, keep the clock cells fed, and trim again while the
# estimate that follows leaves a port register over the stage's bound, up to three times
# Each estimate routes every clock net anew: in run 44 a branch behind the fetch unit's clock gate
# came 15 ps later at FF after the cells were kept fed, and again after the repair.
proc trim_until_bound {} {
  for {set trim 1} {$trim <= 3} {incr trim} {
    trim_port_registers slow
    keep_clock_cells_fed
    route_estimate
    if {![catch {check_port_registers}]} {
      return
    }
    puts "clock: port registers over the bound after trim $trim"
  }
  check_port_registers
}

# Put a buffer on each port, then repair slew, load and fanout, the scan enable included
# Sign-off asks for a buffer at every port that switches.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Build the trees without the macros, then hang the macros on them
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf $::flow::cts(root_buffer) -buf_list $::flow::cts(buffers) \
  -max_skew $::flow::cts(max_skew) -max_slew $::flow::cts(max_slew) -no_gate_clones
set ::clock_tree_built 1

# Move the clock cells back over the straps before the trees are timed, even out the trees, and
# keep any cell that this adds fed too, so that balancing, the macro clocks and the port registers'
# trim see the cells where they stay
keep_clock_cells_fed
route_estimate
even_out_clock_trees $::flow::cts(max_skew)
keep_clock_cells_fed
route_estimate
balance_trees slow
attach_macro_clocks $detached slow

# Reorder the scan chains by clock arrival, then trim the port registers on the routes that the new
# chains give, and keep the trim's buffers fed
# Reordered after the trim, the chains moved the output unit's clock routes and left a port register
# 34.6 ps off the mean (run 25).
set offsets {}
foreach clock [all_clocks] {
  set arrivals [register_arrivals [get_name $clock] slow]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  dict for {pin arrival} $arrivals {
    dict set offsets [[sta::sta_to_db_inst [$pin instance]] getName] [expr {$arrival - $mean}]
  }
}
reorder_scan_chains $offsets
keep_spare_flops
detailed_placement
route_estimate
trim_until_bound
global_connect

# Keep the port buffers through every later repair, once the scan chains are reordered
# Setup repair removed the buffers behind desc_valid, the worst input path, in run 9, which left
# the port driving logic directly. Hold buffers may still go between a port and its buffer.
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set buffer_side [expr {[$bterm getIoType] eq "INPUT" ? ![$iterm isOutputSignal] : [$iterm isOutputSignal]}]
    if {$buffer_side && [string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr port_buffers
    }
  }
}
puts "cts: $port_buffers port buffers kept from resizing and removal"

# Count port delays from the tree's mean arrival
# The functional constraints hold scan_en again on reading, so it is freed again.
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
fail_on_unmatched_constraints $sdc_log
unset_case_analysis [get_ports $::flow::scan(enable)]

route_estimate

# Time the tree before repair
set report [open $results/cts.rpt w]
close $report
report_corner_slacks $results/cts.rpt tree_
report_clock_arrivals $results/cts.rpt
report_clock_skew

# Keep the trees as they stand through every repair
# Repair takes a tree that it reads as the tree builder's own for free to change, and so put a port
# register 34.9 ps off its clock's mean in run 25, over this stage's limit.
hold_clock_trees

# Repair setup at both corners, and route the changed nets again
# Hold waits for the repair on global routes in the routing stage. Repaired here as well, on this
# stage's estimates, it put 3,583 hold cells in that the later repair built on, where the later
# repair alone needed 970 fewer for the same targets (run 43).
global_route -start_incremental
repair_timing -setup -setup_margin $::flow::cts(setup_margin)
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# Trim the port registers again if the repair's routes moved them, then time, check and save the stage
if {[catch {check_port_registers}]} {
  trim_until_bound
  global_connect
}
report_corner_slacks $results/cts.rpt
report_hold_cells $results/cts.rpt
report_clock_arrivals $results/cts.rpt
report_clock_skew
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2
report_utilization $results/cts.rpt
check_port_registers
check_macros
check_legal
check_supplies
check_constraints
write_stage $results cts
