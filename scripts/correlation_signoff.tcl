# Endpoint slacks as sign-off reads them, one corner

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/checks.tcl

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "correlation: $name is not given"
  }
  return $::env($name)
}

# Check the inputs
set platform [input PLATFORM_DIR]
set layout [input CORRELATION_LAYOUT]
set parasitics [input CORRELATION_SPEF]
set constraints [input SDC_FILE]
set corner [input CORRELATION_CORNER]
set output [input CORRELATION_OUT]
if {$corner ni {slow fast}} {
  fail "correlation: CORRELATION_CORNER is $corner, not slow or fast"
}
foreach file [list $layout $parasitics $constraints] {
  if {![file readable $file]} {
    fail "correlation: $file not found"
  }
}
set process [dict get $::flow::setup(corner_process) $corner]
puts "correlation: sign-off view of $layout, $parasitics, $constraints at $process"

# Read the corner's libraries in the flow's order
suppress_message STA 1212
foreach vt $::flow::setup(vts) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      fail "correlation: no $group $vt library at $process in $platform"
    }
    read_liberty [lindex $matches 0]
  }
}
foreach macro $::flow::setup(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and its parasitics
puts "correlation: reading the layout"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::flow::setup(vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::flow::setup(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $layout
puts "correlation: reading the parasitics"
read_spef $parasitics

# Read the constraints with the clock tree in place, scan enable held as they set it
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $constraints]
fail_on_unmatched_constraints $sdc_log

# Read the parasitics again, as sign-off does after its constraints
# The port budgets ask for arrivals while the constraints are read, and the timer then keeps
# each net's reduced model, which a later set_load would not reach.
read_spef $parasitics

# Apply sign-off's 5% derates on cells and nets, unless the constraints already set them
set sdc_copy [file tempfile sdc_name .sdc]
close $sdc_copy
write_sdc -no_timestamp $sdc_name
set sdc_copy [open $sdc_name]
set written [read $sdc_copy]
close $sdc_copy
file delete $sdc_name
set derates {}
foreach line [split $written "\n"] {
  if {[regexp {^set_timing_derate\s+(-cell_delay\s+|-net_delay\s+)?(-early|-late)\s+([0-9.]+)$} $line -> kind edge value]} {
    dict set derates $edge [string trim $kind] $value
  }
}
foreach {edge wanted} {-early 0.95 -late 1.05} {
  foreach kind {-cell_delay -net_delay} {
    set value 1.0
    if {[dict exists $derates $edge $kind]} {
      set value [dict get $derates $edge $kind]
    } elseif {[dict exists $derates $edge {}]} {
      set value [dict get $derates $edge {}]
    }
    if {abs($value - $wanted) > 1e-6} {
      set_timing_derate $edge $kind $wanted
      puts "correlation: derate $edge $kind $wanted added here"
    }
  }
}

# Check recovery, removal and clock gating as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the worst path to each endpoint, per side
puts "correlation: timing every endpoint at $process"
proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return -
  }
  return [get_name $clock]
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

set file [open $output.part w]
puts $file [join {corner side endpoint slack_ps startpoint launch capture end_cell start_cell} \t]
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    close $file
    fail "correlation: no $side path at $corner"
  }
  foreach path_end $ends {
    set end [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    puts $file [join [list $corner $side [get_full_name $end] [format %.3f [expr {[$path_end slack] * 1e12}]] \
      [get_full_name $start] [clock_name [get_property $path_end startpoint_clock]] \
      [clock_name [get_property $path_end endpoint_clock]] [cell_name $end] [cell_name $start]] \t]
  }
  puts "correlation: $corner $side, [llength $ends] endpoints"
}
close $file
file rename -force $output.part $output
puts "correlation: wrote $output"
