# Hold cells on the worst setup paths

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/checks.tcl

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "hold_cells: $name is not given"
  }
  return $::env($name)
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc instance_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return -
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [format %.2f [lindex $sorted $middle]]
  }
  return [format %.2f [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]]
}

# Check the inputs
set platform [input PLATFORM_DIR]
set layout [input HOLD_LAYOUT]
set parasitics [input HOLD_SPEF]
set constraints [input SDC_FILE]
set corner [input HOLD_CORNER]
set output [input HOLD_OUT]
if {![dict exists $::flow::setup(corner_process) $corner] || $corner eq "typical"} {
  fail "hold_cells: HOLD_CORNER is $corner, not slow or fast"
}
set process [dict get $::flow::setup(corner_process) $corner]
set inputs [list $layout $parasitics $constraints]
if {$corner eq "fast"} {
  set endpoint_file [input HOLD_ENDPOINTS]
  lappend inputs $endpoint_file
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "hold_cells: $file not found"
  }
}
if {![file isdirectory [file dirname [file normalize $output]]]} {
  fail "hold_cells: no folder for $output"
}

# Take the stage netlists in the order the flow writes them
set stages {}
if {[info exists ::env(HOLD_STAGES)]} {
  foreach pair $::env(HOLD_STAGES) {
    if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $pair -> stage netlist]} {
      fail "hold_cells: HOLD_STAGES entry $pair is not stage=netlist"
    }
    if {![file readable $netlist]} {
      fail "hold_cells: $netlist not found"
    }
    if {[dict exists $stages $stage]} {
      fail "hold_cells: stage $stage is listed twice"
    }
    lappend stages $stage $netlist
  }
}
set last_stage "routed repair"
puts "hold_cells: $layout, $parasitics, $constraints at $process"

# Read the libraries of the corner in the flow's order
suppress_message STA 1212
foreach vt $::flow::setup(vts) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      fail "hold_cells: no $group $vt library at $process in $platform"
    }
    read_liberty [lindex $matches 0]
  }
}
foreach macro $::flow::setup(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and its parasitics
if {[file extension $layout] eq ".odb"} {
  fail "hold_cells: $layout is a database, give the final DEF"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::flow::setup(vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::flow::setup(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $layout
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
  puts "hold_cells: late derate 1.05 on cells and nets, from the constraints"
} else {
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
  puts "hold_cells: late derate 1.05 on cells and nets, added here"
}

# Group a path by its start and end, as the worst path report does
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

# List the hold cells on a path with the delay each adds
# A cell's delay runs from the arrival at its input to the arrival at the next pin on the path,
# so it holds the cell and the net that the cell drives.
proc hold_cells_on {path_end} {
  set points [get_property $path_end points]
  set found {}
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set pin [[lindex $points $index] pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set master [get_property [$pin instance] ref_name]
    if {![string match $::flow::setup(hold_cells) $master] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {$index + 2 >= $count} {
      fail "hold_cells: hold cell [get_full_name [$pin instance]] ends the path to [get_full_name [$path_end pin]]"
    }
    set output_pin [[lindex $points $index+1] pin]
    if {[$output_pin is_top_level_port] || [$output_pin instance] ne [$pin instance]} {
      fail "hold_cells: no output of [get_full_name [$pin instance]] follows its input on a path"
    }
    set delay [expr {[[lindex $points $index+2] arrival] - [[lindex $points $index] arrival]}]
    lappend found [list [get_full_name [$pin instance]] $master [ps $delay]]
  }
  return $found
}

# Return the clock arrival at a pin in ps, late or early
proc clock_arrival {pin min_max edge} {
  set time [get_property $pin arrival_${min_max}_$edge]
  if {![string is double -strict $time]} {
    fail "hold_cells: no $min_max clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Walk back from a clock pin through the clock network to its port
# Returns the port, the cells from the port down, each with its master and the delay from its input
# to the next pin down (cell and driven net), and the output pins of those cells with their edges.
# Clock gates pass on their clock input.
proc clock_cells {clock_pin min_max} {
  set cells {}
  set outputs {}
  set pin $clock_pin
  set edge rise
  set below_arrival [clock_arrival $pin $min_max $edge]
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      fail "hold_cells: no net on the clock pin [get_full_name $pin]"
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports] == 1} {
      return [list [get_full_name [lindex $ports 0]] [lreverse $cells] [lreverse $outputs]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "hold_cells: [llength $drivers] drivers on the clock net [get_full_name $net]"
    }
    lappend outputs [list [lindex $drivers 0] $edge]
    set instance [[lindex $drivers 0] instance]
    set master [get_property $instance ref_name]
    if {[regexp {^(INV|CKINV)} $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } elseif {![regexp {^(BUF|CKBUF|HB|ICG)} $master]} {
      fail "hold_cells: clock cell [get_full_name $instance] is a $master"
    }
    set clock_inputs {}
    foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
      if {[sta::is_clock $candidate]} {
        lappend clock_inputs $candidate
      }
    }
    if {[llength $clock_inputs] != 1} {
      fail "hold_cells: [llength $clock_inputs] clock inputs on [get_full_name $instance]"
    }
    set pin [lindex $clock_inputs 0]
    set arrival [clock_arrival $pin $min_max $edge]
    lappend cells [list [get_full_name $instance] $master [format %.2f [expr {$below_arrival - $arrival}]]]
    set below_arrival $arrival
  }
  fail "hold_cells: the clock path to [get_full_name $clock_pin] does not reach a port"
}

proc format_cells {cells} {
  if {[llength $cells] == 0} {
    return -
  }
  return [join [lmap cell $cells {join $cell :}] ,]
}

proc delay_sum {cells} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [lindex $cell end]}]
  }
  return [format %.2f $total]
}

