# Hold cells and what sets their hold need

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/checks.tcl
set started [clock seconds]

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "hold_need: $name is not given"
  }
  return $::env($name)
}

proc progress {message} {
  puts [format "hold_need: %4d s, %s" [expr {[clock seconds] - $::started}] $message]
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc unescaped {name} {
  return [string map {\\ ""} $name]
}

# Check the inputs
set platform [input PLATFORM_DIR]
set layout [input NEED_LAYOUT]
set parasitics [input NEED_SPEF]
set constraints [input SDC_FILE]
set corner [input NEED_CORNER]
set output [input NEED_OUT]
if {$corner ni {slow fast}} {
  fail "hold_need: NEED_CORNER is $corner, not slow or fast"
}
set process [dict get $::flow::setup(corner_process) $corner]
if {[file extension $layout] eq ".odb"} {
  fail "hold_need: $layout is a database, give the final DEF"
}
foreach file [list $layout $parasitics $constraints] {
  if {![file readable $file] || ![file isfile $file]} {
    fail "hold_need: $file not found"
  }
}
if {![file isdirectory [file dirname [file normalize $output]]]} {
  fail "hold_need: no folder for $output"
}

# Take the stage netlists in the order the flow writes them
set stages {}
foreach pair [input NEED_STAGES] {
  if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $pair -> stage netlist]} {
    fail "hold_need: NEED_STAGES entry $pair is not stage=netlist"
  }
  if {$stage eq "later"} {
    fail "hold_need: stage name later is kept for cells that no netlist holds"
  }
  if {![file readable $netlist]} {
    fail "hold_need: $netlist not found"
  }
  if {[dict exists $stages $stage]} {
    fail "hold_need: stage $stage is listed twice"
  }
  dict set stages $stage $netlist
}
progress "$layout, $parasitics, $constraints at $process"

# Read the libraries of the corner in the flow's order
suppress_message STA 1212
foreach vt $::flow::setup(vts) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      fail "hold_need: no $group $vt library at $process in $platform"
    }
    read_liberty [lindex $matches 0]
  }
}
foreach macro $::flow::setup(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and its parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::flow::setup(vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::flow::setup(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $layout
progress "layout read"
read_spef $parasitics
progress "parasitics read"

# Read the constraints with the clock tree in place
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $constraints]
fail_on_unmatched_constraints $sdc_log
progress "design read"

# List the hold cells with their pins and areas
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells [dict create]
set hold_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $::flow::setup(hold_cells) [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || $instance eq ""} {
    fail "hold_need: hold cell $name is not in the timing graph"
  }
  set inputs [get_pins -of_objects $instance -filter "direction == input"]
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    fail "hold_need: hold cell $name has [llength $inputs] inputs and [llength $outputs] outputs"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  dict set cells $name [dict create master [$master getName] area [format %.4f $area] \
    input [lindex $inputs 0] output [lindex $outputs 0] stage later]
  dict set hold_pins [lindex $inputs 0] [list $name input]
  dict set hold_pins [lindex $outputs 0] [list $name output]
}
if {[dict size $cells] == 0} {
  fail "hold_need: no $::flow::setup(hold_cells) cell in $layout"
}
progress "[dict size $cells] hold cells"

# Find the stage that inserted each hold cell in the earliest netlist that holds it
set unplaced [dict create]
foreach name [dict keys $cells] {
  dict set unplaced [unescaped $name] $name
}
dict for {stage netlist} $stages {
  set stream [open $netlist]
  set instances 0
  set found 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\($} $line -> name] || \
        [regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s+\(\.} $line -> name]} {
      incr instances
      set name [unescaped $name]
      if {[dict exists $unplaced $name]} {
        dict set cells [dict get $unplaced $name] stage $stage
        dict unset unplaced $name
        incr found
      }
    }
  }
  close $stream
  if {$instances == 0} {
    fail "hold_need: no instance read from $netlist"
  }
  progress "$stage netlist of $instances instances holds $found hold cells first"
}
progress "[dict size $unplaced] hold cells in no stage netlist, counted as later"

