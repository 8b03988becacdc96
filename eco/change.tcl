# Release 1.2 change of the metal layers

set corners {slow fast}
set ::clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]
source $eco_dir/settings.tcl
source $eco_dir/change_points.tcl
source [file join [file dirname $eco_dir] scripts spare_cells.tcl]
set results $::env(RESULTS_DIR)
set design $::flow::setup(design)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CHANGE_POINTS)

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Return a net's routed wire by layer, in um
proc wire_by_layer {net} {
  set layers {}
  if {[$net getWire] ne "NULL"} {
    tee -variable log [list report_wire_length -net [$net getName] -detailed_route -verbose]
    foreach {line layer run} [regexp -all -inline {Layer (\S+)\s*:\s*([0-9.]+)um} $log] {
      dict set layers $layer $run
    }
  }
  return $layers
}

# Read the setup slack at SS of each point before the change, for the pin order
set slack {}
set file [open $::env(CHANGE_TIMING_BEFORE)]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line \t] when mode kind point setup_ss
  if {$setup_ss eq "untimed"} {
    fail "point $point was not timed before the change"
  }
  dict set slack $point $setup_ss
}
close $file

proc point_slack {name} {
  if {![dict exists $::slack $name]} {
    fail "no slack before the change for $name"
  }
  return [dict get $::slack $name]
}

# Order signals onto a group of pins, the most critical onto the fastest pin
# signals is a list of {name slack}; the pins run from slowest to fastest.
proc order_pins {type signals} {
  set pins [dict get $::change::settings(pin_order) $type]
  if {[llength $pins] != [llength $signals]} {
    fail "$type: [llength $signals] signals for pins $pins"
  }
  set assignment {}
  foreach pin $pins signal [lsort -real -decreasing -index 1 $signals] {
    lappend assignment $pin [lindex $signal 0]
  }
  return $assignment
}

# Pick the spares of each form, nearest first
# A select form's OAI21 takes the free one nearest the register. Each or form bit, most critical
# first, takes the nearest cluster that still holds its gate: an AO22, or else an AOI21 with an
# inverter after it, and an inverter for a count that has no inverted copy. The or form's restart
# NOR2 and the inverter of its reset take those nearest its enable gate, where the enable and reset
# nets run already.
set cells [spare_cells $block]
set centres [cluster_centres $cells]
set taken $::change::settings(reserved)
set picks {}

proc take_spare {role inst x y} {
  lassign [box_centre $inst] spare_x spare_y
  lappend ::taken [$inst getName]
  lappend ::picks [list $role [lindex [dict get $::cells [$inst getName]] 1] [$inst getName] \
    [expr {hypot($spare_x - $x, $spare_y - $y)}]]
  return $inst
}

proc pick_spare {role type x y} {
  set candidates [nearest_free_spares $::cells $type $x $y $::taken]
  if {![llength $candidates]} {
    fail "no free $type spare for $role"
  }
  return [take_spare $role [lindex [lindex $candidates 0] 1] $x $y]
}

# Return a cluster's free spares of a type
proc cluster_free {cluster type} {
  set free {}
  dict for {name record} $::cells {
    lassign $record spare_cluster spare_type number inst
    if {$spare_cluster == $cluster && $spare_type eq $type && $name ni $::taken} {
      lappend free $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free]
}

proc pick_bit_gates {role x y needs_count} {
  set clusters {}
  dict for {cluster centre} $::centres {
    lassign $centre centre_x centre_y
    lappend clusters [list [expr {hypot($centre_x - $x, $centre_y - $y)}] $cluster]
  }
  foreach item [lsort -real -index 0 $clusters] {
    set cluster [lindex $item 1]
    set inverters [cluster_free $cluster inv]
    set and_or [cluster_free $cluster ao22]
    set and_or_invert [cluster_free $cluster aoi21]
    if {[llength $and_or] && [llength $inverters] >= $needs_count} {
      set gates [list type ao22 gate [take_spare "$role next" [lindex $and_or 0] $x $y]]
    } elseif {[llength $and_or_invert] && [llength $inverters] >= 1 + $needs_count} {
      set gates [list type aoi21 gate [take_spare "$role next" [lindex $and_or_invert 0] $x $y] \
        output [take_spare "$role output" [lindex $inverters 0] $x $y]]
      set inverters [lrange $inverters 1 end]
    } else {
      continue
    }
    if {$needs_count} {
      dict set gates count [take_spare "$role count" [lindex $inverters 0] $x $y]
    }
    return $gates
  }
  fail "no cluster holds the gates for $role"
}

proc inst_centre {name} {
  return [box_centre [$::block findInst $name]]
}

set form {}
dict for {counter point} $change_points {
  switch [dict get $point form] {
    select {
      lassign [inst_centre [lindex [dict get $point registers] 0]] x y
      dict set form $counter restart [pick_spare "$counter restart" oai21 $x $y]
    }
    or {
      set order {}
      dict for {bit record} [dict get $point bits] {
        lappend order [list $bit [point_slack [dict get $record register]/D]]
      }
      foreach item [lsort -real -index 1 $order] {
        set bit [lindex $item 0]
        set record [dict get $point bits $bit]
        lassign [inst_centre [dict get $record register]] x y
        dict set form $counter bits $bit [pick_bit_gates "$counter\[$bit\]" $x $y \
          [expr {[dict get $record count] eq ""}]]
      }
      lassign [inst_centre [dict get $point enable_gate]] x y
      dict set form $counter restart [pick_spare "$counter restart" nor2 $x $y]
      lassign [box_centre [dict get $form $counter restart]] x y
      dict set form $counter out_of_reset [pick_spare "$counter reset" inv $x $y]
    }
  }
}

# Report the spares and their distances before wiring
set report [open $results/$design.rpt w]
set needed {}
foreach pick $picks {
  dict incr needed [lindex $pick 1]
}
set clusters [dict size $centres]
puts $report "spares_needed [join [lmap {type count} $needed {string cat $type " " $count}] {, }]"
puts $report "spare_clusters $clusters, each with the tie-low cell and [join [lmap {type cell count} $::flow::spares(mix) {string cat $type " " $count}] {, }]"
puts $report [format "%-28s %-6s %-20s %s" role type spare "distance (um)"]
foreach pick $picks {
  lassign $pick role type name distance
  puts $report [format "%-28s %-6s %-20s %s" $role $type $name [um $distance]]
}
close $report
puts "change: [llength $picks] spares, [join [lmap {type count} $needed {string cat $type " " $count}] {, }]"

# Free a spare's inputs from its cluster's tie net
proc free_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "net $name could not be made"
  }
  lappend ::changed_nets $net
  return $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name not found"
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
    lappend ::changed_nets [$iterm getNet]
    $iterm disconnect
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $net
  }
  lappend ::changed_nets $net
}

