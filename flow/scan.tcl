# Scan flops and chains

# Return the port behind a net, through buffers, inverters and clock gates
proc net_root_port {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [[$input getMTerm] getName] $input
      }
    }
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      return [net_root_port [[dict get $inputs CLK] getNet] [expr {$depth + 1}]]
    }
    if {[llength $inputs] == 2} {
      return [net_root_port [[lindex $inputs 1] getNet] [expr {$depth + 1}]]
    }
    return ""
  }
  return ""
}

# Replace each plain flop by its scan twin, wired as a hold loop until stitching
# ASAP7's scan_replace crashes and swapMaster refuses the extra pins, so each flop is rebuilt.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $::flow::scan(enable)] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> cell vt]} {
      continue
    }
    set index [lsearch -exact $::flow::scan(flops) $cell]
    if {$index < 0 || $index % 2 != 0} {
      continue
    }
    set scan_master [$db findMaster [lindex $::flow::scan(flops) [expr {$index + 1}]]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    if {[dict exists $nets QN]} {
      [$flop findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# Order cells along a snake of horizontal stripes
proc snake_order {cells stripe_height} {
  set keyed {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set stripe [expr {int($y / $stripe_height)}]
    set key [expr {$stripe % 2 == 0 ? $x : -$x}]
    lappend keyed [list $stripe $key $cell]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Stitch the scan flops into chains by clock domain and location
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Group the scan flops by the clock port that reaches them
  set domains {}
  set total 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set root [net_root_port [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      fail "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $root $inst
    incr total
  }

  # Share the chains among the domains by flop count
  set shares {}
  set given 0
  foreach root [dict keys $domains] {
    set count [llength [dict get $domains $root]]
    set share [expr {max(1, int(round(double($::flow::scan(chains)) * $count / $total)))}]
    dict set shares $root $share
    incr given $share
  }
  set counts [dict map {root flops} $domains {llength $flops}]
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  dict incr shares $largest [expr {$::flow::scan(chains) - $given}]

  # Cut each domain's snake into balanced chains
  set chains {}
  set stripe_height [expr {round($::flow::scan(stripe) * $dbu)}]
  dict for {root flops} $domains {
    set count [dict get $shares $root]
    set ordered [snake_order $flops $stripe_height]
    set length [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $length / $count}]
      set last [expr {($chain + 1) * $length / $count - 1}]
      lappend chains [lrange $ordered $first $last]
    }
  }

  # Keep synchronizer first stages and port drivers off the chain ends
  set fixed {}
  foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![scan_bad_end [lindex $chain $index]]} {
        break
      }
    }
    if {$index < 0} {
      fail "no flop of a chain may end it"
    }
    set good [lindex $chain $index]
    lset chain $index [lindex $chain $end]
    lset chain $end $good
    lappend fixed $chain
  }
  set chains $fixed

  # Give the ports to the chains from left to right
  set by_x {}
  foreach chain $chains {
    set sum 0
    foreach flop $chain {
      incr sum [lindex [$flop getLocation] 0]
    }
    lappend by_x [list [expr {$sum / [llength $chain]}] $chain]
  }
  set ports {}
  for {set index 0} {$index < $::flow::scan(chains)} {incr index} {
    set bterm [$block findBTerm "$::flow::scan(input)\[$index\]"]
    lappend ports [list [lindex [$bterm getFirstPinLocation] 1] $index]
  }
  set ports [lsort -integer -index 0 $ports]
  set order [lsort -integer -index 0 $by_x]

  # Wire each chain from its input port to its output port
  for {set position 0} {$position < $::flow::scan(chains)} {incr position} {
    set index [lindex $ports $position 1]
    set chain [lindex $order $position 1]
    set previous [scan_port_net $block "$::flow::scan(input)\[$index\]"]
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_output_net $block $flop]
    }
    set out [$block findBTerm "$::flow::scan(output)\[$index\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
      scan_drop_tie $old
    }
    puts "scan: chain $index of [llength $chain] flops"
  }
  check_scan_domains
}