# Time hold to one endpoint
proc hold_record {endpoint} {
  set path_ends [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $path_ends] == 0} {
    fail "hold_cells: no hold path to [get_full_name $endpoint]"
  }
  set path_end [lindex $path_ends 0]
  set cells [hold_cells_on $path_end]
  set slack [ps [$path_end slack]]
  return [dict create slack $slack start [get_full_name [get_property $path_end startpoint]] cells $cells \
    without [format %.2f [expr {$slack - [delay_sum $cells]}]]]
}

# Find an endpoint by its full name
proc find_endpoint {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $name]
  }
  if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
    fail "hold_cells: endpoint $name not found"
  }
  return [lindex $found 0]
}

# Collect the setup paths at the slow corner, or the endpoints that the slow run listed
set records {}
if {$corner eq "slow"} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] < 100} {
    fail "hold_cells: [llength $path_ends] setup paths found, 100 wanted"
  }
  set ranked [lsort -real -index 0 [lmap path_end $path_ends {list [$path_end slack] $path_end}]]

  # Read each setup path before any other search, which frees its path ends
  set rank 0
  foreach pair [lrange $ranked 0 99] {
    set path_end [lindex $pair 1]
    incr rank
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set group [path_group $start $end]
    if {$group eq ""} {
      fail "hold_cells: path $rank, [get_full_name $start] -> [get_full_name $end], fits no group"
    }
    set record [dict create rank $rank slack [ps [$path_end slack]] start [get_full_name $start] \
      end [get_full_name $end] group $group \
      launch_clock [get_name [get_property $path_end startpoint_clock]] \
      capture_clock [get_name [get_property $path_end endpoint_clock]] \
      cells [hold_cells_on $path_end]]

    # Take the launch clock pin from the path, since a macro has more than one
    set launch_pin ""
    if {![$start is_top_level_port]} {
      set path_pins [[$path_end path] pins]
      set at [lsearch -exact $path_pins $start]
      if {$at < 0 || $at + 1 >= [llength $path_pins]} {
        fail "hold_cells: no launch clock pin before [get_full_name $start]"
      }
      set launch_pin [lindex $path_pins $at+1]
      if {![sta::is_clock $launch_pin] || [$launch_pin instance] ne [$start instance]} {
        fail "hold_cells: [get_full_name $launch_pin] is not the clock pin of [get_full_name $start]"
      }
    }
    set capture_pin ""
    set capture_latency -
    if {![$end is_top_level_port]} {
      set capture_pin [get_property $path_end endpoint_clock_pin]
      if {$capture_pin eq "NULL" || $capture_pin eq ""} {
        fail "hold_cells: no capture clock pin at [get_full_name $end]"
      }
      set capture_latency [ps [$path_end target_clk_delay]]
    }
    dict set record launch_pin $launch_pin
    dict set record capture_pin $capture_pin
    dict set record capture_latency $capture_latency
    lappend records $record
  }
  puts "hold_cells: 100 setup paths read, slack from [dict get [lindex $records 0] slack] to\
    [dict get [lindex $records end] slack] ps"

  # Split the two clock paths where they part
  # Setup sees the launch clock late and the capture clock early. Pin arrivals come after every path
  # end is read, because reading them can free the path ends.
  set split {}
  foreach record $records {
    set launch_pin [dict get $record launch_pin]
    set capture_pin [dict get $record capture_pin]
    set capture_latency [dict get $record capture_latency]
    foreach key {common crpr launch_latency skew} {
      dict set record $key -
    }
    dict set record launch_tree {}
    dict set record capture_tree {}
    if {$launch_pin ne ""} {
      dict set record launch_latency [format %.2f [clock_arrival $launch_pin max rise]]
    }
    if {$capture_pin ne ""} {
      set arrival [format %.2f [clock_arrival $capture_pin min rise]]
      if {abs($arrival - $capture_latency) > 0.01} {
        fail "hold_cells: capture clock at [get_full_name $capture_pin] reads $arrival and $capture_latency ps"
      }
    }
    if {$launch_pin ne "" && $capture_pin ne ""} {
      lassign [clock_cells $launch_pin max] launch_port launch_cells launch_outputs
      lassign [clock_cells $capture_pin min] capture_port capture_cells
      set shared 0
      if {$launch_port eq $capture_port} {
        while {$shared < [llength $launch_cells] && $shared < [llength $capture_cells] && \
            [lindex $launch_cells $shared 0] eq [lindex $capture_cells $shared 0]} {
          incr shared
        }
      }
      dict set record common none
      dict set record crpr 0.00
      if {$shared > 0} {
        lassign [lindex $launch_outputs $shared-1] common_pin common_edge
        dict set record common [lindex $launch_cells $shared-1 0]
        dict set record crpr [format %.2f [expr {[clock_arrival $common_pin max $common_edge] - \
          [clock_arrival $common_pin min $common_edge]}]]
      }
      dict set record skew [format %.2f [expr {$capture_latency - [dict get $record launch_latency]}]]
      dict set record launch_tree [lrange $launch_cells $shared end]
      dict set record capture_tree [lrange $capture_cells $shared end]
    }
    lappend split $record
  }
  set records $split
} else {
  set stream [open $endpoint_file]
  set header {}
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      foreach column {rank setup_slack_ps endpoint group} {
        if {$column ni $header} {
          fail "hold_cells: $endpoint_file has no column $column"
        }
      }
      continue
    }
    if {[llength $fields] != [llength $header]} {
      fail "hold_cells: $endpoint_file has a line of [llength $fields] fields, not [llength $header]"
    }
    set row [dict create]
    foreach column $header value $fields {
      dict set row $column $value
    }
    lappend records [dict create rank [dict get $row rank] slack [dict get $row setup_slack_ps] \
      end [dict get $row endpoint] group [dict get $row group]]
  }
  close $stream
  if {[llength $records] == 0} {
    fail "hold_cells: $endpoint_file lists no endpoint"
  }
  puts "hold_cells: [llength $records] endpoints from $endpoint_file"
}

