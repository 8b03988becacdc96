# Clock tree nets: arrivals, the tree nets of a branch, and the pick of a net for a new buffer
# The clock stage and the routed ECO stage share these. Each reads arrivals from whatever
# parasitics the stage has set.

# Return the arrival of a clock's rising edge at a pin, midway between early and late, in ps
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the nets of a clock's tree above its clock gates, each with its driver and arrival
proc tree_nets {net corner} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set arrival [rise_arrival [get_pins [$inst getName]/Y] $corner]
      if {$output ne "NULL" && $arrival ne ""} {
        lappend found [list $output $inst $arrival]
        lappend nets $output
      }
    }
  }
  return $found
}

# Pick the tree net from which a buffer at a pin reaches the target arrival best
# A stage costs its offset and a share of the distance from the net's driver. Nets whose drivers
# stand beyond the reach count only if none is nearer, since routes stray most on long clock wires.
# Up to the given count of delay buffers of the given delay may follow an early net, each costing
# 2 ps more, and the count taken is returned after the net and the guessed arrival.
proc pick_tree_net {candidates x y target offset {delay 0} {most 0}} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set guess [expr {$arrival + $offset + $::flow::cts(macro_wire_delay) * $distance}]
    set count 0
    if {$most > 0 && $guess < $target} {
      set count [expr {min($most, int(round(($target - $guess) / $delay)))}]
      set guess [expr {$guess + $count * $delay}]
    }
    set cost [expr {abs($guess - $target) + 2.0 * $count + ($distance > $::flow::cts(macro_reach) ? 1e6 + $distance : 0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $guess $count]
      set best_cost $cost
    }
  }
  return $best
}

# Return the net at the top of a clock pin's branch, below the clock port or a clock gate
proc branch_root {iterm} {
  set net [$iterm getNet]
  while {true} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the mean arrival at a list of clock pins, in ps
proc mean_arrival {iterms corner} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]}]
  }
  return [expr {$total / [llength $iterms]}]
}
