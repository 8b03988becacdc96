# Worst setup paths at SS, and the macro clock gates

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/checks.tcl

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "worst_paths: $name is not given"
  }
  return $::env($name)
}

proc ps {seconds} {
  return [format %+.2f [expr {$seconds * 1e12}]]
}

proc instance_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# Check the inputs
set platform [input PLATFORM_DIR]
set layout [input WORST_LAYOUT]
set parasitics [input WORST_SPEF]
set constraints [input SDC_FILE]
foreach file [list $layout $parasitics $constraints] {
  if {![file readable $file]} {
    fail "worst_paths: $file not found"
  }
}
set process [dict get $::flow::setup(corner_process) slow]
puts "worst_paths: $layout, $parasitics, $constraints at $process"

# Read the slow libraries in the flow's order
suppress_message STA 1212
foreach vt $::flow::setup(vts) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      fail "worst_paths: no $group $vt library at $process in $platform"
    }
    read_liberty [lindex $matches 0]
  }
}
foreach macro $::flow::setup(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and its parasitics
# Take the final DEF by default, because the router's database has a newer schema than OpenROAD reads.
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::flow::setup(vts) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::flow::setup(macros) {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
}
if {[info exists ::env(WORST_EDIT)] && $::env(WORST_EDIT) ne ""} {
  puts "worst_paths: with the edit $::env(WORST_EDIT)"
  source $::env(WORST_EDIT)
}
read_spef $parasitics

# Read the constraints with the clock tree in place
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $constraints]
fail_on_unmatched_constraints $sdc_log

# Apply the 5% late derate that sign-off uses, unless the constraints already set it
set sdc_copy [file tempfile sdc_name .sdc]
close $sdc_copy
write_sdc -no_timestamp $sdc_name
set sdc_copy [open $sdc_name]
set written [read $sdc_copy]
close $sdc_copy
file delete $sdc_name
set derates {}
foreach line [split $written "\n"] {
  if {[regexp {^set_timing_derate\s+(-cell_delay\s+|-net_delay\s+)?-late\s+([0-9.]+)$} $line -> kind value]} {
    lappend derates [string trim $kind] $value
  }
}
set derated 1
foreach kind {-cell_delay -net_delay} {
  set value [expr {[dict exists $derates $kind] ? [dict get $derates $kind] : \
    ([dict exists $derates {}] ? [dict get $derates {}] : 1.0)}]
  if {abs($value - 1.05) > 1e-6} {
    set derated 0
  }
}
if {$derated} {
  puts "worst_paths: late derate 1.05 on cells and nets, from the constraints"
} else {
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
  puts "worst_paths: late derate 1.05 on cells and nets, added here"
}