# Time hold to each endpoint at this corner
set timed {}
foreach record $records {
  set hold [hold_record [find_endpoint [dict get $record end]]]
  dict for {key value} $hold {
    dict set record hold_$key $value
  }
  lappend timed $record
  if {[llength $timed] % 25 == 0} {
    puts "hold_cells: hold timed to [llength $timed] of [llength $records] endpoints"
  }
}
set records $timed

# Find the stage that inserted each hold cell in the earliest netlist that holds it
set wanted {}
foreach record $records {
  foreach key {cells hold_cells} {
    if {[dict exists $record $key]} {
      foreach cell [dict get $record $key] {
        dict set wanted [lindex $cell 0] $last_stage
      }
    }
  }
}
set unplaced [dict keys $wanted]
foreach {stage netlist} $stages {
  set stream [open $netlist]
  set instances 0
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\($} $line -> name] || \
        [regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s+\(\.} $line -> name]} {
      incr instances
      dict set names $name 1
    }
  }
  close $stream
  if {$instances == 0} {
    fail "hold_cells: no instance read from $netlist"
  }
  set still {}
  foreach name $unplaced {
    if {[dict exists $names $name]} {
      dict set wanted $name $stage
    } else {
      lappend still $name
    }
  }
  puts "hold_cells: $stage netlist of $instances instances holds [expr {[llength $unplaced] - [llength $still]}]\
    of the [llength $unplaced] hold cells left"
  set unplaced $still
  unset names
}

proc with_stage {cells} {
  return [lmap cell $cells {linsert $cell 2 [dict get $::wanted [lindex $cell 0]]}]
}

# Write the table
set stream [open $output w]
puts $stream "# Hold cells ($::flow::setup(hold_cells)) at $process: $layout, $parasitics"
if {$corner eq "slow"} {
  puts $stream "# The 100 worst setup paths, one per endpoint, then the worst hold path to each endpoint."
  puts $stream "# Cells read name:master:stage:delay, the delay in ps from the cell's input to the next pin on\
    the path (cell and driven net). Clock cells are those below the point where the launch and\
    capture clock paths part, from the port where they share none. Skew is capture latency less launch\
    latency, with the launch clock late and the capture clock early, and crpr_ps is the part of that\
    late and early split on the shared clock path that the check gives back."
} else {
  puts $stream "# The worst hold path to each endpoint of $endpoint_file, whose rank, setup slack and\
    group this table repeats."
  puts $stream "# Cells read name:master:stage:delay, the delay in ps from the cell's input to the next pin on\
    the path (cell and driven net)."
}
puts $stream "# hold_without_cells_ps is an estimate: the hold slack less the delays of the hold cells on\
  the hold path. It takes out their cell delays and the nets they drive and keeps the wires into them, with\
  slews and loads unchanged."
