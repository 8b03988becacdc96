# Floorplan stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the box so that the L holds the cells at the target utilization
# The L is the box less the notch, 1 - (1 - notch_x)(1 - notch_y) of it.
set l_share [expr {1.0 - (1.0 - $::flow::floorplan(notch_x)) * (1.0 - $::flow::floorplan(notch_y))}]
if {[info exists ::env(LAYOUT_WIDTH)] && $::env(LAYOUT_WIDTH) ne ""} {
  set ::flow::floorplan(width) $::env(LAYOUT_WIDTH)
}
if {$::flow::floorplan(width) eq ""} {
  set l_area [expr {($cell_area + $macro_area) / $::flow::floorplan(utilization)}]
  set ::flow::floorplan(width) [expr {sqrt($l_area * $::flow::floorplan(aspect) / $l_share)}]
}
set step $::flow::floorplan(width_step)
set width [expr {ceil($::flow::floorplan(width) / $step - 1e-9) * $step}]
set height [expr {$width / $::flow::floorplan(aspect)}]
set notch_x [expr {$::flow::floorplan(notch_x) * $width}]
set notch_y [expr {$::flow::floorplan(notch_y) * $height}]
set l_area [expr {$l_share * $width * $height}]
puts [format "outline: W %.3f um, H %.3f um, L %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f %%" \
  $width $height $l_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# Make the die and rows over the whole box
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site $::flow::floorplan(site)
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)

# Shorten the rows that reach above a height and start below another, to end at an x, all in
# database units
proc cut_rows {bottom top right} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $right} {
      continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {($right - $origin_x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Shorten the rows that reach into the notch, to end short of its edge
# The row just below the notch goes too: its upper rail would lie on the notch's edge. The rails
# follow the rows, and the block that abuts the notch may draw its own metal up to the edge.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pullback [expr {int(ceil($::flow::floorplan(notch_row_pullback) * $dbu / $site_width - 1e-9)) * $site_width}]
cut_rows [expr {$notch_y_dbu - 1}] [[$block getDieArea] yMax] [expr {$notch_x_dbu - $row_pullback}]

# Block the notch for cells and for wires on every layer
set notch_region [list $notch_x $notch_y $width $height]
create_blockage -region $notch_region
foreach layer $::flow::floorplan(obstruction_layers) {
  create_obstruction -region $notch_region -layer $layer
}

# Swap the flops for scan flops
source $flow_dir/scan.tcl
swap_scan_flops

# Place macros, taps, pins and the grid
source $flow_dir/macros.tcl
tapcell -distance $::flow::taps(distance) -tapcell_master $::flow::taps(master) \
  -endcap_master $::flow::taps(master) -halo_width_x $::flow::macros(halo) -halo_width_y $::flow::macros(halo)
source $flow_dir/pins.tcl
source $flow_dir/grid.tcl

# Place the spare clusters, fixed, before the cells come in
source $flow_dir/spares.tcl
place_spares

# Check the stage
check_macros
check_supplies -floorplanning
check_constraints

# Report the outline
set report [open $results/floorplan.rpt w]
puts $report [format "width_um %.3f" $width]
puts $report [format "height_um %.3f" $height]
puts $report [format "notch_um %.3f %.3f %.3f %.3f" $notch_x $notch_y $width $height]
puts $report [format "l_area_um2 %.1f" $l_area]
puts $report [format "synth_cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "synth_utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $report
report_design_area

# Save the stage
write_stage $results floorplan