# Collect each hold cell's fanout endpoints
# The cones go through constants too, so that a cell on the scan enable tree finds its SE pins. A
# cell in a clock tree gets no cone, since its fanout would run on through the registers.
set clock_cells 0
dict for {name cell} $cells {
  set ends {}
  set clock [sta::is_clock [dict get $cell output]]
  if {$clock} {
    incr clock_cells
  } else {
    foreach pin [get_fanout -from [dict get $cell output] -endpoints_only -flat -trace_arcs all] {
      lappend ends [get_full_name $pin]
    }
  }
  dict set cells $name cone $ends
  dict set cells $name clock $clock
}
progress "fanout cones read, $clock_cells hold cells in clock trees"

# Class a hold check by its start and end
# A scan chain's first flop takes scan_in at SI, which counts as a scan port here, not as a
# shift path between flops.
proc check_class {start end launch capture} {
  if {[$end is_top_level_port]} {
    return output_port
  }
  set end_name [get_full_name $end]
  if {[string match */SE $end_name]} {
    return scan_enable
  }
  if {[string match */SI $end_name] && ![$start is_top_level_port]} {
    return scan_input
  }
  set master [get_property [$end instance] ref_name]
  if {$master eq [lindex $::flow::macros(banks) 0]} {
    return macro_input_bank
  }
  if {$master eq [lindex $::flow::macros(connectivity) 0]} {
    return macro_input_connectivity
  }
  if {[$start is_top_level_port]} {
    if {[string match scan_* [get_full_name $start]]} {
      return input_port_scan
    }
    return input_port_functional
  }
  if {[get_property [$start instance] ref_name] in $::flow::setup(macros)} {
    return macro_output
  }
  if {$launch ne "-" && $capture ne "-" && $launch ne $capture} {
    return crossing
  }
  return register
}

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return -
  }
  return [get_name $clock]
}

# List the hold cells on a path, each with its input-to-output delay
proc hold_cells_on {path_end} {
  set points [get_property $path_end points]
  set found {}
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if {[dict exists $::hold_pins $pin]} {
      lassign [dict get $::hold_pins $pin] name role
      if {$role eq "input"} {
        set previous [list $name [$point arrival]]
      } else {
        if {[lindex $previous 0] ne $name} {
          fail "hold_need: no input of $name ahead of its output on the path to\
            [get_full_name [$path_end pin]]"
        }
        lappend found [list $name [ps [expr {[$point arrival] - [lindex $previous 1]}]]]
        set previous ""
      }
    }
  }
  return $found
}

# Time hold to every endpoint
set path_ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $path_ends] == 0} {
  fail "hold_need: no hold path found"
}
progress "[llength $path_ends] hold paths found"

# Read every path before any other search, which frees the path ends
set endpoints [dict create]
set walked 0
foreach path_end $path_ends {
  set end [get_property $path_end endpoint]
  set name [get_full_name $end]
  set slack [$path_end slack]
  if {![string is double -strict $slack]} {
    fail "hold_need: no hold slack at $name"
  }
  if {[dict exists $endpoints $name]} {
    if {$slack >= [dict get $endpoints $name slack]} {
      continue
    }
  }
  set start [get_property $path_end startpoint]
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  dict set endpoints $name [dict create pin $end slack $slack start [get_full_name $start] \
    start_port [$start is_top_level_port] launch_clock $launch capture_clock $capture \
    class [check_class $start $end $launch $capture] cells [hold_cells_on $path_end]]
  if {[incr walked] % 5000 == 0} {
    progress "$walked hold paths read"
  }
}
unset path_ends
progress "[dict size $endpoints] endpoints timed"

# Note the hold cells on each endpoint's worst path
dict for {name cell} $cells {
  dict set cells $name paths [dict create]
}
dict for {end record} $endpoints {
  foreach pair [dict get $record cells] {
    lassign $pair name delay
    dict set cells $name paths $end [list [ps [dict get $record slack]] $delay yes]
  }
}

