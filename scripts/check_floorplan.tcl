# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/scan.tcl
source $root/scripts/spare_cells.tcl
set platform $::env(PLATFORM_DIR)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::flow::setup(vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::flow::setup(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
puts "check: $::env(CHECK_DEF)"

# Apply a bad case's edit
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check: with the edit $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {round($::flow::floorplan(notch_x) * $width * $dbu)}]
set notch_y [expr {round($::flow::floorplan(notch_y) * $height * $dbu)}]
set die_x [$die xMax]
set die_y [$die yMax]
set passed 0
set failed 0

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS $name"
    incr ::passed
    return
  }
  puts "FAIL $name: [llength $problems] problems"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
  incr ::failed
}

# Tell whether a box reaches into the notch's inside
proc in_notch {x0 y0 x1 y1} {
  return [expr {$x1 > $::notch_x && $x0 < $::die_x && $y1 > $::notch_y && $y0 < $::die_y}]
}

proc box_in_notch {box} {
  return [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Return the index that a macro's name carries
proc macro_index {name} {
  set numbers [regexp -all -inline {\[(\d+)\\?\]} $name]
  if {[llength $numbers] == 0} {
    set numbers [regexp -all -inline {(\d+)} $name]
  }
  return [lindex $numbers end]
}

# Check the outline
set problems {}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend problems "the die does not start at the origin"
}
if {abs($width / $::flow::floorplan(aspect) - $height) > 0.01} {
  lappend problems "H is $height um, W / $::flow::floorplan(aspect) is [expr {$width / $::flow::floorplan(aspect)}] um"
}
puts [format "outline: W %.3f um, H %.3f um, notch from (%s, %s)" $width $height [um $notch_x] [um $notch_y]]
verdict outline $problems

# Check the utilization over the L
set l_area [expr {$width * $height - double($die_x - $notch_x) * ($die_y - $notch_y) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_insts $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "utilization: %.1f um2 of cells and %.1f um2 of macros over %.1f um2, %.1f %%" \
  $cell_area $macro_area $l_area [expr {100.0 * $utilization}]]
set problems {}
if {$utilization > $::flow::floorplan(utilization_limit)} {
  lappend problems [format "%.1f %% of the L is used, over %.1f %%" [expr {100.0 * $utilization}] \
    [expr {100.0 * $::flow::floorplan(utilization_limit)}]]
}
verdict utilization $problems

# Check that the notch is empty on every layer
set problems {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [box_in_notch [$inst getBBox]]} {
    lappend problems "instance [$inst getName] lies in the notch"
  }
}
foreach row [$block getRows] {
  if {[box_in_notch [$row getBBox]]} {
    lappend problems "row [$row getName] reaches into the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[box_in_notch $sbox]} {
        lappend problems "[$net getName] has a strap or via in the notch at ([um [$sbox xMin]], [um [$sbox yMin]])"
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
      if {[box_in_notch $box]} {
        lappend problems "[$net getName] has a wire in the notch at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[box_in_notch $box]} {
        lappend problems "pin [$bterm getName] lies in the notch"
      }
    }
  }
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
      && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
    set covered 1
  }
}
if {!$covered} {
  lappend problems "no hard placement blockage covers the notch"
}
# The route stage pulls the obstruction on the notch edge's pin layers back by a gap narrower
# than any wire with its spacing, so that the pins on the edge can be reached.
set pin_gap [expr {round($::flow::route(notch_pin_gap) * $dbu)}]
foreach layer $::flow::floorplan(obstruction_layers) {
  set covered 0
  set reach $notch_x
  if {$layer in $::flow::pins(side_layers)} {
    set reach [expr {$notch_x + $pin_gap}]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $reach && [$box yMin] <= $notch_y
        && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no routing obstruction covers the notch on $layer"
  }
}
verdict notch $problems

# Check that the block's metal stops short of the notch edges
# The block that abuts the notch may draw its metal up to the edge, so every shape keeps half the
# spacing that its layer asks for its width. The notch pins end on the edge by design, and so do
# their nets' wires and vias where they touch them.
proc notch_gap {x0 y0 x1 y1} {
  return [expr {hypot(max(0, $::notch_x - $x1), max(0, $::notch_y - $y1))}]
}

