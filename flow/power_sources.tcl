# Power feed points for sign-off

source [file join [file dirname [file normalize [info script]]] settings.tcl]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer $::flow::power(bump_layer)

# Collect each supply net's straps on the bump layer, in microns
proc bump_straps {block net_name layer} {
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      lappend straps [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
        [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
  return $straps
}

# Feed every strap of the net that runs under a bump's pad, along the pad's height
# A bump is a pad, not a point, and the dense top straps put two of each net under it.
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pitch $::flow::power(bump_pitch)
set half [expr {$::flow::power(bump_pad) / 2.0}]
set lines [list "\[power\]"]
foreach {net offset} $::flow::power(bumps) {
  lassign $offset first_x first_y
  set straps [bump_straps $block $net $layer]
  set points {}
  set bumps 0
  for {set bump_y $first_y} {$bump_y < $height} {set bump_y [expr {$bump_y + $pitch}]} {
    for {set bump_x $first_x} {$bump_x < $width} {set bump_x [expr {$bump_x + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        if {abs($x - $bump_x) > $half || $bump_y < $y0 || $bump_y > $y1} {
          continue
        }
        for {set y [expr {$bump_y - $half}]} {$y <= $bump_y + $half + 1e-6} {set y [expr {$y + $::flow::power(point_step)}]} {
          if {$y >= $y0 && $y <= $y1} {
            lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
            set fed 1
          }
        }
      }
      incr bumps $fed
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts [format "power: %s fed by %d bumps, %d points on %s" $net $bumps [llength $points] $layer]
}
set output [open $::env(POWER_SOURCES) w]
puts $output [join $lines "\n"]
close $output
puts "power: wrote $::env(POWER_SOURCES)"
