# Macro placement

# Find macros by master and hierarchy, in the order of their index
proc find_macros {master pattern} {
  set found {}
  foreach cell [get_cells -filter "ref_name == $master" $pattern] {
    set name [get_full_name $cell]
    set numbers [regexp -all -inline {\[(\d+)\]} $name]
    if {[llength $numbers] == 0} {
      set numbers [regexp -all -inline {(\d+)} $name]
    }
    lappend found [list [lindex $numbers end] [sta::sta_to_db_inst $cell]]
  }
  set macros {}
  foreach item [lsort -integer -index 0 $found] {
    lappend macros [lindex $item 1]
  }
  return $macros
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Return how far a macro's pin centre lies inside its nearest M5 track, in database units
# Inside means toward the macro's body. The pins sit on the edge on M4, 24 nm wide, with the
# macro's supply bars 48 nm in from the edge.
proc pin_track_offset {inst x orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set pin_x ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    break
  }
  set left [expr {round($x * $dbu)}]
  if {$orient eq "MY"} {
    set center [expr {$left + [$master getWidth] - $pin_x}]
    set inward -1
  } else {
    set center [expr {$left + $pin_x}]
    set inward 1
  }
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set below [expr {$origin + ($center - $origin) / $pitch * $pitch}]
  set offsets [list [expr {$inward * ($below - $center)}] [expr {$inward * ($below + $pitch - $center)}]]
  return [lindex [lsort -integer -decreasing [lmap offset $offsets {expr {abs($offset) <= $pitch / 2 ? $offset : -$pitch}}]] 0]
}