# Tell whether a flop must not end a chain
proc scan_bad_end {flop} {
  set port [net_root_port [[$flop findITerm D] getNet]]
  if {$port ne "" && [lsearch -exact $::flow::scan(reset_ports) $port] >= 0} {
    return 1
  }
  set net [[$flop findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Return the net of a port, made if it has none
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the net that a flop drives, made if it has none
proc scan_output_net {block flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

# Remove a tie cell whose net lost its last load
proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Return the scan flop that a net feeds at SI, through buffers and inverters
proc scan_next_flop {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set flop [scan_next_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {$flop ne ""} {
      return $flop
    }
  }
  return ""
}

# Count the block's scan flops, the longest walk that a chain can take
proc scan_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Return a chain's flops in order, from its scan input port
# A chain wired back on itself would keep the walk going, so it stops after as many steps as the
# block has scan flops.
proc scan_chain_flops {block index {limit 0}} {
  if {$limit == 0} {
    set limit [scan_flop_count $block]
  }
  set flops {}
  set net [[$block findBTerm "$::flow::scan(input)\[$index\]"] getNet]
  while {[set flop [scan_next_flop $net]] ne ""} {
    if {[llength $flops] >= $limit} {
      fail "scan chain $index loops: the walk reached flop [$flop getName] again after $limit steps"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Stop on a chain that hops between clock domains or misses its output port
# The shift constraints drop the hold check from the AXI handshake registers into clk registers,
# which holds only while every chain stays in one domain.
proc check_scan_domains {} {
  set block [ord::get_db_block]
  set limit [scan_flop_count $block]
  for {set index 0} {$index < $::flow::scan(chains)} {incr index} {
    set flops [scan_chain_flops $block $index $limit]
    if {[llength $flops] == 0} {
      fail "scan chain $index has no flops behind $::flow::scan(input)\[$index\]"
    }

    # Compare each flop's clock port with the one before it
    set previous ""
    foreach flop $flops {
      set domain [net_root_port [[$flop findITerm CLK] getNet]]
      if {$domain eq ""} {
        fail "scan flop [$flop getName] has no clock port"
      }
      if {$previous ne "" && $domain ne $previous_domain} {
        fail "scan chain $index hops from $previous_domain flop [$previous getName] to $domain flop [$flop getName]"
      }
      set previous $flop
      set previous_domain $domain
    }

    # Trace the output port back through its buffers to the last flop
    set out "$::flow::scan(output)\[$index\]"
    set net [[$block findBTerm $out] getNet]
    set driver ""
    for {set depth 0} {$depth < 8 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr depth} {
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne $previous} {
      fail "scan chain $index stops at [$previous getName] after [llength $flops] flops, short of $out"
    }
  }
  puts "scan: $::flow::scan(chains) chains checked, each in one clock domain"
}

# Remove buffers and inverters that drive nothing, with their output nets
proc scan_drop_dead_cells {nets} {
  foreach net $nets {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""
        || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    scan_drop_dead_cells [list $input]
  }
}

# Order each chain's flops by the clock net that they hang on, once the trees are built
# Flops on one leaf of the tree shift with no skew between them, where a path between two leaves
# needs hold cells. The flop that ends a chain drives a port, so of those that may end it, the
# one clocked nearest the mean arrival does (offsets holds each flop's distance from the mean).
proc reorder_scan_chains {offsets} {
  set block [ord::get_db_block]
  set limit [scan_flop_count $block]
  set transitions 0
  for {set index 0} {$index < $::flow::scan(chains)} {incr index} {
    set flops [scan_chain_flops $block $index $limit]
    if {[llength $flops] < 3} {
      continue
    }
    set last ""
    foreach flop $flops {
      set name [$flop getName]
      if {[dict exists $offsets $name] && ![scan_bad_end $flop]
          && ($last eq "" || abs([dict get $offsets $name]) < abs([dict get $offsets [$last getName]]))} {
        set last $flop
      }
    }
    if {$last eq ""} {
      set last [lindex $flops end]
    }
    set groups {}
    set position 0
    foreach flop $flops {
      if {$flop ne $last} {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
      }
      incr position
    }
    set keyed {}
    dict for {net members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] {
        lappend order [lindex $member 1]
      }
    }
    lappend order $last

    # Wire the chain again, straight from each flop to the next and from the last to the port
    # The input port keeps the buffer that buffer_ports put on it: the chain starts behind it.
    set freed {}
    set previous [[$block findBTerm "$::flow::scan(input)\[$index\]"] getNet]
    set port_loads [$previous getITerms]
    if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
      set previous [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    }
    foreach flop $order {
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        $si connect $previous
        lappend freed $old
      }
      set previous [[$flop findITerm QN] getNet]
    }
    # The output port keeps the buffer that buffer_ports put on it: the buffer takes the new end.
    set out [$block findBTerm "$::flow::scan(output)\[$index\]"]
    set buffer ""
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer ne ""} {
      set out [$buffer findITerm A]
    }
    set old [$out getNet]
    if {$old ne $previous} {
      $out disconnect
      $out connect $previous
      lappend freed $old
    }
    scan_drop_dead_cells $freed
    incr transitions [expr {[dict size $groups] - 1}]
  }
  puts "scan: chains ordered by clock leaf, $transitions changes of leaf"
  check_scan_domains
}
