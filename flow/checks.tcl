# Stage checks and reports

proc fail {message} {
  puts "FAIL: $message"
  error $message
}

# Stop on SDC lines that match no object or do nothing
proc fail_on_unmatched_constraints {log} {
  set misses {}
  foreach line [split $log "\n"] {
    if {[regexp {STA-[0-9]+\].*(not found|does nothing)} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    puts [join $misses "\n"]
    fail "[llength $misses] constraints match nothing"
  }
}

# Stop on unconstrained endpoints, unclocked registers and missing port delays
proc check_constraints {} {
  tee -variable log {check_setup -verbose}
  if {[regexp {Warning:} $log]} {
    fail "check_setup reports gaps in the constraints"
  }
  puts "check_setup: clean"
}

# Stop on macros that overlap, leave the die or miss the placement grid
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isPlaced]} {
      fail "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      fail "macro [$inst getName] leaves the die"
    }
    if {($x0 - [$die xMin]) % $site_width != 0 || ($y0 - [$die yMin]) % $row_height != 0} {
      fail "macro [$inst getName] is off the placement grid"
    }
    foreach other $boxes {
      lassign $other name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        fail "macros [$inst getName] and $name overlap"
      }
    }
    lappend boxes [list [$inst getName] $x0 $y0 $x1 $y1]
  }
  puts "macros: [llength $boxes] legal"
}

# Stop on cells whose supply pins are not on the supply nets
proc check_supplies {args} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type != "POWER" && $type != "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose > 0} {
    fail "$loose supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      fail "supply net $net is not one connected grid: $message"
    }
  }
  puts "supplies: every pin connected, grid whole"
}

# Stop on an illegal placement
proc check_legal {} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
  puts "check_placement: clean"
}

# Report WNS and TNS of each clock, in ps, to the log and a stage report
proc report_clock_slacks {report_file {prefix ""}} {
  estimate_parasitics -placement
  set report [open $report_file a]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [get_property [lindex [find_timing_paths -path_group $name] 0] slack]
    set total 0.0
    foreach path [find_timing_paths -path_group $name -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0.0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts $report [format "%s%s_wns_ps %.1f" $prefix $name $worst]
    puts $report [format "%s%s_tns_ps %.1f" $prefix $name $total]
    puts [format "timing: %s%s WNS %.1f ps, TNS %.1f ps" $prefix $name $worst $total]
  }
  close $report
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 1
  report_design_area
}

# Report the cell and macro area over the L, to the log and a stage report
proc report_utilization {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set box_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set l_area [expr {$box_area * (1.0 - (1.0 - $::flow::floorplan(notch_x)) * (1.0 - $::flow::floorplan(notch_y)))}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set share [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
  set report [open $report_file a]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "l_utilization_pct %.2f" $share]
  close $report
  puts [format "utilization: cells %.1f um2, macros %.1f um2, %.2f %% of the L" $cell_area $macro_area $share]
}

# Write the stage's database, DEF and netlist
proc write_stage {directory name} {
  write_db $directory/$name.odb
  write_def $directory/$name.def
  write_verilog $directory/$name.v
}

# Report setup WNS and TNS and hold WNS of each clock at each corner, in ps
proc report_corner_slacks {report_file {prefix ""}} {
  set report [open $report_file a]
  foreach corner $::corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -corner $corner -path_group $name -path_delay $delay]
        if {[llength $paths] == 0} {
          continue
        }
        set worst [get_property [lindex $paths 0] slack]
        set total 0.0
        foreach path [find_timing_paths -corner $corner -path_group $name -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
          set total [expr {$total + [get_property $path slack]}]
        }
        puts $report [format "%s%s_%s_%s_wns_ps %.1f" $prefix $corner $name $side $worst]
        puts $report [format "%s%s_%s_%s_tns_ps %.1f" $prefix $corner $name $side $total]
        puts [format "timing: %s%s %s %s WNS %.1f ps, TNS %.1f ps" $prefix $corner $name $side $worst $total]
      }
    }
  }
  close $report
}

# Report the count and area of hold cells
proc report_hold_cells {report_file {prefix ""}} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match $::flow::setup(hold_cells) [$master getName]]} {
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
    }
  }
  set report [open $report_file a]
  puts $report "${prefix}hold_cells $count"
  puts $report [format "%shold_cell_area_um2 %.1f" $prefix $area]
  close $report
  puts [format "hold: %d hold cells, %.1f um2" $count $area]
}

