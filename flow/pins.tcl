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

# Return the bands across a layer's straps that pins keep clear of, as {low high} in microns
# A pin beside a strap on its own layer can only be left along the strap, and the router could not
# reach those pins.
proc strap_bands {layer_name extent} {
  set key [string tolower $layer_name]
  if {![info exists ::flow::grid($key)]} {
    return {}
  }
  set strap $::flow::grid($key)
  set margin $::flow::pins(strap_margin)
  set span [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
  set bands {}
  for {set start [dict get $strap offset]} {$start < $extent} {set start [expr {$start + [dict get $strap pitch]}]} {
    lappend bands [list [expr {max(0.0, $start - $margin)}] [expr {min($extent, $start + $span + $margin)}]]
  }
  return $bands
}

proc in_bands {value bands} {
  foreach band $bands {
    if {$value >= [lindex $band 0] && $value <= [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

# Fix the clock pins on the bottom edge below the L's centroid
set clock_layer [lindex $::flow::pins(bottom_layers) 0]
set clock_x [expr {$::flow::pins(clock_x) * $width - $::flow::pins(clock_spacing) * ([llength $::flow::pins(clocks)] - 1) / 2.0}]
set clock_bands [strap_bands $clock_layer $width]
foreach clock $::flow::pins(clocks) {
  set x [nearest_track $clock_layer $clock_x]
  while {[in_bands $x $clock_bands]} {
    set x [nearest_track $clock_layer [expr {$x + $::flow::pins(clock_spacing) / 4.0}]]
  }
  place_pin -pin_name $clock -layer $clock_layer -location [list $x [expr {$::flow::pins(length) / 2.0}]] \
    -pin_size [list [layer_width $clock_layer] $::flow::pins(length)]
  set clock_x [expr {$clock_x + $::flow::pins(clock_spacing)}]
}

# Spread the triangle link over the notch edge, alternating layers
# The pins keep off the inner corner, where the wires from below turn up along the notch, and off
# the straps that end on the edge.
set notch_pins [port_names $::flow::pins(notch)]
set low [expr {$notch_y + $::flow::pins(corner_margin)}]
set high [expr {$height - $::flow::pins(end_margin)}]
set layer_count [llength $::flow::pins(side_layers)]
foreach layer $::flow::pins(side_layers) {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set bands [strap_bands $layer $height]
  set slots($layer) {}
  foreach track [$grid getGridY] {
    set y [expr {double($track) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$y >= $low && $y <= $high && ![in_bands $y $bands]} {
      lappend slots($layer) $y
    }
  }
}
set index 0
foreach name $notch_pins {
  set layer [lindex $::flow::pins(side_layers) [expr {$index % $layer_count}]]
  set on_layer [expr {([llength $notch_pins] - $index % $layer_count + $layer_count - 1) / $layer_count}]
  set position [expr {$index / $layer_count}]
  set slot [expr {int(($position + 0.5) * [llength $slots($layer)] / $on_layer)}]
  if {$on_layer > [llength $slots($layer)]} {
    fail "the notch edge has too few tracks on $layer for $on_layer pins"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$notch_x - $::flow::pins(length) / 2.0}] \
    [lindex $slots($layer) $slot]] -pin_size [list $::flow::pins(length) [layer_width $layer]]
  incr index
}

# Place the L2 ports on the left edge below the connectivity macros, the rest on the left arm's bottom
# Ports under the lower arm would add their wires to those that pass the lower banks.
set left_top [expr {$conn_y - $::flow::pins(end_margin)}]
set_io_pin_constraint -pin_names [port_names $::flow::pins(left)] -region [format "left:0-%.3f" $left_top]
set_io_pin_constraint -pin_names [port_names $::flow::pins(bottom)] -region [format "bottom:0-%.3f" $notch_x]
set excluded [list -exclude top:* -exclude right:* -exclude [format "left:%.3f-%.3f" $left_top $height]]
foreach layer $::flow::pins(side_layers) {
  foreach band [strap_bands $layer $left_top] {
    lappend excluded -exclude [format "left:%.3f-%.3f" {*}$band]
  }
}
foreach layer $::flow::pins(bottom_layers) {
  foreach band [strap_bands $layer $notch_x] {
    lappend excluded -exclude [format "bottom:%.3f-%.3f" {*}$band]
  }
}
place_pins -hor_layers $::flow::pins(side_layers) -ver_layers $::flow::pins(bottom_layers) {*}$excluded