proc check_clearance {what layer x0 y0 x1 y1} {
  if {$x1 <= $::notch_x - $::clearance_reach || $y1 <= $::notch_y - $::clearance_reach
      || [in_notch $x0 $y0 $x1 $y1] || [$layer getType] ne "ROUTING"} {
    return
  }
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  set need [expr {[$layer getSpacing $width $length] / 2.0}]
  set gap [notch_gap $x0 $y0 $x1 $y1]
  if {$gap < $need} {
    lappend ::problems [format "%s on %s at (%s, %s) is %s um from the notch edge, under %s" \
      $what [$layer getName] [um $x0] [um $y0] [um $gap] [um $need]]
  }
}

# Return the boxes of a via placed where a shape's box says, as {layer x0 y0 x1 y1}
proc via_boxes {via shape} {
  set bbox [$via getBBox]
  set dx [expr {[$shape xMin] - [$bbox xMin]}]
  set dy [expr {[$shape yMin] - [$bbox yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  return $boxes
}

# Tell whether a shape touches a notch pin of its own net on its layer
proc on_notch_pin {net layer x0 y0 x1 y1} {
  if {![dict exists $::notch_pins $net]} {
    return 0
  }
  foreach pin [dict get $::notch_pins $net] {
    lassign $pin pin_layer px0 py0 px1 py1
    if {$pin_layer eq [$layer getName] && $x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
      return 1
    }
  }
  return 0
}

# Return a master's box where the instance places it
# The box of an instance turned other than in rows stands for all its shapes.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set x [$bbox xMin]
  set y [$bbox yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 {
      return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    MX {
      return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]
    }
    MY {
      return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]
    }
    R180 {
      return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] \
        [expr {$y + $height - $y0}]]
    }
  }
  return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

set problems {}
set clearance_reach [expr {round(1.0 * $dbu)}]
set notch_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y && [$layer getName] in $::flow::pins(side_layers)} {
        dict lappend notch_pins [[$bterm getNet] getName] [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        check_clearance "pin [$bterm getName]" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        check_clearance "$name rail or strap" [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      foreach box [via_boxes $via $sbox] {
        check_clearance "$name via" {*}$box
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
      set box [$shape cget -shape]
      if {[$box xMax] <= $notch_x - $clearance_reach || [$box yMax] <= $notch_y - $clearance_reach} {
        continue
      }
      if {![$box isVia]} {
        set boxes [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      } elseif {[$box getTechVia] ne "NULL"} {
        set boxes [via_boxes [$box getTechVia] $box]
      } else {
        set boxes [via_boxes [$box getVia] $box]
      }
      foreach piece $boxes {
        if {![on_notch_pin $name {*}$piece]} {
          check_clearance "$name wire" {*}$piece
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {[$bbox xMax] <= $notch_x - $clearance_reach || [$bbox yMax] <= $notch_y - $clearance_reach} {
    continue
  }
  set master [$inst getMaster]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    check_clearance "cell [$inst getName]" $layer {*}[placed_box $inst $box]
  }
}
puts "clearance: the wires of [dict size $notch_pins] notch pin nets may end on the edge"
verdict clearance $problems

# Check the keep-outs around macros and the row lengths
set problems {}
set halo [expr {round($::flow::macros(halo) * $dbu)}]
set min_row [expr {round($::flow::macros(min_row) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $min_row} {
    lappend problems "row [$row getName] is [um [$box dx]] um long, under $::flow::macros(min_row) um, so it may get no tap"
  }
  foreach macro $macro_insts {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend problems "row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
}
set macro_boxes {}
foreach macro $macro_insts {
  set keep [$macro getBBox]
  lappend macro_boxes [list [$macro getName] [$keep xMin] [$keep yMin] [$keep xMax] [$keep yMax]]
}
foreach cell $cells {
  if {![$cell isPlaced]} {
    lappend problems "cell [$cell getName] is not placed"
    continue
  }
  lassign [$cell getLocation] x0 y0
  set master [$cell getMaster]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  foreach keep $macro_boxes {
    lassign $keep name mx0 my0 mx1 my1
    if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
      lappend problems "cell [$cell getName] lies on $name"
    }
  }
}
verdict keep-outs $problems

# Check pin sides and layers
set problems {}
set groups [list left $::flow::pins(left) $::flow::pins(side_layers) bottom $::flow::pins(bottom) $::flow::pins(bottom_layers) \
  notch $::flow::pins(notch) $::flow::pins(side_layers) clock $::flow::pins(clocks) $::flow::pins(bottom_layers)]
set clock_x [expr {$::flow::pins(clock_x) * $width}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $::flow::grid(pin_layers)} {
          lappend problems "supply pin $name is on [[$box getTechLayer] getName], not on $::flow::grid(pin_layers)"
        }
      }
    }
    continue
  }
  set side ""
  foreach {group patterns layers} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $group
        set allowed $layers
      }
    }
  }
  if {$side eq ""} {
    lappend problems "port $name belongs to no edge"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend problems "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} {
        lappend problems "port $name is on $layer, not on $allowed"
      }
      set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      switch $side {
        left {
          set good [expr {[$box xMin] == 0}]
        }
        bottom {
          set good [expr {[$box yMin] == 0}]
        }
        clock {
          set good [expr {[$box yMin] == 0 && abs($center_x - $clock_x) <= $::flow::pins(clock_tolerance)}]
        }
        notch {
          set good [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y && [$box yMax] <= $die_y}]
        }
      }
      if {!$good} {
        lappend problems "port $name at ([um [$box xMin]], [um [$box yMin]]) is off its $side edge"
      }
    }
  }
}
verdict pins $problems