# Time the worst path through each hold cell to every other endpoint in its fanout
set queries 0
dict for {name cell} $cells {
  foreach end [dict get $cell cone] {
    if {![dict exists $endpoints $end] || [dict exists $cell paths $end]} {
      continue
    }
    set through [find_timing_paths -path_delay min -through [dict get $cell output] \
      -to [dict get $endpoints $end pin] -group_path_count 1 -endpoint_path_count 1]
    if {[incr queries] % 1000 == 0} {
      progress "$queries paths through hold cells off their endpoints' worst paths timed"
    }
    if {[llength $through] == 0} {
      continue
    }
    set path_end [lindex $through 0]
    set delay ""
    foreach pair [hold_cells_on $path_end] {
      if {[lindex $pair 0] eq $name} {
        set delay [lindex $pair 1]
      }
    }
    if {$delay eq ""} {
      fail "hold_need: the path through $name to $end leaves it out"
    }
    dict set cells $name paths $end [list [ps [$path_end slack]] $delay no]
  }
}
progress "$queries paths through hold cells off their endpoints' worst paths timed"

# Take each hold cell's endpoint as the worst endpoint that a timed path through it reaches
set untimed 0
set off_path 0
set served [dict create]
dict for {end record} $endpoints {
  if {[llength [dict get $record cells]] > 0} {
    dict set served $end 1
  }
}
dict for {name cell} $cells {
  set worst ""
  dict for {end path} [dict get $cell paths] {
    if {$worst eq "" || [dict get $endpoints $end slack] < [dict get $endpoints $worst slack]} {
      set worst $end
    }
  }
  dict set cells $name endpoint $worst
  if {$worst eq ""} {
    incr untimed
  } else {
    dict set served $worst 1
    if {[lindex [dict get $cell paths $worst] 2] eq "no"} {
      incr off_path
    }
  }
}
progress "$off_path hold cells off their endpoint's worst path, $untimed on no timed hold path"
progress "[dict size $served] endpoints served by hold cells"

# Read a full hold report with expanded clock paths into lines of kind, name, mark, delay and time
# Every line must match a known form, so that a format change stops the run.
set number {(-?[0-9]+\.[0-9]+)}
set line_forms [list \
  edge "^\\s*$number\\s+$number\\s+clock (\\S+) \\((rise|fall) edge\\)$" \
  source "^\\s*$number\\s+$number\\s+clock source latency$" \
  port "^\\s*$number\\s+$number\\s+(\\^|v) (\\S+) \\((in|out)\\)$" \
  pin "^\\s*$number\\s+$number\\s+(\\^|v) (\\S+) \\((\\S+)\\)$" \
  input_delay "^\\s*$number\\s+$number\\s+(?:(\\^|v) )?input external delay$" \
  output_delay "^\\s*$number\\s+$number\\s+output external delay$" \
  uncertainty "^\\s*$number\\s+$number\\s+(?:inter-clock|clock) uncertainty$" \
  crpr "^\\s*$number\\s+$number\\s+clock reconvergence pessimism$" \
  library_hold "^\\s*$number\\s+$number\\s+library hold time$" \
  arrival "^\\s*$number\\s+data arrival time$" \
  required "^\\s*$number\\s+data required time$" \
  slack "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)$"]