set columns {rank setup_slack_ps startpoint endpoint launch_clock capture_clock group setup_hold_cells
  setup_hold_count setup_hold_delay_ps launch_latency_ps capture_latency_ps skew_ps clock_common crpr_ps
  launch_clock_cells capture_clock_cells}
if {$corner eq "fast"} {
  set columns {rank setup_slack_ps endpoint group}
}
lappend columns hold_slack_ps hold_startpoint hold_cells hold_count hold_delay_ps hold_without_cells_ps
puts $stream [join $columns "\t"]
foreach record $records {
  set hold_cells [with_stage [dict get $record hold_cells]]
  set row [list [dict get $record rank] [dict get $record slack]]
  if {$corner eq "slow"} {
    set cells [with_stage [dict get $record cells]]
    lappend row [dict get $record start] [dict get $record end] [dict get $record launch_clock] \
      [dict get $record capture_clock] [dict get $record group] [format_cells $cells] [llength $cells] \
      [delay_sum $cells] [dict get $record launch_latency] [dict get $record capture_latency] \
      [dict get $record skew] [dict get $record common] [dict get $record crpr] \
      [format_cells [dict get $record launch_tree]] [format_cells [dict get $record capture_tree]]
  } else {
    lappend row [dict get $record end] [dict get $record group]
  }
  lappend row [dict get $record hold_slack] [dict get $record hold_start] [format_cells $hold_cells] \
    [llength $hold_cells] [delay_sum $hold_cells] [dict get $record hold_without]
  puts $stream [join $row "\t"]
}
close $stream
puts "hold_cells: [llength $records] rows in $output"

# Summarize by path group
proc members_of {group} {
  set members {}
  foreach record $::records {
    if {[dict get $record group] eq $group} {
      lappend members $record
    }
  }
  return $members
}

set groups [lsort -unique [lmap record $records {dict get $record group}]]
if {$corner eq "slow"} {
  puts [format "%-12s %5s %10s %10s %12s %12s %12s %10s" group paths "with hold" "hold cells" "delay ps" \
    "min setup" "median setup" "median skew"]
  foreach group $groups {
    set members [members_of $group]
    set carrying 0
    set cells 0
    set delay 0.0
    set slacks {}
    set skews {}
    foreach record $members {
      set count [llength [dict get $record cells]]
      if {$count > 0} {
        incr carrying
      }
      incr cells $count
      set delay [expr {$delay + [delay_sum [dict get $record cells]]}]
      lappend slacks [dict get $record slack]
      if {[dict get $record skew] ne "-"} {
        lappend skews [dict get $record skew]
      }
    }
    puts [format "%-12s %5d %10d %10d %12.2f %12.2f %12s %10s" $group [llength $members] $carrying $cells $delay \
      [tcl::mathfunc::min {*}$slacks] [median $slacks] [median $skews]]
  }
} else {
  puts [format "%-12s %5s %10s %10s %12s %12s %16s" group paths "with hold" "hold cells" "delay ps" \
    "min hold" "min without"]
  foreach group $groups {
    set members [members_of $group]
    set carrying 0
    set cells 0
    set delay 0.0
    foreach record $members {
      set count [llength [dict get $record hold_cells]]
      if {$count > 0} {
        incr carrying
      }
      incr cells $count
      set delay [expr {$delay + [delay_sum [dict get $record hold_cells]]}]
    }
    puts [format "%-12s %5d %10d %10d %12.2f %12.2f %16.2f" $group [llength $members] $carrying $cells $delay \
      [tcl::mathfunc::min {*}[lmap record $members {dict get $record hold_slack}]] \
      [tcl::mathfunc::min {*}[lmap record $members {dict get $record hold_without}]]]
  }
}

# Summarize by inserting stage
set sides {hold_cells "hold paths"}
if {$corner eq "slow"} {
  set sides [linsert $sides 0 cells "setup paths"]
}
puts [format "%-14s %-12s %8s %8s %12s" stage side cells distinct "delay ps"]
foreach stage [concat [dict keys $stages] [list $last_stage]] {
  foreach {key side} $sides {
    set count 0
    set distinct {}
    set delay 0.0
    foreach record $records {
      foreach cell [dict get $record $key] {
        if {[dict get $wanted [lindex $cell 0]] eq $stage} {
          incr count
          dict set distinct [lindex $cell 0] 1
          set delay [expr {$delay + [lindex $cell end]}]
        }
      }
    }
    puts [format "%-14s %-12s %8d %8d %12.2f" $stage $side $count [dict size $distinct] $delay]
  }
}
puts "hold_cells: done"