# Compare the pins with the released list
# Give CHECK_PIN_LIST another list to compare with
set problems {}
set pin_list [file join [file dirname [file dirname [file normalize [info script]]]] flow pins.tsv]
if {[info exists ::env(CHECK_PIN_LIST)] && $::env(CHECK_PIN_LIST) ne ""} {
  set pin_list $::env(CHECK_PIN_LIST)
}
set listed [dict create]
if {![file readable $pin_list]} {
  lappend problems "no pin list $pin_list"
} else {
  set stream [open $pin_list]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 6} {
      lappend problems "unparsed line in $pin_list: $line"
      continue
    }
    dict set listed [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  if {[dict size $listed] == 0} {
    lappend problems "$pin_list lists no pin"
  }
}
set compared 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed $name]} {
    lappend problems "port $name is not in the pin list"
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes ne [list [dict get $listed $name]]} {
    lappend problems "port $name has {$shapes}, the list has {[dict get $listed $name]}"
  }
  dict unset listed $name
  incr compared
}
foreach name [dict keys $listed] {
  lappend problems "listed port $name is not in the layout"
}
puts "pin list: $compared pins compared with $pin_list"
verdict pin-list $problems

# Check macro orientation, pairing and places
# The macros' pins lie on their left edge, so R0 and MX face left and MY and R180 face right.
set problems {}
set site [[lindex [$block getRows] 0] getSite]
set channel [expr {round(($::flow::macros(min_row) + 2.0 * $::flow::macros(halo)) * $dbu)}]
set facing {}
foreach macro $macro_insts {
  set orient [$macro getOrient]
  if {$orient in {R0 MX}} {
    dict set facing $macro left
  } elseif {$orient in {MY R180}} {
    dict set facing $macro right
  } else {
    lappend problems "macro [$macro getName] is turned to $orient, which moves its pins off the sides"
    continue
  }
  set box [$macro getBBox]
  if {[$box xMin] % [$site getWidth] != 0 || [$box yMin] % [$site getHeight] != 0} {
    lappend problems "macro [$macro getName] is off the placement grid"
  }
}
foreach macro [dict keys $facing] {
  set box [$macro getBBox]
  set side [dict get $facing $macro]
  set partner ""
  set nearest ""
  foreach other [dict keys $facing] {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$overlap <= [$box getDY] / 2} {
      continue
    }
    if {$side eq "right"} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    }
    if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
      set nearest $gap
      set partner $other
    }
  }
  if {$partner eq "" || [dict get $facing $partner] eq $side
      || [[$partner getMaster] getName] ne [[$macro getMaster] getName]} {
    lappend problems "the pins of [$macro getName] face no mirrored twin"
  } elseif {$nearest < $channel} {
    lappend problems "the pin channel of [$macro getName] is [um $nearest] um, under [um $channel]"
  }
}
set conn_right 0
foreach macro $macro_insts {
  set name [$macro getName]
  set box [$macro getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match [lindex $::flow::macros(connectivity) 1] $name]} {
    if {$center_x > $notch_x || $center_y < $notch_y} {
      lappend problems "connectivity macro $name is outside the upper left"
    }
    set conn_right [expr {max($conn_right, $center_x)}]
  }
}
foreach macro $macro_insts {
  set name [$macro getName]
  if {![string match [lindex $::flow::macros(banks) 1] $name]} {
    continue
  }
  set index [macro_index $name]
  set box [$macro getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {double(abs($center_x - $notch_x) + abs($center_y - $notch_y)) / $dbu}]
  if {$reach > $::flow::macros(bank_reach)} {
    lappend problems [format "bank %s is %.1f um from the inner corner" $name $reach]
  }
  if {$index in $::flow::macros(lower_banks)} {
    if {$center_x < $notch_x || $center_y > $notch_y} {
      lappend problems "bank $name is not in the lower arm below the notch"
    }
  } elseif {$index in $::flow::macros(upper_banks)} {
    if {$center_x > $notch_x || $center_x < $conn_right} {
      lappend problems "bank $name is not in the right of the left arm"
    }
  } else {
    lappend problems "bank $name has no index"
  }
}
verdict macros $problems