proc report_lines {text end} {
  set section header
  set launch {}
  set capture {}
  set totals [dict create]
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {$section eq "header"} {
      if {[regexp {^(Startpoint|Endpoint|Path Group): } $line] || [regexp {^\s+\(.*\)$} $line] || \
          [regexp {^Path Type: min$} $line] || [regexp {^\s+Delay\s+Time\s+Description$} $line] || \
          [regexp {^-+$} $line]} {
        continue
      }
    }
    if {$section eq "summary" && [regexp {^-+$} $line]} {
      continue
    }
    set kind ""
    foreach {form pattern} $::line_forms {
      if {[regexp -- $pattern $line -> first second third fourth]} {
        set kind $form
        break
      }
    }
    switch -- $kind {
      "" {
        fail "hold_need: unread line in the report to $end: $line"
      }
      edge - source - input_delay - output_delay - uncertainty - crpr - library_hold {
        set row [list $kind [expr {$kind eq "edge" ? $third : ""}] "" $first $second]
      }
      port - pin {
        set row [list $kind $fourth $third $first $second]
      }
      arrival - required - slack {
        set row [list $kind "" "" "" $first]
      }
    }
    switch -- $section {
      header {
        if {$kind ne "edge"} {
          fail "hold_need: the report to $end does not open on a launch clock edge: $line"
        }
        set section launch
        lappend launch $row
      }
      launch {
        if {$kind eq "arrival"} {
          dict set totals launch_arrival $first
          set section between
        } else {
          lappend launch $row
        }
      }
      between {
        if {$kind ne "edge"} {
          fail "hold_need: no capture clock edge after the data arrival in the report to $end: $line"
        }
        set section capture
        lappend capture $row
      }
      capture {
        if {$kind eq "required"} {
          dict set totals capture_required $first
          set section summary
        } else {
          lappend capture $row
        }
      }
      summary {
        # The summary lists the arrival time negated, as it is subtracted
        if {$kind ni {arrival required slack}} {
          fail "hold_need: unexpected line after the required time in the report to $end: $line"
        }
        dict set totals $kind [expr {$kind eq "arrival" ? -$first : $first}]
      }
    }
  }
  foreach key {launch_arrival capture_required arrival required slack} {
    if {![dict exists $totals $key]} {
      fail "hold_need: the report to $end has no $key line"
    }
  }
  return [list $launch $capture $totals]
}

proc find_rows {rows kind} {
  return [lsearch -all -index 0 -exact $rows $kind]
}

proc only_row {rows kind end} {
  set found [find_rows $rows $kind]
  if {[llength $found] != 1} {
    fail "hold_need: [llength $found] $kind lines in the report to $end"
  }
  return [lindex $rows [lindex $found 0]]
}

