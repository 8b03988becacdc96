# Scan shift hold after the hold cell trim

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set results $::env(RESULTS_DIR)
set margins $::flow::trim(hold_margins)

# Hold the scan enable at 1 again, as the shift constraints do
set_case_analysis 1 [get_ports $::flow::scan(enable)]

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return -
  }
  return [get_name $clock]
}

# Group a check by its start and end, as the correlation script does
proc check_group {path_end} {
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  if {[get_property $end is_port]} {
    return output_port
  }
  set end_name [get_full_name $end]
  if {[string match */SE $end_name]} {
    return scan_enable
  }
  if {[string match */SI $end_name]} {
    return scan_input
  }
  if {[get_property [get_property $end instance] ref_name] in $::flow::setup(macros)} {
    return macro_input
  }
  if {[get_property $start is_port]} {
    return input_port
  }
  if {[get_property [get_property $start instance] ref_name] in $::flow::setup(macros)} {
    return macro_output
  }
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  if {$launch ne "-" && $capture ne "-" && $launch ne $capture} {
    return crossing
  }
  return register
}

# Read the endpoints under their margin in the input design, where given
# A layout may enter the trim with endpoints under their margins. These pass if the trim left them
# no lower than they were.
set base [dict create]
if {[info exists ::env(TRIM_SHIFT_BASE)] && $::env(TRIM_SHIFT_BASE) ne ""} {
  set stream [open $::env(TRIM_SHIFT_BASE)]
  set rows [lrange [split [string trimright [read $stream]] \n] 1 end]
  close $stream
  foreach row $rows {
    lassign [split $row \t] corner end group slack
    dict set base $corner $end $slack
  }
  puts "shift: [llength $rows] endpoints under their margins before the trim, from $::env(TRIM_SHIFT_BASE)"
}

# Time shift hold on extracted wires, per endpoint
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set lines {}
set below [list [join {corner endpoint group slack_ps} \t]]
set failures {}
foreach corner $corners {
  set worst [dict create]
  set path_ends [find_timing_paths -corner $corner -path_delay min -group_path_count 100000000 \
    -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    fail "shift: no hold paths timed at $corner"
  }
  foreach path_end $path_ends {
    set group [check_group $path_end]
    set slack [get_property $path_end slack]
    set end [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack $end]
    }
    if {$slack >= [dict get $margins $group]} {
      continue
    }
    lappend below [join [list $corner $end $group [format %.3f $slack]] \t]
    if {[dict exists $base $corner $end] && $slack >= [dict get $base $corner $end] - $::flow::trim(tolerance)} {
      continue
    }
    lappend failures [format "%s %s %.1f ps under its margin of %.1f ps at %s" $corner $group $slack \
      [dict get $margins $group] $end]
  }
  dict for {group margin} $margins {
    if {![dict exists $worst $group]} {
      continue
    }
    lassign [dict get $worst $group] slack end
    lappend lines [format "shift_%s_%s_hold_wns_ps %.1f" $corner $group $slack]
    puts [format "shift: %s %s worst hold %.1f ps, margin %.1f ps (%s)" $corner $group $slack $margin $end]
  }
}

# Report
dict for {group margin} $margins {
  lappend lines "${group}_hold_margin_ps $margin"
}
lappend lines "shift_below_margin [expr {[llength $below] - 1}]" "shift_failures [llength $failures]"
set report [open $results/trim_shift.rpt w]
puts $report [join $lines \n]
close $report
set stream [open $results/trim_shift_below.tsv w]
puts $stream [join $below \n]
close $stream

# Only record the endpoints under their margins when reading the design before the trim, and
# otherwise stop on any that the trim left lower than before
if {[info exists ::env(TRIM_SHIFT_RECORD)] && $::env(TRIM_SHIFT_RECORD) ne ""} {
  puts "shift: [expr {[llength $below] - 1}] endpoints under their margins before the trim"
} elseif {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "shift: $failure"
  }
  fail "shift: [llength $failures] endpoints under their hold margin"
} elseif {[dict size $base] > 0} {
  puts "shift: [expr {[llength $below] - 1}] endpoints under their margin, none lower than before the trim"
} else {
  puts "shift: every endpoint keeps its margin"
}
