# Spare cells and revision ties

# Return the rows by height, bottom to top, each with its orientation and spans, in database units
proc spare_rows {} {
  set lines {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend lines [list [$box yMin] [$box yMax] [$row getOrient]] [list [$box xMin] [$box xMax]]
  }
  set rows {}
  dict for {line spans} $lines {
    lappend rows [concat $line [list [lsort -integer -index 0 $spans]]]
  }
  return [lsort -integer -index 0 $rows]
}

# Return the spans taken in each row by cells that stand already and by boxes kept clear
proc spare_taken {rows blocked} {
  set taken {}
  set index 0
  foreach row $rows {
    dict set taken $index {}
    incr index
  }
  set boxes $blocked
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set index 0
    foreach row $rows {
      lassign $row bottom top
      if {$y0 < $top && $y1 > $bottom} {
        dict lappend taken $index [list $x0 $x1]
      }
      incr index
    }
  }
  return $taken
}

# Tell whether a span of a row lies on one of its spans and is free
proc spare_span_free {rows taken index x0 x1} {
  set inside 0
  foreach span [lindex $rows $index 3] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [dict get $taken $index] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Find the free place nearest a point for cells of given widths on adjacent rows
# Returns the first row's index and the left edge, or an empty list within the reach.
proc spare_find_place {rows taken x y widths reach site} {
  set candidates {}
  set count [llength $widths]
  set span [expr {int(ceil(double([tcl::mathfunc::max {*}$widths]) / $site)) * $site}]
  set step [expr {4 * $site}]
  set start [expr {(($x - $span / 2) / $site) * $site}]
  for {set index 0} {$index + $count <= [llength $rows]} {incr index} {
    set bottom [lindex $rows $index 0]
    set top [lindex $rows [expr {$index + $count - 1}] 1]
    set dy [expr {($bottom + $top) / 2 - $y}]
    if {abs($dy) > $reach} {
      continue
    }
    set adjacent 1
    for {set next 1} {$next < $count} {incr next} {
      if {[lindex $rows [expr {$index + $next}] 0] != [lindex $rows [expr {$index + $next - 1}] 1]} {
        set adjacent 0
      }
    }
    if {!$adjacent} {
      continue
    }
    for {set offset [expr {-($reach / $step) * $step}]} {$offset <= $reach} {incr offset $step} {
      set x0 [expr {$start + $offset}]
      set dx [expr {$x0 + $span / 2 - $x}]
      lappend candidates [list [expr {hypot($dx, $dy)}] $index $x0]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance index x0
    if {$distance > $reach} {
      break
    }
    set free 1
    for {set next 0} {$next < $count} {incr next} {
      if {![spare_span_free $rows $taken [expr {$index + $next}] $x0 [expr {$x0 + $span}]]} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $index $x0]
    }
  }
  return {}
}

# Place cells in a row from a left edge, in the row's orientation, and fix them
proc spare_place_row {rows taken_name index x0 insts} {
  upvar $taken_name taken
  lassign [lindex $rows $index] bottom top orient
  set x $x0
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    set width [[$inst getMaster] getWidth]
    dict lappend taken $index [list $x [expr {$x + $width}]]
    incr x $width
  }
}

# Share cells between rows, widest first, each to the row with the least width so far
proc spare_share_rows {insts rows} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [[$inst getMaster] getWidth] $inst]
  }
  set shares {}
  set widths {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend shares {}
    lappend widths 0
  }
  foreach item [lsort -integer -decreasing -index 0 $keyed] {
    lassign $item width inst
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset shares $row [concat [lindex $shares $row] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  return [list $shares $widths]
}

# Return the boxes that spares keep out of: macros and their pin access, the block's edges, the
# notch, the wire strips beside the lower banks and the inner corner
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set notch_x [expr {round($::flow::floorplan(notch_x) * $width)}]
  set notch_y [expr {round($::flow::floorplan(notch_y) * $height)}]
  set macro_gap [expr {round($::flow::spares(macro_keepout) * $dbu)}]
  set edge [expr {round($::flow::spares(edge_keepout) * $dbu)}]

  set boxes {}
  set banks_bottom $notch_y
  set banks_top 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $macro_gap}] [expr {[$box yMin] - $macro_gap}] \
      [expr {[$box xMax] + $macro_gap}] [expr {[$box yMax] + $macro_gap}]]
    if {[$box xMin] >= $notch_x - [$box getDX]} {
      set banks_bottom [expr {min($banks_bottom, [$box yMin])}]
      set banks_top [expr {max($banks_top, [$box yMax])}]
    }
  }
  lappend boxes [list 0 0 $edge $height] [list 0 0 $width $edge] [list [expr {$width - $edge}] 0 $width $notch_y] \
    [list 0 [expr {$height - $edge}] $notch_x $height] \
    [list [expr {$notch_x - $edge}] [expr {$notch_y - $edge}] $width $height]
  lappend boxes [list $notch_x 0 $width $banks_bottom] [list $notch_x $banks_top $width $notch_y]
  lassign $::flow::place(corner_box) corner_width corner_height
  lappend boxes [list [expr {$notch_x - round($corner_width * $dbu)}] [expr {$notch_y - round($corner_height * $dbu)}] \
    $notch_x [expr {$notch_y + round($corner_height * $dbu)}]]
  return $boxes
}