# Split the hold need of one endpoint's worst path into its parts
proc hold_need {end record text} {
  lassign [report_lines $text $end] launch capture totals
  set start [dict get $record start]

  # Read the launch side
  lassign [lindex $launch 0] kind launch_clock - - launch_edge
  if {$launch_clock ne [dict get $record launch_clock]} {
    fail "hold_need: the report to $end launches on $launch_clock, the path on [dict get $record launch_clock]"
  }
  set at [lsearch -exact -index 1 $launch $start]
  if {$at < 2} {
    fail "hold_need: no clock ahead of the start $start in the report to $end"
  }
  set port_delay -
  if {[dict get $record start_port]} {
    lassign [lindex $launch $at-1] kind - - port_delay launch_arrival
    if {$kind ne "input_delay"} {
      fail "hold_need: no input external delay ahead of $start in the report to $end"
    }
    lassign [lindex $launch $at-2] kind launch_pin launch_mark - launch_time
  } else {
    lassign [lindex $launch $at-1] kind launch_pin launch_mark - launch_time
    set launch_arrival $launch_time
  }
  if {$kind eq "source"} {
    set launch_pin -
    set launch_mark -
  } elseif {$kind ne "pin"} {
    fail "hold_need: no launch clock pin ahead of $start in the report to $end"
  }
  set last [lindex $launch end]
  if {[lindex $last 0] ni {pin port} || [lindex $last 1] ne $end} {
    fail "hold_need: the report's data path ends at [lindex $last 1], not $end"
  }
  set data_arrival [dict get $totals launch_arrival]

  # Check that each hold cell on the path shows in the report
  set reported [lmap row [lrange $launch $at end] {lindex $row 1}]
  foreach pair [dict get $record cells] {
    set name [lindex $pair 0]
    if {[get_full_name [dict get $::cells $name output]] ni $reported} {
      fail "hold_need: hold cell $name is not on the report's path to $end"
    }
  }

  # Read the capture side
  lassign [lindex $capture 0] kind capture_clock - - capture_edge
  if {$capture_clock ne [dict get $record capture_clock] && [dict get $record capture_clock] ne "-"} {
    fail "hold_need: the report to $end captures on $capture_clock, the path on [dict get $record capture_clock]"
  }
  set pins [find_rows $capture pin]
  if {[llength $pins] == 0} {
    fail "hold_need: no capture clock pin in the report to $end"
  }
  lassign [lindex $capture [lindex $pins end]] - capture_pin capture_mark - capture_arrival
  set uncertainty [lindex [only_row $capture uncertainty $end] 3]
  set crpr [expr {-[lindex [only_row $capture crpr $end] 3]}]
  set library_hold -
  if {[dict get $record class] eq "output_port"} {
    set port_delay [expr {-[lindex [only_row $capture output_delay $end] 3]}]
  } else {
    set library_hold [lindex [only_row $capture library_hold $end] 3]
  }
  set required [dict get $totals capture_required]

  # Check the sums against the report and the path
  foreach {key value} [list arrival $data_arrival required $required] {
    if {abs([dict get $totals $key] - $value) > 0.002} {
      fail "hold_need: the report to $end gives two $key times"
    }
  }
  set slack [dict get $totals slack]
  if {abs($data_arrival - $required - $slack) > 0.003} {
    fail "hold_need: arrival less required is not the slack in the report to $end"
  }
  if {abs($slack - [ps [dict get $record slack]]) > 0.01} {
    fail "hold_need: the report to $end gives slack $slack ps, the path [ps [dict get $record slack]] ps"
  }

  set hold_delay 0.0
  foreach pair [dict get $record cells] {
    set hold_delay [expr {$hold_delay + [lindex $pair 1]}]
  }
  set data_delay [expr {$data_arrival - $launch_arrival}]
  return [dict create launch_pin $launch_pin launch_mark $launch_mark \
    launch_arrival $launch_arrival launch_latency [expr {$launch_time - $launch_edge}] \
    capture_pin $capture_pin capture_mark $capture_mark capture_arrival $capture_arrival \
    capture_latency [expr {$capture_arrival - $capture_edge}] \
    skew [expr {$capture_arrival - $launch_arrival}] crpr $crpr library_hold $library_hold \
    uncertainty $uncertainty port_delay $port_delay data_delay $data_delay hold_delay $hold_delay \
    data_without [expr {$data_delay - $hold_delay}]]
}

# Report the worst hold path to each served endpoint and split its need
set done 0
foreach end [dict keys $served] {
  set record [dict get $endpoints $end]
  sta::redirect_string_begin
  set code [catch {report_checks -path_delay min -to [dict get $record pin] -format full_clock_expanded \
    -digits 3 -no_line_splits} message]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "hold_need: report_checks to $end: $message"
  }
  dict set endpoints $end need [hold_need $end $record $text]
  if {[incr done] % 1000 == 0} {
    progress "$done of [dict size $served] hold reports read"
  }
}
progress "$done hold reports read"