# Check the routing layers
set problems {}
lassign [split $::flow::setup(signal_layers) -] low high
if {[layer_level $low] < [layer_level M1] || [layer_level $high] > [layer_level M7]} {
  lappend problems "signal layers $::flow::setup(signal_layers) leave M1 to M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [[$shape cget -shape] getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level M7]} {
          lappend problems "net [$net getName] is wired on [$layer getName]"
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [layer_level M7]} {
          lappend problems "port [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
verdict layers $problems

# Check the scan flops, and the chains once stitched
# Look up the port behind a net once
set roots {}
proc root_port {net} {
  if {![dict exists $::roots $net]} {
    dict set ::roots $net [net_root_port $net]
  }
  return [dict get $::roots $net]
}

set problems {}
set plain {}
set scan_masters {}
foreach {flop scan_flop} $::flow::scan(flops) {
  lappend plain $flop
  lappend scan_masters $scan_flop
}
set flops {}
foreach inst [$block getInsts] {
  regexp {^(\w+)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> cell
  if {![info exists cell]} {
    continue
  }
  if {$cell in $plain} {
    lappend problems "flop [$inst getName] is no scan flop"
  } elseif {$cell in $scan_masters} {
    lappend flops $inst
    if {[root_port [[$inst findITerm SE] getNet]] ne $::flow::scan(enable)} {
      lappend problems "scan enable of [$inst getName] does not come from $::flow::scan(enable)"
    }
  }
  unset cell
}

# Return what drives a net, seen back through buffers and inverters: a port or a flop
proc scan_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list flop $inst [[$driver getMTerm] getName]]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Link each scan flop to the one that feeds its scan input
set next {}
set first {}
foreach flop $flops {
  set source [scan_source [[$flop findITerm SI] getNet]]
  lassign $source kind item pin
  if {$kind eq "port"} {
    dict set first $item $flop
  } elseif {$kind eq "flop" && $pin eq "QN" && $item ne $flop} {
    if {[dict exists $next $item]} {
      lappend problems "[$item getName] feeds two scan inputs"
    }
    dict set next $item $flop
  }
}

set stitched [expr {[dict size $first] > 0}]
if {!$stitched} {
  puts "scan: [llength $flops] scan flops, chains not stitched yet"
} else {
  set visited {}
  set lengths {}
  for {set index 0} {$index < $::flow::scan(chains)} {incr index} {
    set in "$::flow::scan(input)\[$index\]"
    set out [$block findBTerm "$::flow::scan(output)\[$index\]"]
    set last ""
    lassign [scan_source [$out getNet]] kind item pin
    if {$kind eq "flop" && $pin eq "QN"} {
      set last $item
    }
    if {![dict exists $first $in] || $last eq ""} {
      lappend problems "chain $index is not wired from $in to $::flow::scan(output)\[$index\]"
      continue
    }
    set flop [dict get $first $in]
    set chain {}
    set domain [root_port [[$flop findITerm CLK] getNet]]
    while {1} {
      if {[dict exists $visited $flop]} {
        lappend problems "chain $index meets [$flop getName] a second time"
        break
      }
      dict set visited $flop $index
      lappend chain $flop
      set root [root_port [[$flop findITerm CLK] getNet]]
      if {$root ne $domain} {
        lappend problems "chain $index mixes the clocks $domain and $root at [$flop getName]"
      }
      if {$flop eq $last || ![dict exists $next $flop]} {
        break
      }
      set flop [dict get $next $flop]
    }
    if {$flop ne $last} {
      lappend problems "chain $index does not reach $::flow::scan(output)\[$index\] after [llength $chain] flops"
      continue
    }
    if {[root_port [[$last findITerm D] getNet]] in $::flow::scan(reset_ports)} {
      lappend problems "chain $index ends on the synchronizer stage [$last getName]"
    }
    dict lappend lengths $domain [llength $chain]
  }
  foreach flop $flops {
    if {![dict exists $visited $flop]} {
      lappend problems "flop [$flop getName] is in no chain"
    }
  }
  dict for {domain counts} $lengths {
    set counts [lsort -integer $counts]
    puts "scan: [llength $counts] chains on $domain, [lindex $counts 0] to [lindex $counts end] flops"
    if {[lindex $counts end] - [lindex $counts 0] > 1} {
      lappend problems "chains on $domain range from [lindex $counts 0] to [lindex $counts end] flops"
    }
  }
}
verdict scan $problems

# Check the spare cells against the mix, and every free spare's place, ties, loads, clock and enable

# Return the input port behind a net through buffers and inverters only, or nothing
proc buffered_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Return what a net reaches through buffers and inverters other than scan inputs and scan outputs
proc stray_loads {net {depth 0}} {
  if {$depth > 64} {
    return [list "a buffer chain deeper than 64"]
  }
  set stray {}
  foreach bterm [$net getBTerms] {
    if {!([regexp {^(.*)\[\d+\]$} [$bterm getName] -> base] && $base eq $::flow::scan(output))} {
      lappend stray "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set inputs 0
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        incr inputs
      } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs [$other getNet]
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1} {
      lappend stray {*}[stray_loads [lindex $outputs 0] [expr {$depth + 1}]]
    } else {
      lappend stray "[$inst getName]/$pin"
    }
  }
  return $stray
}

