# Endpoint slacks as the route stage reads them

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/checks.tcl

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "correlation: $name is not given"
  }
  return $::env($name)
}

# Check the inputs
set output [input CORRELATION_OUT]
foreach name {PLATFORM_DIR SDC_FILE INPUT_DB} {
  if {![file readable [input $name]]} {
    fail "correlation: $name [input $name] not found"
  }
}
puts "correlation: flow view of $::env(INPUT_DB) with $::env(SDC_FILE)"

# Read the design as the route stage has it, scan enable free
set corners {slow fast}
set ::clock_tree_built 1
source $root/flow/setup.tcl

# Take the wires as a stage of the flow reads them: extracted (the route stage's end), from global
# routes (the clock stage and the route stage's first repair) or from placement
set estimate [expr {[info exists ::env(CORRELATION_ESTIMATE)] ? $::env(CORRELATION_ESTIMATE) : "extracted"}]
switch $estimate {
  extracted {
    puts "correlation: extracting the routed wires"
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  global {
    puts "correlation: routing globally and estimating the wires from the routes"
    set_routing_layers -signal $::flow::setup(signal_layers) -clock $::flow::setup(clock_layers)
    foreach {layer adjustment} $::flow::route(layer_adjustments) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $::flow::route(congestion_iterations) -allow_congestion
    estimate_parasitics -global_routing
  }
  placement {
    puts "correlation: estimating the wires from placement"
    estimate_parasitics -placement
  }
  default {
    fail "correlation: CORRELATION_ESTIMATE is $estimate, not extracted, global or placement"
  }
}

# Write the worst path to each endpoint, per corner and side
proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return -
  }
  return [get_name $clock]
}

proc cell_name {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_property $pin instance] ref_name]
}

set file [open $output.part w]
puts $file [join {corner side endpoint slack_ps startpoint launch capture end_cell start_cell} \t]
foreach corner $corners {
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000000 \
      -endpoint_path_count 1]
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
}
close $file
file rename -force $output.part $output
puts "correlation: wrote $output"