# Start the incremental route, so that the router keeps every other net's routes
set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)
foreach {layer adjustment} $::flow::route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set changed_nets {}
set used_spares {}
foreach pick $picks {
  set inst [$block findInst [lindex $pick 2]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend changed_nets [$iterm getNet]
    }
  }
  free_spare $inst
  lappend used_spares [$inst getName]
}

# Wire the select form
# The AO32 of bit 0 takes (restart, reset, count; Q, hold enable), where restart = OAI21(clear
# terms; Q) = clear | ~Q. Outside reset, bit 0 then becomes the count in a clearing clock and
# Q ^ count otherwise, and every other bit keeps its clear to 0.
proc wire_select {counter point} {
  set gate [$::block findInst [dict get $point data_gate]]
  set restart [dict get $::form $counter restart]
  set restart_net [new_net eco_${counter}_restart]
  lassign [dict get $point clear_terms] term_a term_b
  set clear_slack [expr {min([point_slack $term_a], [point_slack $term_b])}]
  foreach {pin name} [order_pins oai21 [list [list $term_a [point_slack $term_a]] [list $term_b [point_slack $term_b]]]] {
    connect_pin $restart $pin [find_net $name]
  }
  connect_pin $restart B [find_net [dict get $point q]]
  connect_pin $restart Y $restart_net

  set reset [dict get $point reset]
  set count [dict get $point count]
  set inputs [list [list restart $clear_slack] [list $reset [point_slack $reset]] [list $count [point_slack $count]]]
  set q_net [find_net [dict get $point q]]
  set hold_net [find_net [dict get $point hold_enable]]
  foreach pin {A1 A2 A3 B1 B2} {
    set iterm [$gate findITerm $pin]
    lappend ::changed_nets [$iterm getNet]
    $iterm disconnect
  }
  foreach {pin name} [order_pins ao32 $inputs] {
    connect_pin $gate $pin [expr {$name eq "restart" ? $restart_net : [find_net $name]}]
  }
  connect_pin $gate B1 $q_net
  connect_pin $gate B2 $hold_net
}