# Group a path by its start and end
# A path that touches a port is a port path. The decode loop holds the front group's state, the
# window selects and the lines it counts, the delta base and the strip state, and a loop path
# must start and end there. A crossbar path starts or ends in either crossbar stage. Any other
# path between two units is "other", and a register outside the units is an error.
set loop_pattern {^u_decode\.(front_|g_full\.(after_|second_allowed)|lines_(requested|loaded)\[|window_|delta_base\[|strip\[)}
set crossbar_pattern {^u_gather\.u_crossbar\.}
set unit_pattern {^u_(fetch|fill|connectivity|decode|issue|gather|output|axi|registers|core_reset_sync|axi_reset_sync)\.}

proc path_group {start end} {
  foreach pin [list $start $end] {
    if {![$pin is_top_level_port] && ![regexp $::unit_pattern [instance_name $pin]]} {
      return ""
    }
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return ports
  }
  set from [instance_name $start]
  set to [instance_name $end]
  if {[regexp $::loop_pattern $from] && [regexp $::loop_pattern $to]} {
    return "decode loop"
  }
  if {[regexp $::crossbar_pattern $from] || [regexp $::crossbar_pattern $to]} {
    return crossbar
  }
  return other
}

# List the ten worst setup paths
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  fail "worst_paths: no setup path found"
}
set unclassified 0
puts [format "%-4s %-9s %-12s %s" rank "slack ps" group "start -> end"]
set rank 0
foreach path_end [lrange $ends 0 9] {
  incr rank
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set group [path_group $start $end]
  if {$group eq ""} {
    set group unclassified
    incr unclassified
  }
  puts [format "%-4d %-9s %-12s %s -> %s" $rank [ps [$path_end slack]] $group \
    [get_full_name $start] [get_full_name $end]]
}

if {$unclassified > 0} {
  fail "worst_paths: $unclassified of the listed paths fit no group"
}

# Find the decode loop's own worst path
set loop_cells {}
foreach cell [all_registers -cells] {
  if {[regexp $loop_pattern [get_full_name $cell]]} {
    lappend loop_cells $cell
  }
}
if {[llength $loop_cells] == 0} {
  fail "worst_paths: no decode loop register found"
}
set loop_ends [find_timing_paths -path_delay max -from $loop_cells -to $loop_cells -group_path_count 1 \
  -sort_by_slack]
if {[llength $loop_ends] == 0} {
  fail "worst_paths: no path between decode loop registers"
}
set loop_end [lindex $loop_ends 0]
puts [format "decode loop: %s ps, %s -> %s (%d registers)" [ps [$loop_end slack]] \
  [get_full_name [get_property $loop_end startpoint]] [get_full_name [get_property $loop_end endpoint]] \
  [llength $loop_cells]]

# List each position bank's worst setup path into its data register and onward from it
# Bank 7 is the farthest from the crossbar's second stage, and every bank must keep latency 6.
set bank_words {}
foreach cell [all_registers -cells] {
  if {[regexp {^u_gather\.u_banks\.g_bank\\?\[([0-9]+)\\?\]\.word} [get_full_name $cell] -> bank]} {
    dict lappend bank_words $bank $cell
  }
}
if {[dict size $bank_words] != 16} {
  fail "worst_paths: data registers found for [dict size $bank_words] position banks, not 16"
}
puts [format "%-6s %-10s %-10s %s" bank "read ps" "onward ps" "onward end"]
foreach bank [lsort -integer [dict keys $bank_words]] {
  set words [dict get $bank_words $bank]

  # Read both paths from their reports, since the path objects of a macro's arcs crash the timer
  with_output_to_variable read_text [list report_checks -to $words -path_delay max]
  with_output_to_variable onward_text [list report_checks -from $words -path_delay max]
  if {![regexp {([-0-9.]+)\s+slack} $read_text -> read_slack]
      || ![regexp {([-0-9.]+)\s+slack} $onward_text -> onward_slack]
      || ![regexp {Endpoint: (\S+)} $onward_text -> onward_end]} {
    fail "worst_paths: no setup path into or out of bank $bank's data register"
  }
  puts [format "%-6d %+-10.2f %+-10.2f %s" $bank $read_slack $onward_slack $onward_end]
}

# List each macro clock pin's gate, the gate's enable path and the clock at the pin
# Every pin must hang on a buffer of its own behind a clock gate.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

puts [format "%-50s %-9s %-8s %-8s %s" "macro clock pin" "slack ps" "clock ps" "slew ps" "gate enable from"]
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $::flow::cts(macro_clock_pins) {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    set label [string map {\\ {}} [$inst getName]]/$name
    set buffer [net_driver [$iterm getNet]]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      fail "worst_paths: $label is not driven by a clock buffer"
    }
    set gate [net_driver [[$buffer findITerm A] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      fail "worst_paths: the buffer of $label is not driven by a clock gate"
    }
    # Read the enable path from its report, since the path's own properties crash on a gate check
    set enable [get_pins [$gate getName]/ENA]
    with_output_to_variable text [list report_checks -to $enable -path_delay max]
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
      fail "worst_paths: no setup path into [$gate getName]/ENA"
    }
    set pin [get_pins [$inst getName]/$name]
    puts [format "%-50s %+-9.2f %-8.1f %-8.1f %s" $label $slack \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max] $start]
    incr gated
  }
}
if {$gated == 0} {
  fail "worst_paths: no macro clock pin found"
}

puts "worst_paths: done"