# Return the registers on paths from or to ports, scan ports aside
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $registers
}

# Return the clock arrival at each register's clock pin at a corner, macros aside, in ps
proc register_arrivals {clock corner} {
  set arrivals {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
    if {[get_property [$pin instance] ref_name] ni $::flow::setup(macros)} {
      dict set arrivals $pin $time
    }
  }
  return $arrivals
}

# Report the clock arrival at the registers: mean, spread and the port registers' worst distance from the mean
# Sign-off holds port registers to 5% of the period or 30 ps of the mean, whichever is more.
proc report_clock_arrivals {report_file} {
  set report [open $report_file a]
  set at_ports [port_registers]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set bar [expr {max(0.05 * [get_property $clock period], 30.0)}]
    foreach corner $::corners {
      set pins [register_arrivals $name $corner]
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      set worst 0.0
      set worst_pin ""
      dict for {pin time} $pins {
        set register [get_full_name [$pin instance]]
        if {[dict exists $at_ports $register] && abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_pin [get_full_name $pin]
        }
      }
      puts $report [format "%s_%s_latency_ps %.1f" $corner $name $mean]
      puts $report [format "%s_%s_spread_ps %.1f" $corner $name [expr {$late - $early}]]
      puts $report [format "%s_%s_port_offset_ps %.1f" $corner $name $worst]
      puts [format "clock: %s %s mean %.1f ps, from %.1f to %.1f, port registers within %.1f of %.1f ps (%s)" \
        $corner $name $mean $early $late $worst $bar $worst_pin]
    }
  }
  close $report
}

# Report the port registers' worst distance from the mean at each corner, and stop beyond the limit
proc check_port_registers {} {
  set at_ports [port_registers]
  set over {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner $::corners {
      set arrivals [register_arrivals $name $corner]
      set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
      set worst 0.0
      set worst_pin ""
      dict for {pin time} $arrivals {
        if {[dict exists $at_ports [get_full_name [$pin instance]]] && abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_pin [get_full_name $pin]
        }
      }
      puts [format "clock: %s %s port registers within %.1f ps of the mean %.1f ps, limit %.1f (%s)" \
        $corner $name $worst $mean $::flow::cts(port_offset_limit) $worst_pin]
      if {$worst > $::flow::cts(port_offset_limit)} {
        lappend over "$corner $name [format %.1f $worst] ps"
      }
    }
  }
  if {[llength $over] > 0} {
    fail "port registers beyond $::flow::cts(port_offset_limit) ps of the mean: [join $over {, }]"
  }
}

# Report the gcell edges that the global route's congestion report names, and stop on any
proc report_overflow {congestion_file report_file {prefix ""}} {
  set overflow 0
  if {[file exists $congestion_file]} {
    set stream [open $congestion_file]
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr overflow
      }
    }
    close $stream
  }
  set report [open $report_file a]
  puts $report "${prefix}overflow_edges $overflow"
  close $report
  puts "route: ${prefix}overflow on $overflow gcell edges"
  if {$overflow != 0} {
    fail "global route ends with overflow on $overflow gcell edges"
  }
}

# Check the routed design against the rules, and report the count of violations
proc report_violations {drc_file report_file} {
  drt::check_drc -output_file $drc_file
  set count 0
  if {[file exists $drc_file]} {
    set stream [open $drc_file]
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $stream
  }
  set report [open $report_file a]
  puts $report "drc_violations $count"
  close $report
  puts "route: $count violations"
}

# Stop on cells, wires, vias or straps in the notch
proc check_notch_empty {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch_x [expr {round($::flow::floorplan(notch_x) * [$die xMax])}]
  set notch_y [expr {round($::flow::floorplan(notch_y) * [$die yMax])}]
  set found 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      incr found
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] > $notch_x && [$sbox yMax] > $notch_y} {
          incr found
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [[$shape cget -shape] getBox]
        if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
          incr found
        }
      }
    }
  }
  if {$found > 0} {
    fail "$found cells or shapes reach into the notch"
  }
  puts "notch: empty"
}