# Return the clock arrival at a pin in ps, early or late, from the clock's own edge
# Pin arrivals come in the constraints' unit (ps), clock edges in seconds.
proc clock_latency {name mark min_max clock} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "hold_need: clock pin $name not found"
  }
  set edge [expr {$mark eq "v" ? "fall" : "rise"}]
  set time [get_property $pin arrival_${min_max}_$edge]
  if {![string is double -strict $time]} {
    fail "hold_need: no $min_max clock arrival at $name"
  }
  return [expr {$time - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
}

# Find the side, early or late, on which the pin's arrival gives the report's latency
# The hold check takes the launch clock early and a register's capture clock late, but an output
# port's reference pin early, so the side is read rather than assumed.
proc clock_side {end side} {
  set record [dict get $::endpoints $end]
  set need [dict get $record need]
  set name [dict get $need ${side}_pin]
  foreach min_max {min max} {
    set latency [clock_latency $name [dict get $need ${side}_mark] $min_max [dict get $record ${side}_clock]]
    if {abs($latency - [dict get $need ${side}_latency]) <= 0.01} {
      return $min_max
    }
    lappend readings [format %.3f $latency]
  }
  fail "hold_need: $side clock at $name reads [join $readings { and }] ps early and late,\
    [dict get $need ${side}_latency] ps in the report to $end"
}

# Check that the pins' derated clock arrivals agree with the reports
set sides {}
foreach end [dict keys $served] {
  set need [dict get $endpoints $end need]
  foreach side {launch capture} {
    dict set need ${side}_side -
    if {[dict get $need ${side}_pin] ne "-"} {
      dict set need ${side}_side [clock_side $end $side]
      dict incr sides "$side [dict get $need ${side}_side]"
    }
  }
  dict set endpoints $end need $need
}
progress "derated clock arrivals agree with the reports, [join [lmap {key count} $sides {string cat $count " " $key}] {, }]"

# Time the clocks again without derates
# The derates' cost on the two clock paths is the derated capture latency above its underated value
# plus the derated launch latency below its own. The part outside the shared clock path is that cost
# less the CRPR credit.
unset_timing_derate
foreach end [dict keys $served] {
  set record [dict get $endpoints $end]
  set need [dict get $record need]
  set penalty 0.0
  foreach side {launch capture} sign {-1 1} {
    set latency [dict get $need ${side}_latency]
    set underated $latency
    if {[dict get $need ${side}_pin] ne "-"} {
      set underated [clock_latency [dict get $need ${side}_pin] [dict get $need ${side}_mark] \
        [dict get $need ${side}_side] [dict get $record ${side}_clock]]
    }
    dict set need ${side}_underated $underated
    set penalty [expr {$penalty + $sign * ($latency - $underated)}]
  }
  dict set need derate_penalty $penalty
  dict set need derate_outside [expr {$penalty - [dict get $need crpr]}]
  dict set endpoints $end need $need
}
progress "underated clock arrivals read"

# Write the table
proc value {number} {
  if {$number eq "-" || $number eq ""} {
    return -
  }
  if {abs($number) < 0.0005} {
    return 0.000
  }
  return [format %.3f $number]
}

# Write a row in the column order, with - where a column has no value
# The fields go out as written, since expr would print 8.000 as 8.0.
proc write_row {stream row} {
  set fields {}
  foreach column $::columns {
    if {[dict exists $row $column]} {
      lappend fields [dict get $row $column]
    } else {
      lappend fields -
    }
  }
  puts $stream [join $fields "\t"]
}

set columns {record name master area_um2 stage endpoint class slack_ps delay_ps on_worst_path through_slack_ps
  without_ps fanout_endpoints off_worst_paths startpoint launch_clock capture_clock hold_cells launch_pin launch_side
  launch_arrival_ps capture_pin capture_side capture_arrival_ps capture_minus_launch_ps crpr_ps
  launch_latency_ps launch_underated_ps capture_latency_ps capture_underated_ps derate_penalty_ps
  derate_outside_ps library_hold_ps uncertainty_ps port_min_delay_ps data_delay_ps hold_cell_delay_ps
  data_delay_without_ps}
set stream [open $output w]
puts $stream "# corner $corner"
puts $stream "# stages [dict keys $stages] later"
puts $stream "# Hold at $process: $layout, $parasitics, $constraints"
puts $stream "# cell rows: every $::flow::setup(hold_cells) cell. Its endpoint is the worst endpoint in its\
  fanout that a timed hold path through the cell reaches. delay_ps runs from the arrival at the cell's input\
  to the arrival at its output on that endpoint's worst hold path or, where that path leaves the cell out\
  (on_worst_path no), on the worst hold path through the cell to it, whose slack is through_slack_ps.\
  off_worst_paths lists every fanout endpoint whose worst path leaves the cell out as\
  endpoint:through_slack:delay. A cell on no timed hold path is classed clock_tree where it drives a clock,\
  scan_enable where its fanout ends only at SE pins, and untimed otherwise."
puts $stream "# without_ps is an estimate of the endpoint's hold without the cell: the lower of its slack and the\
  through slack less the cell's delay. The nets that the removal would join are not extracted again."
puts $stream "# endpoint rows: every timed hold endpoint, with its worst hold path's hold cells as name:delay.\
  The need columns are filled for the endpoints that hold cells serve."
puts $stream "# Launch arrival is at the start's clock pin, or the input's reference pin plus its external delay.\
  crpr_ps is the credit the check gives back. The sides say whether the check took each clock early (min)\
  or late (max). derate_penalty_ps is the derated capture latency less its underated value plus the underated\
  launch latency less its derated value, with the underated latencies timed again without derates, and\
  derate_outside_ps is that less crpr_ps, an estimate of the derates' cost outside the shared clock path. port_min_delay_ps is the\
  input's or output's minimum external delay."
puts $stream [join $columns "\t"]
dict for {name cell} $cells {
  set row [dict create record cell name $name master [dict get $cell master] area_um2 [dict get $cell area] \
    stage [dict get $cell stage] fanout_endpoints [dict size [dict get $cell paths]] on_worst_path untimed]
  set end [dict get $cell endpoint]
  if {$end ne ""} {
    lassign [dict get $cell paths $end] through delay on_path
    set slack [ps [dict get $endpoints $end slack]]
    dict set row endpoint $end
    dict set row class [dict get $endpoints $end class]
    dict set row slack_ps $slack
    dict set row delay_ps $delay
    dict set row on_worst_path $on_path
    dict set row through_slack_ps $through
    dict set row without_ps [value [expr {min($slack, $through - $delay)}]]
  } elseif {[dict get $cell clock]} {
    dict set row class clock_tree
  } elseif {[llength [dict get $cell cone]] > 0 && \
      [llength [lsearch -all -not -glob [dict get $cell cone] */SE]] == 0} {
    dict set row class scan_enable
  } else {
    dict set row class untimed
  }
  set others {}
  dict for {other path} [dict get $cell paths] {
    lassign $path through delay on_path
    if {$on_path eq "no"} {
      lappend others $other:$through:$delay
    }
  }
  if {[llength $others] > 0} {
    dict set row off_worst_paths [join $others ,]
  }
  write_row $stream $row
}
dict for {end record} $endpoints {
  set hold_cells [join [lmap pair [dict get $record cells] {join $pair :}] ,]
  set row [dict create record endpoint name $end endpoint $end class [dict get $record class] \
    slack_ps [ps [dict get $record slack]] startpoint [dict get $record start] \
    launch_clock [dict get $record launch_clock] capture_clock [dict get $record capture_clock] \
    hold_cells [expr {$hold_cells eq "" ? "-" : $hold_cells}]]
  if {[dict exists $record need]} {
    set need [dict get $record need]
    foreach {column key} {launch_pin launch_pin launch_side launch_side capture_pin capture_pin
        capture_side capture_side} {
      dict set row $column [dict get $need $key]
    }
    foreach {column key} {launch_arrival_ps launch_arrival capture_arrival_ps capture_arrival
        capture_minus_launch_ps skew crpr_ps crpr launch_latency_ps launch_latency
        launch_underated_ps launch_underated capture_latency_ps capture_latency
        capture_underated_ps capture_underated derate_penalty_ps derate_penalty
        derate_outside_ps derate_outside library_hold_ps library_hold uncertainty_ps uncertainty
        port_min_delay_ps port_delay data_delay_ps data_delay hold_cell_delay_ps hold_delay
        data_delay_without_ps data_without} {
      dict set row $column [value [dict get $need $key]]
    }
  }
  write_row $stream $row
}
puts $stream "# end, [dict size $cells] hold cells and [dict size $endpoints] endpoints"
close $stream
progress "[dict size $cells] hold cells and [dict size $endpoints] endpoints in $output"
progress "done"