set problems {}
set mix [spare_mix]
set clusters $::flow::spares(clusters)
set tie_master $::flow::spares(tie)_ASAP7_75t_$::flow::spares(vt)
set spare_set [spare_cells $block]
set fixed {FIRM FIXED LOCKED}

# Count the spares by type and look for gaps in each cluster
set counts {}
dict for {type item} $mix {
  dict set counts $type 0
}
dict for {name record} $spare_set {
  lassign $record cluster type number inst
  set master [[$inst getMaster] getName]
  if {$type eq "tielo" && $number == 0 && $cluster >= 0 && $cluster < $clusters} {
    if {$master ne $tie_master} {
      lappend problems "$name is $master, not $tie_master"
    }
    continue
  }
  if {![dict exists $mix $type] || $cluster < 0 || $cluster >= $clusters
      || $number >= [lindex [dict get $mix $type] 1]} {
    lappend problems "$name is no cell of the mix in $clusters clusters"
    continue
  }
  dict incr counts $type
  if {$master ne [lindex [dict get $mix $type] 0]} {
    lappend problems "$name is $master, not [lindex [dict get $mix $type] 0]"
  }
}
set summary {}
set total 0
set expected_total 0
dict for {type item} $mix {
  lassign $item master count
  set expected [expr {$count * $clusters}]
  if {[dict get $counts $type] != $expected} {
    lappend problems "$type: [dict get $counts $type] spares, $expected expected"
  }
  lappend summary "$type [dict get $counts $type]"
  incr total [dict get $counts $type]
  incr expected_total $expected
}
set present {}
dict for {name record} $spare_set {
  dict set present [lindex $record 0] 1
}
dict unset present -1
puts "spares: [dict size $present] clusters, $total spares ($expected_total expected): [join $summary {, }]"
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set prefix [cluster_name $cluster]
  dict for {type item} $mix {
    for {set number 0} {$number < [lindex $item 1]} {incr number} {
      if {![dict exists $spare_set ${prefix}_${type}_$number]} {
        lappend problems "${prefix}_${type}_$number is missing"
      }
    }
  }
  if {![dict exists $spare_set ${prefix}_tielo_0]} {
    lappend problems "${prefix}_tielo_0 is missing"
  }
}

