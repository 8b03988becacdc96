# Global routing guides

# Hold back part of M6 over each lower bank that stands alone in its column, for global routing only
# Global routes fill the M6 tracks over the banks, where detailed routing then finds no room, while
# the rows below and above a lone bank have tracks to spare. Over two stacked banks M6 is the only
# way, so it stays open there.
proc hold_bank_tracks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $::flow::route(held_layer)]
  set notch_x [expr {round($::flow::floorplan(notch_x) * [[$block getDieArea] xMax])}]
  set banks {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] >= $notch_x - [$box getDX]} {
      lappend banks $inst
    }
  }
  set held {}
  foreach bank $banks {
    set box [$bank getBBox]
    set alone 1
    foreach other $banks {
      set other_box [$other getBBox]
      if {$other ne $bank && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        set alone 0
      }
    }
    if {$alone} {
      set half [expr {round([$box getDY] * $::flow::route(held_share) / 2.0)}]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend held [odb::dbObstruction_create $block $layer [$box xMin] [expr {$middle - $half}] \
        [$box xMax] [expr {$middle + $half}]]
    }
  }
  return $held
}

# Give the held tracks back before detailed routing
proc release_bank_tracks {held} {
  foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
  }
}