# Place the spare clusters on a regular pattern over both arms of the L
# Each cluster holds the mix with a tie cell that holds every logic input low. The flops hang on
# the core clock and take the scan enable, so that stitching puts them into the chains.
proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set notch_x [expr {round($::flow::floorplan(notch_x) * [$die xMax])}]
  set notch_y [expr {round($::flow::floorplan(notch_y) * [$die yMax])}]
  set rows [spare_rows]
  set taken [spare_taken $rows [spare_keepouts]]
  set reach [expr {round($::flow::spares(reach) * $dbu)}]
  set vt $::flow::spares(vt)
  set clock_net [[$block findBTerm $::flow::spares(clock)] getNet]
  set enable_net [[$block findBTerm $::flow::scan(enable)] getNet]

  # Lay the pattern over the box and keep the points on the L
  set columns [expr {max(1, round(double([$die xMax]) / $dbu / $::flow::spares(pitch)))}]
  set lines [expr {max(1, round(double([$die yMax]) / $dbu / $::flow::spares(pitch)))}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round(([$die xMax] * ($column + 0.5)) / $columns)}]
      set y [expr {round(([$die yMax] * ($line + 0.5)) / $lines)}]
      if {$x < $notch_x || $y < $notch_y} {
        lappend points [list $x $y]
      }
    }
  }

  # Build each cluster at the free place nearest its point
  set cluster 0
  set missed 0
  foreach point $points {
    lassign $point x y
    set insts {}
    foreach {type master count} $::flow::spares(mix) {
      for {set number 0} {$number < $count} {incr number} {
        lappend insts [list $type $number [$db findMaster ${master}_ASAP7_75t_$vt]]
      }
    }
    lappend insts [list tielo 0 [$db findMaster $::flow::spares(tie)_ASAP7_75t_$vt]]
    set name [format "spare_c%02d" $cluster]
    set made {}
    foreach item $insts {
      lassign $item type number master
      lappend made [odb::dbInst_create $block $master ${name}_${type}_$number]
    }
    lassign [spare_share_rows $made $::flow::spares(rows)] shares widths
    set place [spare_find_place $rows $taken $x $y $widths $reach $site]
    if {![llength $place]} {
      foreach inst $made {
        odb::dbInst_destroy $inst
      }
      puts [format "spares: no room within %.1f um of (%.1f, %.1f)" $::flow::spares(reach) \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr missed
      continue
    }
    lassign $place index x0
    for {set row 0} {$row < $::flow::spares(rows)} {incr row} {
      spare_place_row $rows taken [expr {$index + $row}] $x0 [lindex $shares $row]
    }

    # Tie the logic inputs, clock the flops and keep the gates from repair
    set tie [$block findInst ${name}_tielo_0]
    set tie_net [odb::dbNet_create $block ${name}_tie]
    [$tie findITerm [lindex [spare_output_pins $tie] 0]] connect $tie_net
    foreach inst $made {
      if {$inst eq $tie} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $enable_net}
          default {$iterm connect $tie_net}
        }
      }
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }
    $tie setDoNotTouch 1
    incr cluster
  }
  global_connect
  puts [format "spares: %d clusters placed, %d points without room" $cluster $missed]
  if {$cluster != $::flow::spares(clusters)} {
    fail "$cluster spare clusters placed, $::flow::spares(clusters) expected"
  }
}

# Return an instance's output pin names
proc spare_output_pins {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Keep the spare flops and the tie nets from repair once the trees and chains are built
# The tree builder stops on a flop that it may not touch, so the flops stay free until then.
proc keep_spare_flops {} {
  set block [ord::get_db_block]
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      $inst setDoNotTouch 1
      incr flops
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_c*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $flops spare flops kept from repair"
}

# Place each revision bit's tie pair side by side beside the logic that reads the bit, and fix it
proc place_revision_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [spare_rows]
  set taken [spare_taken $rows {}]
  set reach [expr {round($::flow::spares(revision_reach) * $dbu)}]

  # Pair the tie cells by bit
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::flow::spares(revision_cells) $name]} {
      regsub {u_tie_[a-z]+$} $name {} bit
      dict lappend pairs $bit $inst
    }
  }
  if {[dict size $pairs] != $::flow::spares(revision_bits)} {
    fail "[dict size $pairs] revision bits found, $::flow::spares(revision_bits) expected"
  }

  dict for {bit insts} $pairs {
    if {[llength $insts] != 2} {
      fail "revision bit $bit has [llength $insts] tie cells"
    }

    # Find the loads of the tie that drives the bit
    set loads {}
    foreach inst $insts {
      set net [[$inst findITerm [lindex [spare_output_pins $inst] 0]] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads [$iterm getInst]
        }
      }
    }
    if {![llength $loads]} {
      fail "revision bit $bit drives nothing"
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set box [$load getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]

    # Put the high tie left of the low one
    set ordered [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $insts]
    set width 0
    foreach inst $ordered {
      incr width [[$inst getMaster] getWidth]
    }
    set place [spare_find_place $rows $taken $x $y [list $width] $reach $site]
    if {![llength $place]} {
      fail "no room for revision bit $bit"
    }
    lassign $place index x0
    spare_place_row $rows taken $index $x0 $ordered
    foreach inst $ordered {
      $inst setDoNotTouch 1
    }
    puts [format "revision: %s at (%.2f, %.2f), %d loads" $bit [expr {double($x0) / $dbu}] \
      [expr {double([lindex $rows $index 0]) / $dbu}] [llength $loads]]
  }
}