# Read the used spares
set used {}
# Give CHECK_USED_SPARES another list, an empty one for a layout without a metal change
set used_path [file join [file dirname [file dirname [file normalize [info script]]]] eco used_spares.txt]
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
  set used_path $::env(CHECK_USED_SPARES)
}
if {![file readable $used_path]} {
  lappend problems "no used spares list $used_path"
} else {
  foreach name [read_used_spares $used_path] {
    if {[dict exists $used $name]} {
      lappend problems "used spare $name is listed twice"
    } elseif {![dict exists $spare_set $name]} {
      if {[$block findInst $name] eq "NULL"} {
        lappend problems "used spare $name is not in the design"
      } else {
        lappend problems "used spare $name is no spare cell"
      }
    }
    dict set used $name 1
  }
}
set used_count 0
dict for {name flag} $used {
  if {[dict exists $spare_set $name]} {
    incr used_count
  }
}

# Gather the free spares and the tie cell of each cluster
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set members {}
set free {}
dict for {type item} $mix {
  dict set free $type 0
}
dict for {name record} $spare_set {
  lassign $record cluster type number inst
  if {$type eq "tielo" && $number == 0} {
    set limit 1
  } elseif {[dict exists $mix $type]} {
    set limit [lindex [dict get $mix $type] 1]
  } else {
    set limit 0
  }
  if {$cluster < 0 || $cluster >= $clusters || $number >= $limit || [dict exists $used $name]} {
    continue
  }
  dict lappend members $cluster $inst
  if {$type ne "tielo"} {
    dict incr free $type
  }
}
set summary {}
dict for {type count} $free {
  lappend summary "$type $count"
}
puts "spares: $used_count used, free [join $summary {, }]"