# Place one macro, a few sites to the right where that puts a track too far inside its pins,
# keep it there and return its x
# A track half a pitch inside the pins brings the router's vias next to the supply bars; one bank
# so placed kept 400 markers at its pins after routing.
proc put_macro {inst x y orient} {
  set site_width [expr {double([[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]) \
    / [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set step 0} {$step < 8} {incr step} {
    set shifted [expr {$x + $step * $site_width}]
    set offset [pin_track_offset $inst $shifted $orient]
    if {$offset <= $::flow::macros(pin_track_inside)} {
      set x $shifted
      break
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  return $x
}

set conn_macros [find_macros {*}$::flow::macros(connectivity)]
set bank_macros [find_macros {*}$::flow::macros(banks)]
if {[llength $conn_macros] != 4 || [llength $bank_macros] != 16} {
  fail "expected 4 connectivity macros and 16 banks, found [llength $conn_macros] and [llength $bank_macros]"
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set conn_master [[lindex $conn_macros 0] getMaster]
set conn_width [expr {double([$conn_master getWidth]) / $dbu}]
set conn_height [expr {double([$conn_master getHeight]) / $dbu}]
set bank_master [[lindex $bank_macros 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel $::flow::macros(channel)

# Keep macros that stand back to back apart
# Their supply pins run along the edges on M4 and would touch the neighbour's obstruction.
set back_gap $::flow::macros(back_gap)

# Step macros in y by rows and by M4 tracks at once, so that both the rows and the pins line up
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set row_dbu [$site getHeight]
set a $row_dbu
set b $m4_pitch
while {$b != 0} {
  set t [expr {$a % $b}]
  set a $b
  set b $t
}
set y_step [expr {double($row_dbu / $a * $m4_pitch) / $dbu}]
set margin [expr {$::flow::macros(min_row) + $::flow::macros(halo)}]

# Put the connectivity macros in the upper left, two mirrored pairs on shared pin channels
# The pins lie on the left edge, so MY turns them to the right.
set conn_y [snap_down [expr {$height - $conn_height}] $y_step]
set x 0.0
foreach inst $conn_macros orient {MY R0 MY R0} gap [list $channel $back_gap $channel $back_gap] {
  set x [put_macro $inst $x $conn_y $orient]
  set x [snap_up [expr {$x + $conn_width + $gap}] $site_width]
}

# Stack banks 8 to 15 behind the connectivity macros, in pairs on one pin channel
set left_x $x
set right_x [snap_up [expr {$left_x + $bank_width + $channel}] $site_width]
set y $height
foreach {left right} $::flow::macros(upper_banks) {
  set y [snap_down [expr {$y - $bank_height}] $y_step]
  put_macro [lindex $bank_macros $left] $left_x $y MY
  put_macro [lindex $bank_macros $right] $right_x $y R0
}
set upper_bottom $y
if {$notch_x - ($right_x + $bank_width) < $margin} {
  fail [format "banks 8 to 15 leave %.2f um before the notch edge, under %.2f" \
    [expr {$notch_x - $right_x - $bank_width}] $margin]
}
if {$upper_bottom < 0} {
  fail "banks 8 to 15 do not fit in the height"
}

# Put banks 0 to 7 under the notch near the inner corner, two rows of two mirrored pairs
# The lower row stands a bank and a channel to the right of the upper one. The upper row's first
# channel then opens down to free rows, and two banks stand one above the other only twice, where
# the wires between the arms must pass over them.
set lower_x [snap_up [expr {$notch_x + $::flow::macros(corner_gap)}] $site_width]
set shift [snap_up [expr {$bank_width + $channel}] $site_width]
set row_x $lower_x
set right_end 0.0
set y [expr {$notch_y - $::flow::macros(notch_gap)}]
foreach {first second third fourth} $::flow::macros(lower_banks) {
  set y [snap_down [expr {$y - $bank_height}] $y_step]
  set x $row_x
  foreach bank [list $first $second $third $fourth] orient {MY R0 MY R0} gap [list $channel $back_gap $channel 0] {
    set x [put_macro [lindex $bank_macros $bank] $x $y $orient]
    set right_end [expr {max($right_end, $x + $bank_width)}]
    set x [snap_up [expr {$x + $bank_width + $gap}] $site_width]
  }
  set row_x [expr {$lower_x + $shift}]
}
set x $right_end
if {$width - $x < $margin} {
  fail [format "banks 0 to 7 leave %.2f um at the right edge, under %.2f" [expr {$width - $x}] $margin]
}
if {$y < 0} {
  fail "banks 0 to 7 do not fit under the notch"
}

# Cut the rows between banks 0 to 7 and the notch back to the notch edge
# That strip is the only way on M2 and M4 from the banks' channels to the inner corner, and the
# rails and cells of rows would take most of it.
set banks_top 0
foreach bank $::flow::macros(lower_banks) {
  set banks_top [expr {max($banks_top, [[[lindex $bank_macros $bank] getBBox] yMax])}]
}
set gap_top $banks_top
set gap_bottom 0
foreach bank $::flow::macros(lower_banks) {
  set box [[lindex $bank_macros $bank] getBBox]
  if {[$box yMax] == $banks_top} {
    set gap_top [expr {min($gap_top, [$box yMin])}]
  } else {
    set gap_bottom [expr {max($gap_bottom, [$box yMax])}]
  }
}
cut_rows [expr {$banks_top + $row_dbu - 1}] [[$block getDieArea] yMax] $notch_x_dbu

# Cut the rows in the narrow gap between the two rows of banks too
# Where the rows of banks are offset, the keep-outs of both leave bits of rows too short for taps.
set halo_dbu [expr {round($::flow::macros(halo) * $dbu)}]
cut_rows [expr {$gap_bottom - $halo_dbu}] [expr {$gap_top + $halo_dbu}] $notch_x_dbu

# Check that every bank is near the inner corner
foreach inst $bank_macros {
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set reach [expr {abs($center_x - $notch_x) + abs($center_y - $notch_y)}]
  if {$reach > $::flow::macros(bank_reach)} {
    fail [format "bank [$inst getName] lies %.1f um from the inner corner" $reach]
  }
}

foreach inst [concat $conn_macros $bank_macros] {
  set box [$inst getBBox]
  puts [format "macro %-50s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
