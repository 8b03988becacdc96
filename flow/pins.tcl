# Pin placement

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Return the track of a layer nearest to a coordinate across its direction
proc nearest_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($coordinate * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

proc layer_width {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  return [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Fix the clock pins on the bottom edge below the L's centroid
set clock_layer [lindex $::flow::pins(bottom_layers) 0]
set clock_x [expr {$::flow::pins(clock_x) * $width - $::flow::pins(clock_spacing) * ([llength $::flow::pins(clocks)] - 1) / 2.0}]
foreach clock $::flow::pins(clocks) {
  set x [nearest_track $clock_layer $clock_x]
  place_pin -pin_name $clock -layer $clock_layer -location [list $x [expr {$::flow::pins(length) / 2.0}]] \
    -pin_size [list [layer_width $clock_layer] $::flow::pins(length)]
  set clock_x [expr {$clock_x + $::flow::pins(clock_spacing)}]
}

# Spread the triangle link over the notch edge, alternating layers
# The pins keep off the inner corner, where the wires from below turn up along the notch.
set notch_pins [port_names $::flow::pins(notch)]
set low [expr {$notch_y + $::flow::pins(corner_margin)}]
set high [expr {$height - $::flow::pins(end_margin)}]
set pitch [expr {($high - $low) / [llength $notch_pins]}]
set last {}
set index 0
foreach name $notch_pins {
  set layer [lindex $::flow::pins(side_layers) [expr {$index % [llength $::flow::pins(side_layers)]}]]
  set y [nearest_track $layer [expr {$low + ($index + 0.5) * $pitch}]]
  if {[dict exists $last $layer] && [dict get $last $layer] >= $y} {
    fail "the notch edge has too few tracks for [llength $notch_pins] pins"
  }
  dict set last $layer $y
  place_pin -pin_name $name -layer $layer -location [list [expr {$notch_x - $::flow::pins(length) / 2.0}] $y] \
    -pin_size [list $::flow::pins(length) [layer_width $layer]]
  incr index
}

# Place the L2 ports on the left edge below the connectivity macros, the rest on the left arm's bottom
# Ports under the lower arm would add their wires to those that pass the lower banks.
set left_top [expr {$conn_y - $::flow::pins(end_margin)}]
set_io_pin_constraint -pin_names [port_names $::flow::pins(left)] -region [format "left:0-%.3f" $left_top]
set_io_pin_constraint -pin_names [port_names $::flow::pins(bottom)] -region [format "bottom:0-%.3f" $notch_x]
place_pins -hor_layers $::flow::pins(side_layers) -ver_layers $::flow::pins(bottom_layers) \
  -exclude top:* -exclude right:* -exclude [format "left:%.3f-%.3f" $left_top $height]
