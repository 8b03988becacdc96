# Release 1.2 change timing at its points

set corners {slow fast}
set ::clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]
source $eco_dir/settings.tcl
source $eco_dir/change_points.tcl
set mode $::env(CHANGE_MODE)
set stage $::env(CHANGE_WHEN)
set table $::env(CHANGE_TIMING)

# Hold the scan enable as the mode's constraints do
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports $::flow::scan(enable)]

# Find the points on the base, or read those found there
if {[info exists ::env(CHANGE_FIND)]} {
  set points [find_change_points]
  set file [open $::env(CHANGE_POINTS) w]
  puts $file "# Points of the change, found by query on release 1.1's final database"
  puts $file [list set change_points $points]
  close $file
} else {
  source $::env(CHANGE_POINTS)
  set points $change_points
}

# Time the layout on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Report the worst slacks through a pin or net at both corners
proc worst_slack {object corner delay} {
  set paths [find_timing_paths -through $object -corner $corner -path_delay $delay]
  if {[llength $paths] == 0} {
    return untimed
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc report_point {file kind name object} {
  set figures {}
  foreach {corner delay} {slow max fast max slow min fast min} {
    lappend figures [worst_slack $object $corner $delay]
  }
  puts $file [join [concat [list $::stage $::mode $kind $name] $figures] \t]
  puts [format "change: %s %s %-6s %-60s setup SS %s FF %s, hold SS %s FF %s" $::stage $::mode $kind $name {*}$figures]
}

# Report each register input that changes and each net that gets a load
set file [open $table w]
puts $file [join {when mode kind point setup_ss_ps setup_ff_ps hold_ss_ps hold_ff_ps} \t]
set nets {}
dict for {counter point} $points {
  foreach register [dict get $point registers] {
    report_point $file register_input $register/D [get_pins $register/D]
  }
  dict for {net kind} [dict get $point loads] {
    dict set nets $net $kind
  }
}
dict for {net kind} $nets {
  set found [get_nets -quiet $net]
  if {[llength $found] != 1} {
    fail "net $net not found"
  }
  report_point $file net_$kind $net $found
}
close $file

# Report the block's worst slacks, and each point before and after the change
report_corner_slacks $::env(RESULTS_DIR)/timing_${stage}_${mode}.rpt
if {[info exists ::env(CHANGE_TIMING_BEFORE)]} {
  set before {}
  set file [open $::env(CHANGE_TIMING_BEFORE)]
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    set fields [split $line \t]
    dict set before [lindex $fields 3] [lrange $fields 4 end]
  }
  close $file
  set file [open $table]
  set lines [lrange [split [string trim [read $file]] \n] 1 end]
  close $file
  set report [open $::env(CHANGE_SUMMARY) w]
  puts $report [format "%-16s %-48s %-27s %s" "" "" "setup SS, FF (ps)" "hold SS, FF (ps)"]
  puts $report [format "%-16s %-48s %-13s %-13s %-13s %s" kind point before after before after]
  foreach line $lines {
    lassign [split $line \t] when line_mode kind point setup_ss setup_ff hold_ss hold_ff
    if {![dict exists $before $point]} {
      fail "point $point has no figures from before the change"
    }
    lassign [dict get $before $point] old_setup_ss old_setup_ff old_hold_ss old_hold_ff
    puts $report [format "%-16s %-48s %-13s %-13s %-13s %s" $kind [string map {\\ {}} $point] \
      "$old_setup_ss, $old_setup_ff" "$setup_ss, $setup_ff" "$old_hold_ss, $old_hold_ff" "$hold_ss, $hold_ff"]
  }
  close $report
}