# Wire the or form
# restart = NOR2(~reset, enable) = clear & ~reset, since the enable is ~clear & ~reset; each bit's
# next state becomes AO22(restart, count; old, old) or ~AOI21(restart, count; old), that is
# old | (restart & count).
proc wire_or {counter point} {
  set restart [dict get $::form $counter restart]
  set out_of_reset [dict get $::form $counter out_of_reset]
  set reset [dict get $point reset]
  set enable [dict get $point enable]
  set reset_inverted_net [new_net eco_${counter}_in_reset]
  set restart_net [new_net eco_${counter}_restart]
  connect_pin $out_of_reset A [find_net $reset]
  connect_pin $out_of_reset Y $reset_inverted_net
  foreach {pin name} [order_pins nor2 [list [list in_reset [point_slack $reset]] [list $enable [point_slack $enable]]]] {
    connect_pin $restart $pin [expr {$name eq "in_reset" ? $reset_inverted_net : [find_net $name]}]
  }
  connect_pin $restart Y $restart_net
  set restart_slack [point_slack $enable]

  dict for {bit record} [dict get $point bits] {
    set register [$::block findInst [dict get $record register]]
    set old_net [find_net [dict get $record data]]
    set gates [dict get $::form $counter bits $bit]
    set gate [dict get $gates gate]
    set next_net [new_net eco_${counter}_${bit}_next]
    if {[dict get $record count] ne ""} {
      set count_net [find_net [dict get $record count]]
      set count_slack [point_slack [dict get $record count]]
    } else {
      set count_net [new_net eco_${counter}_${bit}_count]
      connect_pin [dict get $gates count] A [find_net [dict get $record count_inverted]]
      connect_pin [dict get $gates count] Y $count_net
      set count_slack [point_slack [dict get $record count_inverted]]
    }
    set type [dict get $gates type]
    foreach {pin name} [order_pins $type [list [list restart $restart_slack] [list count $count_slack]]] {
      connect_pin $gate $pin [expr {$name eq "restart" ? $restart_net : $count_net}]
    }
    if {$type eq "ao22"} {
      connect_pin $gate B1 $old_net
      connect_pin $gate B2 $old_net
      connect_pin $gate Y $next_net
    } else {
      set inverted_net [new_net eco_${counter}_${bit}_next_n]
      connect_pin $gate B $old_net
      connect_pin $gate Y $inverted_net
      connect_pin [dict get $gates output] A $inverted_net
      connect_pin [dict get $gates output] Y $next_net
    }
    connect_pin $register D $next_net
  }
}

dict for {counter point} $change_points {
  wire_[dict get $point form] $counter $point
}

# Move the release bit to its tie-high cell
# The tie-low cell takes the tie-high cell's unread net, so that both cells stay connected as in
# release 1.1.
set bit_path "$::change::settings(revision_hierarchy)\\\[$::change::settings(revision_bit)\\\]"
set high [$block findInst $bit_path.u_tie_high]
set low [$block findInst $bit_path.u_tie_low]
if {$high eq "NULL" || $low eq "NULL"} {
  fail "revision bit $::change::settings(revision_bit): tie cells $bit_path.u_tie_high and u_tie_low not found"
}
set bit_net [[$low findITerm L] getNet]
set spare_net [[$high findITerm H] getNet]
if {$bit_net eq "NULL" || $spare_net eq "NULL"} {
  fail "revision bit $::change::settings(revision_bit) is not wired as in release 1.1"
}
foreach object [list $high $low $bit_net $spare_net] {
  $object setDoNotTouch 0
}
[$low findITerm L] disconnect
[$high findITerm H] disconnect
[$high findITerm H] connect $bit_net
[$low findITerm L] connect $spare_net
lappend changed_nets $bit_net $spare_net
puts "change: release bit $::change::settings(revision_bit) now driven by [$high getName]"

# Route the changed nets again
set changed_nets [lsort -unique $changed_nets]
set wire_before {}
foreach net $changed_nets {
  dict set wire_before [$net getName] [wire_by_layer $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental -congestion_report_file $results/change_congestion.rpt
detailed_route -bottom_routing_layer $::flow::route(bottom_layer) -top_routing_layer $::flow::route(top_layer) \
  -droute_time_limit $::flow::route(retry_time_limit) -output_drc $results/change_route_drc.rpt -verbose 1

# Keep the used spares, tie nets and release pair from repair again
foreach name $used_spares {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_c*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach object [list $high $low $bit_net $spare_net] {
  $object setDoNotTouch 1
}

# Check the changed design
check_legal
check_supplies
report_violations $results/${design}_drc.rpt $results/$design.rpt

# Write the change list: spares, nets and wire by layer
set file [open $results/used_spares.txt w]
puts $file "# Spare cells used by the release 1.2 change, as the change stage picked them"
foreach name [lsort $used_spares] {
  puts $file $name
}
close $file
set report [open $results/$design.rpt a]
puts $report "spares_used [llength $used_spares]"
puts $report "nets_changed [llength $changed_nets]"
set added {}
foreach net $changed_nets {
  set before [dict get $wire_before [$net getName]]
  set after [wire_by_layer $net]
  set columns {}
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old_run [expr {[dict exists $before $layer] ? [dict get $before $layer] : 0.0}]
    set new_run [expr {[dict exists $after $layer] ? [dict get $after $layer] : 0.0}]
    dict set added $layer [expr {([dict exists $added $layer] ? [dict get $added $layer] : 0.0) + $new_run - $old_run}]
    lappend columns [format "%s %.2f to %.2f" $layer $old_run $new_run]
  }
  puts $report "net [$net getName]: [join $columns {, }]"
}
foreach layer [lsort [dict keys $added]] {
  puts $report [format "wire_added_%s_um %.2f" $layer [dict get $added $layer]]
}
close $report

# Save the changed design
write_stage $results $design