# Check the free spares cluster by cluster
# A cluster may span no more than its cells' width put end to end, on adjacent rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width [[[ord::get_db] findMaster $tie_master] getWidth]
dict for {type item} $mix {
  lassign $item master count
  incr cluster_width [expr {$count * [[[ord::get_db] findMaster $master] getWidth]}]
}
foreach cluster [lsort -integer [dict keys $members]] {
  set prefix [cluster_name $cluster]
  set cells [dict get $members $cluster]
  set tie [$block findInst ${prefix}_tielo_0]
  set tie_net NULL
  if {$tie ne "NULL"} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
  }
  if {$tie_net eq "NULL"} {
    lappend problems "$prefix has no tie net"
    set tie_name "no net"
  } else {
    set tie_name [$tie_net getName]
  }

  # Check place and orientation
  set lines {}
  set lefts {}
  set rights {}
  foreach inst $cells {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni $fixed} {
      lappend problems "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {![dict exists $row_orients [$box yMin]]} {
      lappend problems "$name at ([um [$box xMin]], [um [$box yMin]]) is off the rows"
    } elseif {[$inst getOrient] ne [dict get $row_orients [$box yMin]]} {
      lappend problems "$name is [$inst getOrient] in a row of [dict get $row_orients [$box yMin]]"
    }
    dict lappend lines [$box yMin] $inst
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
  }
  set spread [expr {[tcl::mathfunc::max {*}$rights] - [tcl::mathfunc::min {*}$lefts]}]
  set bottoms [lsort -integer [dict keys $lines]]
  set adjacent [expr {[llength $bottoms] <= $::flow::spares(rows)}]
  foreach lower [lrange $bottoms 0 end-1] upper [lrange $bottoms 1 end] {
    if {$upper - $lower != $row_height} {
      set adjacent 0
    }
  }
  if {!$adjacent} {
    set fewest [lindex $bottoms 0]
    foreach bottom $bottoms {
      if {[llength [dict get $lines $bottom]] < [llength [dict get $lines $fewest]]} {
        set fewest $bottom
      }
    }
    set heights {}
    foreach bottom $bottoms {
      lappend heights [um $bottom]
    }
    lappend problems [format "%s lies on rows at y %s um, not on %d adjacent rows, %s on the row with fewest cells" \
      $prefix [join $heights {, }] $::flow::spares(rows) [[lindex [dict get $lines $fewest] 0] getName]]
  }
  if {$spread > $cluster_width} {
    set middles {}
    foreach inst $cells {
      lappend middles [lindex [box_centre $inst] 0]
    }
    set middle [lindex [lsort -real $middles] [expr {[llength $middles] / 2}]]
    set outlier [lindex $cells 0]
    foreach inst $cells x $middles {
      if {abs($x - $middle) > abs([lindex [box_centre $outlier] 0] - $middle)} {
        set outlier $inst
      }
    }
    lappend problems "$prefix spans [um $spread] um, over its cells' [um $cluster_width] um end to end, [$outlier getName] farthest out"
  }

  # Check the pins of each free spare
  set free_cells {}
  foreach inst $cells {
    if {$inst eq $tie} {
      continue
    }
    dict set free_cells $inst 1
    set name [$inst getName]
    if {[$inst findITerm CLK] ne "NULL"} {
      set d_net [[$inst findITerm D] getNet]
      if {$d_net ne $tie_net} {
        lappend problems "$name/D is on [expr {$d_net eq "NULL" ? "no net" : "net [$d_net getName]"}], not on its tie net $tie_name"
      }
      if {[buffered_port [[$inst findITerm CLK] getNet]] ne $::flow::spares(clock)} {
        lappend problems "$name/CLK does not come from $::flow::spares(clock) through buffers and inverters"
      }
      if {[buffered_port [[$inst findITerm SE] getNet]] ne $::flow::scan(enable)} {
        lappend problems "$name/SE does not come from $::flow::scan(enable) through buffers and inverters"
      }
      set qn_net [[$inst findITerm QN] getNet]
      if {$qn_net ne "NULL"} {
        foreach load [stray_loads $qn_net] {
          lappend problems "$name/QN reaches $load, not only scan inputs and $::flow::scan(output)"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne $tie_net} {
        lappend problems "$name/$pin is on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}], not on its tie net $tie_name"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lappend problems "$name/$pin is read by [[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend problems "$name/$pin is read by port [$bterm getName]"
        }
      }
    }
  }

  # Check that the tie net holds the tie cell and spare inputs only
  # A used spare may keep an input on its own cluster's tie net, as when the change ties it low.
  if {$tie_net eq "NULL"} {
    continue
  }
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $tie} {
      continue
    }
    if {[dict exists $used [$inst getName]] && [$iterm isInputSignal]
        && [lindex [dict get $spare_set [$inst getName]] 0] == $cluster} {
      continue
    }
    if {![dict exists $free_cells $inst] || ![$iterm isInputSignal]
        || ([$inst findITerm CLK] ne "NULL" && $pin ne "D")} {
      lappend problems "tie net $tie_name of $prefix reaches [$inst getName]/$pin"
    }
  }
  foreach bterm [$tie_net getBTerms] {
    lappend problems "tie net $tie_name of $prefix reaches port [$bterm getName]"
  }
}

# Find the functional register farthest from the nearest cluster's centre
set centres [cluster_centres $spare_set]
set farthest ""
set worst -1
set registers 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]
      || ![regexp {^(\w+)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> cell] || $cell ni $::flow::scan(flops)} {
    continue
  }
  incr registers
  lassign [box_centre $inst] x y
  set best ""
  dict for {cluster centre} $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $cluster
    }
  }
  if {$best ne "" && $best > $worst} {
    set worst $best
    set farthest [list [$inst getName] $x $y $nearest]
  }
}
set limit $::flow::spares(register_reach)
if {$registers == 0 || [dict size $centres] == 0} {
  lappend problems "$registers functional registers and [dict size $centres] clusters, nothing to measure"
} else {
  lassign $farthest name x y nearest
  puts [format "spares: %d functional registers, the farthest %s at (%s, %s) is %.1f um from the centre of %s, limit %.1f um" \
    $registers $name [um $x] [um $y] [expr {$worst / $dbu}] [cluster_name $nearest] $limit]
  if {$worst / $dbu > $limit} {
    lappend problems [format "register %s is %.1f um from the nearest cluster centre, over %.1f um" $name [expr {$worst / $dbu}] $limit]
  }
}
verdict spares $problems

# Check the revision tie pairs and read the byte that they spell
set problems {}
set pairs [revision_pairs $block]
set bits $::flow::spares(revision_bits)
if {[dict size $pairs] == 0} {
  puts "revision: no cells match $::flow::spares(revision_cells)"
  lappend problems "no revision tie pairs, $bits expected"
} elseif {[dict size $pairs] != $bits} {
  lappend problems "[dict size $pairs] revision bits, $bits expected"
}
set value 0
set seen_bits {}
set read_bits {}
dict for {hierarchy insts} $pairs {
  set bit [revision_bit $hierarchy]
  if {$bit < 0 || $bit >= $bits} {
    lappend problems "$hierarchy carries no bit number from 0 to [expr {$bits - 1}]"
    continue
  }
  if {[dict exists $seen_bits $bit]} {
    lappend problems "bit $bit has two pairs"
    continue
  }
  dict set seen_bits $bit 1
  set masters {}
  foreach inst $insts {
    lappend masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
  }
  if {[lsort $masters] ne {TIEHIx1 TIELOx1}} {
    lappend problems "bit $bit holds [join [lsort $masters] { and }], not TIEHIx1 and TIELOx1"
    continue
  }
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni $fixed} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus], not FIXED"
    }
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] left right
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  if {[$left_box yMin] != [$right_box yMin]} {
    lappend problems "the tie cells of bit $bit are in different rows, at y [um [$left_box yMin]] and [um [$right_box yMin]] um"
  } elseif {[$left_box xMax] != [$right_box xMin]} {
    lappend problems "the tie cells of bit $bit do not abut, [um [expr {[$right_box xMin] - [$left_box xMax]}]] um apart"
  }
  set drivers {}
  foreach inst $insts {
    if {[output_loads $inst] > 0} {
      lappend drivers $inst
    }
  }
  if {[llength $drivers] != 1} {
    lappend problems "[llength $drivers] tie cells of bit $bit drive loads, exactly one expected"
    continue
  }
  set high [string match TIEHI* [[[lindex $drivers 0] getMaster] getName]]
  dict set read_bits $bit $high
  set value [expr {$value | ($high << $bit)}]
}
if {[dict size $read_bits] == $bits} {
  puts [format "revision: %d pairs, byte 0x%02X" $bits $value]
} elseif {[dict size $pairs] > 0} {
  puts "revision: [dict size $read_bits] of $bits bits read"
}
verdict revision $problems

# Check the SLVT share of the standard cells
set problems {}
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_pct [expr {$cells ? 100.0 * $slvt_cells / $cells : 0.0}]
puts [format "slvt: %d of %d cells, %.1f%%" $slvt_cells $cells $slvt_pct]
if {$slvt_pct > $::flow::floorplan(slvt_max_pct)} {
  lappend problems [format "SLVT cells are %.1f%% of all cells, above %s%%" $slvt_pct $::flow::floorplan(slvt_max_pct)]
}
verdict slvt $problems

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
