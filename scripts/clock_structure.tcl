# Clock structure at one corner

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/checks.tcl

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "clock_structure: $name is not given"
  }
  return $::env($name)
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.2f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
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

proc low {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.2f [tcl::mathfunc::min {*}$values]]
}

proc high {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.2f [tcl::mathfunc::max {*}$values]]
}

proc elapsed {} {
  return [format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc progress {message} {
  puts "clock_structure: $message ([elapsed])"
}

# Check the inputs
set started [clock milliseconds]
set platform [input PLATFORM_DIR]
set layout [input CLOCKS_LAYOUT]
set parasitics [input CLOCKS_SPEF]
set constraints [input SDC_FILE]
set corner [input CLOCKS_CORNER]
set output [input CLOCKS_OUT]
if {![dict exists $::flow::setup(corner_process) $corner]} {
  fail "clock_structure: CLOCKS_CORNER is $corner, not one of [dict keys $::flow::setup(corner_process)]"
}
set process [dict get $::flow::setup(corner_process) $corner]
foreach file [list $layout $parasitics $constraints] {
  if {![file readable $file]} {
    fail "clock_structure: $file not found"
  }
}
if {[file extension $layout] ne ".def"} {
  fail "clock_structure: $layout is not a DEF, give the final DEF"
}
if {![file isdirectory [file dirname [file normalize $output]]]} {
  fail "clock_structure: no folder for $output"
}
file mkdir $output
file delete $output/corner.tsv
progress "$layout, $parasitics, $constraints at $process"

# Read the libraries of the corner in the flow's order
suppress_message STA 1212
foreach vt $::flow::setup(vts) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      fail "clock_structure: no $group $vt library at $process in $platform"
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
progress "reading the parasitics"
tee -variable spef_log [list read_spef $parasitics]
if {[regexp {\[ERROR} $spef_log]} {
  fail "clock_structure: $parasitics did not read"
}

# Read the constraints with the clock tree in place
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $constraints]
fail_on_unmatched_constraints $sdc_log

# Read the parasitics again after the constraints, as sign-off does
# The port budgets time the design while the constraints are read, and the timer keeps the
# reduced nets that it made then.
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
  if {[regexp {^set_timing_derate\s+(-cell_delay\s+|-net_delay\s+)?(-early|-late)\s+([0-9.]+)$} $line -> kind side value]} {
    dict set derates $side [string trim $kind] $value
  }
}
foreach {side wanted} {-early 0.95 -late 1.05} {
  foreach kind {-cell_delay -net_delay} {
    set value 1.0
    if {[dict exists $derates $side $kind]} {
      set value [dict get $derates $side $kind]
    } elseif {[dict exists $derates $side {}]} {
      set value [dict get $derates $side {}]
    }
    if {abs($value - $wanted) > 1e-6} {
      set_timing_derate $side $kind $wanted
      puts "clock_structure: derate $side $kind $wanted added here"
    }
  }
}

# Check recovery, removal and clock gating as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {axi_clk clk}} {
  fail "clock_structure: the constraints define the clocks $clocks, not axi_clk and clk"
}
progress "constraints read, timing the design"

# Return the arrival of a pin's edge in ps, midway between early and late, and the late less the early
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "clock_structure: no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2.0}] [expr {$late - $early}]]
}

# Name the kind of a clock cell from its name, its master and the buffers above it
proc cell_kind {clock name master root_seen} {
  if {[regexp {^clk(delay|buf)_macro_} $name]} {
    return "macro chain"
  }
  if {[string match clkdelay_${clock}_* $name]} {
    return "delay chain"
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  if {[string match clkbuf_port_* $name]} {
    return "port buffer"
  }
  if {[string match BUF* $master]} {
    return [expr {$root_seen ? "tree buffer" : "root buffer"}]
  }
  return other
}

# Walk each clock's network down from its port, through buffers, inverters and clock gates
# A cell's delay runs from its input to its output, and its wire from the cell above to its input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
set sinks {}
set port_arrival {}
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock_structure: no net on the clock port $clock"
  }
  set port_pin [sta::get_port_pin [get_ports $clock]]
  lassign [arrival $port_pin rise] at_port
  dict set port_arrival $clock $at_port
  set queue [list [list [get_nets [[$bterm getNet] getName]] "" rise $at_port 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parent edge above root_seen
    foreach pin [get_pins -of_objects $net] {
      if {![$pin is_load]} {
        continue
      }
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      set port_name [get_property $pin lib_pin_name]
      set passes [expr {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && $port_name eq "CLK")}]
      lassign [arrival $pin $edge] at_input input_spread
      if {!$passes} {
        dict set sinks [get_full_name $pin] [dict create clock $clock parent $parent edge $edge \
          arrival $at_input spread $input_spread wire [expr {$at_input - $above}] pin $pin]
        continue
      }
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      if {[llength $outputs] != 1} {
        fail "clock_structure: clock cell [get_full_name $inst] has [llength $outputs] outputs"
      }
      set out [lindex $outputs 0]
      set out_edge $edge
      if {[string match INV* $master]} {
        set out_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      lassign [arrival $out $out_edge] at_output spread
      set name [get_full_name $inst]
      set kind [cell_kind $clock $name $master $root_seen]
      set master_object [[sta::sta_to_db_inst $inst] getMaster]
      dict set cells $name [dict create clock $clock master $master kind $kind parent $parent \
        input [get_full_name $pin] output [get_full_name $out] edge $out_edge \
        input_arrival $at_input arrival $at_output spread $spread \
        delay [expr {$at_output - $at_input}] wire [expr {$at_input - $above}] \
        area [expr {double([$master_object getWidth]) * [$master_object getHeight] / $dbu / $dbu}] \
        register_count 0 macro_count 0 other_count 0]
      set below [get_nets -quiet -of_objects $out]
      if {[llength $below] == 1} {
        lappend queue [list $below $name $out_edge $at_output [expr {$root_seen || $kind eq "root buffer"}]]
      }
    }
  }
}
progress "[dict size $cells] clock cells and [dict size $sinks] clock sinks found"

# Return the clock cells from the port down to a cell
proc cell_path {name} {
  if {$name eq ""} {
    return {}
  }
  if {![info exists ::path_memo($name)]} {
    set ::path_memo($name) [concat [cell_path [dict get $::cells $name parent]] [list $name]]
  }
  return $::path_memo($name)
}

# Pick the registers as sign-off does
# Rising-edge registers of each clock, macros and clock gates aside, at the midway arrival.
set macro_names $::flow::setup(macros)
set registers {}
set register_pin {}
foreach clock $clocks {
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $macro_names} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {![dict exists $sinks $pin_name] || [dict get $sinks $pin_name clock] ne $clock} {
      fail "clock_structure: register clock pin $pin_name is not on the $clock network"
    }
    set sink [dict get $sinks $pin_name]
    if {[dict get $sink edge] ne "rise"} {
      fail "clock_structure: $pin_name sees an inverted $clock"
    }
    set register [get_full_name $inst]
    dict set registers $register [dict create clock $clock pin $pin_name master [get_property $inst ref_name] \
      arrival [dict get $sink arrival] spread [dict get $sink spread] wire [dict get $sink wire] \
      path [cell_path [dict get $sink parent]]]
    dict set register_pin $register $pin_name
    incr count
  }
  if {$count == 0} {
    fail "clock_structure: no register on $clock"
  }
}

# Count the sinks below each clock cell
set other_sinks 0
dict for {pin_name sink} $sinks {
  set inst [[dict get $sink pin] instance]
  set register [get_full_name $inst]
  if {[dict exists $registers $register]} {
    set key register_count
  } elseif {[get_property $inst ref_name] in $macro_names} {
    set key macro_count
  } else {
    set key other_count
    incr other_sinks
  }
  foreach name [cell_path [dict get $sink parent]] {
    dict set cells $name $key [expr {[dict get $cells $name $key] + 1}]
  }
}
if {$other_sinks > 0} {
  progress "$other_sinks clock sinks are neither registers nor macro clock pins"
}

# Mean arrival at each clock's registers
set clock_mean {}
foreach clock $clocks {
  set times {}
  dict for {register record} $registers {
    if {[dict get $record clock] eq $clock} {
      lappend times [dict get $record arrival]
    }
  }
  dict set clock_mean $clock [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  progress [format "%s: %d registers, mean arrival %.2f ps" $clock [llength $times] [dict get $clock_mean $clock]]
}

# Write the clock cells
set kinds {"root buffer" "delay chain" "tree buffer" "clock gate" "port buffer" "macro chain" other}
set stream [open $output/cells.tsv w]
puts $stream "# Clock cells at $process: $layout, $parasitics"
puts $stream "# Arrivals are midway between early and late, in ps. wire_ps runs from the output of the cell\
  above (or the port) to the cell's input, delay_ps from its input to its output."
puts $stream [join {clock cell master kind parent input_arrival_ps arrival_ps delay_ps wire_ps area_um2 registers
  macro_pins other_sinks} \t]
dict for {name record} $cells {
  set row [list [dict get $record clock] $name [dict get $record master] [dict get $record kind]]
  lappend row [expr {[dict get $record parent] eq "" ? "port" : [dict get $record parent]}]
  foreach key {input_arrival arrival delay wire} {
    lappend row [format %.2f [dict get $record $key]]
  }
  lappend row [format %.4f [dict get $record area]]
  foreach key {register_count macro_count other_count} {
    lappend row [dict get $record $key]
  }
  puts $stream [join $row \t]
}
close $stream

# Sum each register's insertion delay by kind
# Every wire counts with the kind of the cell that it feeds, and the last wire, into the register,
# by itself, so the parts add up to the arrival.
proc stage_list {path} {
  set stages {}
  foreach name $path {
    set cell [dict get $::cells $name]
    lappend stages [join [list $name [dict get $cell master] [dict get $cell kind] [format %.2f [dict get $cell delay]] \
      [format %.2f [dict get $cell wire]]] :]
  }
  return [join $stages ,]
}

set stream [open $output/registers.tsv w]
puts $stream "# Registers at $process: rising-edge registers of each clock, macros and clock gates aside"
puts $stream "# Arrivals in ps, midway between early and late. Each kind's cells and the wires into them are\
  summed along the clock path, leaf_wire_ps runs into the register and port_ps is the arrival at the clock port."
set columns {clock register master arrival_ps buffers tree_levels gates leaf_cell port_ps leaf_wire_ps}
foreach kind $kinds {
  set label [string map {" " _} $kind]
  lappend columns ${label}_cells_ps ${label}_wires_ps ${label}_count
}
lappend columns path
puts $stream [join $columns \t]
dict for {register record} $registers {
  set path [dict get $record path]
  set sums {}
  foreach kind $kinds {
    dict set sums $kind [list 0.0 0.0 0]
  }
  set buffers 0
  set gates {}
  foreach name $path {
    set cell [dict get $cells $name]
    set kind [dict get $cell kind]
    lassign [dict get $sums $kind] cell_sum wire_sum count
    dict set sums $kind [list [expr {$cell_sum + [dict get $cell delay]}] [expr {$wire_sum + [dict get $cell wire]}] \
      [incr count]]
    if {[string match BUF* [dict get $cell master]]} {
      incr buffers
    }
    if {$kind eq "clock gate"} {
      lappend gates $name
    }
  }
  set clock [dict get $record clock]
  dict set record buffers $buffers
  dict set record tree_levels [lindex [dict get $sums "tree buffer"] 2]
  dict set record gates $gates
  dict set record sums $sums
  dict set registers $register $record
  set row [list $clock $register [dict get $record master] [format %.2f [dict get $record arrival]] $buffers \
    [dict get $record tree_levels] [expr {[llength $gates] ? [join $gates ,] : "-"}] \
    [expr {[llength $path] ? [lindex $path end] : "port"}] [format %.2f [dict get $port_arrival $clock]] \
    [format %.2f [dict get $record wire]]]
  foreach kind $kinds {
    lassign [dict get $sums $kind] cell_sum wire_sum count
    lappend row [format %.2f $cell_sum] [format %.2f $wire_sum] $count
  }
  lappend row [stage_list $path]
  puts $stream [join $row \t]
}
close $stream
progress "[dict size $registers] registers written to $output/registers.tsv"

# Summarize the arrivals and the earliest and latest registers
set stream [open $output/arrivals.tsv w]
puts $stream "# Register clock arrivals at $process in ps, midway between early and late"
puts $stream [join {clock registers mean_ps min_ps max_ps spread_ps buffers_min buffers_mean buffers_max tree_min
  tree_mean tree_max} \t]
set extremes [open $output/extremes.tsv w]
puts $extremes "# The 10 earliest and 10 latest registers of each clock at $process"
puts $extremes "# Stages run from the port down, each as cell:master:kind:delay_ps:wire_ps, the wire running into the cell."
puts $extremes [join {clock order rank register arrival_ps leaf_wire_ps stages} \t]
foreach clock $clocks {
  set ranked {}
  set buffer_counts {}
  set tree_counts {}
  dict for {register record} $registers {
    if {[dict get $record clock] eq $clock} {
      lappend ranked [list [dict get $record arrival] $register]
      lappend buffer_counts [dict get $record buffers]
      lappend tree_counts [dict get $record tree_levels]
    }
  }
  set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
  set times [lmap pair $ranked {lindex $pair 0}]
  puts $stream [join [list $clock [llength $times] [format %.2f [dict get $clock_mean $clock]] [low $times] \
    [high $times] [format %.2f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] \
    [tcl::mathfunc::min {*}$buffer_counts] [mean $buffer_counts] [tcl::mathfunc::max {*}$buffer_counts] \
    [tcl::mathfunc::min {*}$tree_counts] [mean $tree_counts] [tcl::mathfunc::max {*}$tree_counts]] \t]
  foreach order {earliest latest} picked [list [lrange $ranked 0 9] [lreverse [lrange $ranked end-9 end]]] {
    set rank 0
    foreach pair $picked {
      set record [dict get $registers [lindex $pair 1]]
      puts $extremes [join [list $clock $order [incr rank] [lindex $pair 1] [format %.2f [lindex $pair 0]] \
        [format %.2f [dict get $record wire]] [stage_list [dict get $record path]]] \t]
    }
  }
}
close $stream
close $extremes

# Split the mean insertion delay by kind
set stream [open $output/insertion.tsv w]
puts $stream "# Mean insertion delay by kind of clock cell at $process, over each clock's registers, in ps"
puts $stream "# Wires count with the kind of the cell they feed. The parts add up to the mean arrival."
puts $stream [join {clock part cells_ps wires_ps total_ps share_pct cells_per_path} \t]
foreach clock $clocks {
  set members [dict values [dict filter $registers script {register record} {
    expr {[dict get $record clock] eq $clock}
  }]]
  set count [llength $members]
  set mean_arrival [dict get $clock_mean $clock]
  set total [dict get $port_arrival $clock]
  puts $stream [join [list $clock port 0.00 [format %.2f $total] [format %.2f $total] \
    [format %.1f [expr {100.0 * $total / $mean_arrival}]] 0] \t]
  foreach kind $kinds {
    set cell_sum 0.0
    set wire_sum 0.0
    set cell_count 0
    foreach record $members {
      lassign [dict get $record sums $kind] cell_part wire_part number
      set cell_sum [expr {$cell_sum + $cell_part}]
      set wire_sum [expr {$wire_sum + $wire_part}]
      incr cell_count $number
    }
    set part [expr {($cell_sum + $wire_sum) / $count}]
    set total [expr {$total + $part}]
    puts $stream [join [list $clock $kind [format %.2f [expr {$cell_sum / $count}]] \
      [format %.2f [expr {$wire_sum / $count}]] [format %.2f $part] [format %.1f [expr {100.0 * $part / $mean_arrival}]] \
      [format %.2f [expr {double($cell_count) / $count}]]] \t]
  }
  set leaf [expr {[tcl::mathop::+ {*}[lmap record $members {dict get $record wire}]] / $count}]
  set total [expr {$total + $leaf}]
  puts $stream [join [list $clock "leaf wire" 0.00 [format %.2f $leaf] [format %.2f $leaf] \
    [format %.1f [expr {100.0 * $leaf / $mean_arrival}]] 0] \t]
  if {abs($total - $mean_arrival) > 0.01} {
    fail "clock_structure: $clock parts add up to [format %.2f $total] ps, not the mean [format %.2f $mean_arrival] ps"
  }
  puts $stream [join [list $clock total - - [format %.2f $total] 100.0 -] \t]
}
close $stream
progress "arrivals and insertion delay written"

# Find the port registers, the spare flops, and the registers that feed scan inputs and nothing else
set at_ports [port_registers]
set functional_ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {SI SE}} {
    lappend functional_ends $pin
  }
}
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  lappend functional_ends [get_pins [get_full_name $inst]/ENA]
}
set macro_insts {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in $macro_names} {
    dict set macro_insts [get_full_name $inst] $inst
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni $::flow::cts(macro_clock_pins)} {
        lappend functional_ends $pin
      }
    }
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match $::flow::scan(output)* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
lappend functional_ends {*}$functional_outputs

# Count only register clock pins as startpoints, since the search also returns inputs that
# have no fanin, such as the tied data inputs of the spare flops.
set clock_pin_register {}
dict for {register pin_name} $register_pin {
  dict set clock_pin_register $pin_name $register
}
proc launching_registers {pins} {
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $::clock_pin_register $name]} {
      dict set found [dict get $::clock_pin_register $name] 1
    }
  }
  return $found
}
set observed [launching_registers $functional_ends]

# Count the port registers that the flow's list takes in only for a scan output
set ports_aside_scan [launching_registers $functional_outputs]
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
foreach pin [get_fanout -from $functional_inputs -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set ports_aside_scan [get_full_name [$pin instance]] 1
  }
}
set scan_tails 0
dict for {register record} $registers {
  if {[dict exists $at_ports $register] && ![dict exists $ports_aside_scan $register]} {
    incr scan_tails
  }
}
progress "[dict size $at_ports] port registers, [dict size $observed] registers launch functional paths"
progress "$scan_tails port registers reach a port only through a scan output, and stay port registers as in the flow"

proc register_classes {register record} {
  set classes {}
  if {[dict exists $::at_ports $register]} {
    lappend classes port
  }
  if {[llength [dict get $record gates]]} {
    lappend classes gated
  } else {
    lappend classes ungated
  }
  if {[string match spare* $register]} {
    lappend classes spare
  }
  if {![dict exists $::observed $register]} {
    lappend classes scan_only
  }
  return $classes
}
set class_names {port gated ungated spare scan_only}
dict for {register record} $registers {
  dict set registers $register classes [register_classes $register $record]
}

# Return the clock cells that two clock paths share from the port down
proc shared_cells {first second} {
  set count 0
  foreach a $first b $second {
    if {$a ne $b || $a eq ""} {
      break
    }
    incr count
  }
  return $count
}

# Read the timed register pairs, one path to each endpoint a side
# Path ends are read before any other timing query, which frees them. A path end is used only when
# both its ends are registers of the same clock, since the path objects of macros and clock gate
# checks crash the timer.
proc read_pairs {side} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set pairs {}
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    fail "clock_structure: no $side path found"
  }
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
      continue
    }
    set launch [get_full_name [$start instance]]
    set capture [get_full_name [$end instance]]
    if {![dict exists $::registers $launch] || ![dict exists $::registers $capture]} {
      continue
    }
    set clock [dict get $::registers $capture clock]
    if {[dict get $::registers $launch clock] ne $clock} {
      continue
    }
    lappend pairs [dict create side $side clock $clock launch $launch capture $capture \
      end_pin [get_property $end lib_pin_name] slack [ps [$path_end slack]] \
      capture_latency [ps [$path_end target_clk_delay]] timer_skew [ps [$path_end clk_skew]]]
  }
  progress "$side: [llength $path_ends] endpoints timed, [llength $pairs] between registers of one clock"
  return $pairs
}
set hold_pairs [read_pairs hold]
set setup_pairs [read_pairs setup]

# Split each pair's clock paths where they part
# The launch latency is the late arrival at the launch register for setup and the early one for
# hold, as the check takes it, and the capture latency comes from the check itself. The credit for
# the shared path is its late less its early arrival at the last shared cell.
proc split_pair {pair} {
  set launch [dict get $::registers [dict get $pair launch]]
  set capture [dict get $::registers [dict get $pair capture]]
  set sign [expr {[dict get $pair side] eq "setup" ? 1 : -1}]
  dict set pair launch_latency [expr {[dict get $launch arrival] + $sign * [dict get $launch spread] / 2.0}]
  set expected [expr {[dict get $capture arrival] - $sign * [dict get $capture spread] / 2.0}]
  if {abs($expected - [dict get $pair capture_latency]) > 0.01} {
    fail "clock_structure: capture clock at [dict get $pair capture] reads [format %.2f $expected] and\
      [dict get $pair capture_latency] ps"
  }
  set launch_path [dict get $launch path]
  set capture_path [dict get $capture path]
  set shared [shared_cells $launch_path $capture_path]
  set clock [dict get $pair clock]
  if {$shared == 0} {
    dict set pair common port
    dict set pair common_arrival [dict get $::port_arrival $clock]
    dict set pair crpr 0.0
  } else {
    set common [lindex $launch_path $shared-1]
    dict set pair common $common
    dict set pair common_arrival [dict get $::cells $common arrival]
    dict set pair crpr [dict get $::cells $common spread]
  }
  if {[dict get $pair launch] eq [dict get $pair capture]} {
    dict set pair common [dict get $::registers [dict get $pair capture] pin]
    dict set pair common_arrival [dict get $::registers [dict get $pair capture] arrival]
    dict set pair crpr [expr {[dict get $pair capture_latency] - [dict get $pair launch_latency]}]
    if {[dict get $pair side] eq "setup"} {
      dict set pair crpr [expr {-[dict get $pair crpr]}]
    }
  }
  dict set pair launch_branch [lrange $launch_path $shared end]
  dict set pair capture_branch [lrange $capture_path $shared end]
  set raw [expr {[dict get $pair capture_latency] - [dict get $pair launch_latency]}]
  dict set pair raw_skew $raw
  dict set pair mid_skew [expr {[dict get $capture arrival] - [dict get $launch arrival]}]
  dict set pair skew [expr {[dict get $pair side] eq "setup" ? $raw + [dict get $pair crpr] : $raw - [dict get $pair crpr]}]
  return $pair
}
set hold_pairs [lmap pair $hold_pairs {split_pair $pair}]
set setup_pairs [lmap pair $setup_pairs {split_pair $pair}]

# Check the credit against the timer's own skew of each pair
# The timer's skew is launch less capture latency, with the uncertainty added for setup and taken off
# for hold, less its CRPR on both sides. What is left once the credit here is taken out must be the
# uncertainty, the same on every pair of a clock and side.
foreach side {setup hold} {
  foreach clock $clocks {
    set left {}
    foreach pair [set ${side}_pairs] {
      if {[dict get $pair clock] ne $clock} {
        continue
      }
      set difference [expr {[dict get $pair launch_latency] - [dict get $pair capture_latency] - [dict get $pair crpr]}]
      if {$side eq "setup"} {
        lappend left [expr {[dict get $pair timer_skew] - $difference}]
      } else {
        lappend left [expr {$difference - [dict get $pair timer_skew]}]
      }
    }
    if {[llength $left] == 0} {
      fail "clock_structure: no $side pair between $clock registers"
    }
    set low_left [tcl::mathfunc::min {*}$left]
    set high_left [tcl::mathfunc::max {*}$left]
    if {$high_left - $low_left > 0.05} {
      fail [format "clock_structure: %s %s credit differs from the timer's by %.2f to %.2f ps" $clock $side \
        $low_left $high_left]
    }
    progress [format "%s %s: credit matches the timer's on %d pairs, uncertainty %.2f ps" $clock $side \
      [llength $left] $low_left]
  }
}

# Name the kinds of clock cells on a branch
proc branch_summary {branch} {
  set parts {}
  set counts {}
  foreach name $branch {
    set kind [dict get $::cells $name kind]
    if {$kind eq "clock gate"} {
      lappend parts "gate $name"
    } elseif {$kind eq "port buffer"} {
      lappend parts "port $name"
    } else {
      dict incr counts $kind
    }
  }
  dict for {kind count} $counts {
    lappend parts "$kind x$count"
  }
  return [expr {[llength $parts] ? [join $parts ", "] : "-"}]
}

# Summarize each class of registers
set stream [open $output/classes.tsv w]
puts $stream "# Register classes at $process. Arrivals midway between early and late, in ps."
puts $stream "# common_cell is the latest clock cell on every clock path of the class. The pairs are the hold paths\
  (one to each endpoint) whose capture register is in the class and whose launch register is another register\
  of the same clock,\
  common_ps is the arrival at the last cell that the pair's clock paths share, capture_ps the arrival at the\
  capture register and outside_ps the difference, each a median over the pairs."
puts $stream [join {clock class registers mean_ps min_ps max_ps common_cell common_arrival_ps pairs common_ps
  capture_ps outside_ps} \t]
foreach clock $clocks {
  foreach class $class_names {
    set members {}
    set times {}
    set common ""
    dict for {register record} $registers {
      if {[dict get $record clock] ne $clock || $class ni [dict get $record classes]} {
        continue
      }
      lappend members $register
      lappend times [dict get $record arrival]
      set path [dict get $record path]
      if {[llength $members] == 1} {
        set common $path
      } else {
        set common [lrange $common 0 [expr {[shared_cells $common $path] - 1}]]
      }
    }
    if {[llength $members] == 0} {
      puts $stream [join [list $clock $class 0 - - - - - 0 - - -] \t]
      continue
    }
    set common_cell port
    set common_arrival [dict get $port_arrival $clock]
    if {[llength $common]} {
      set common_cell [lindex $common end]
      set common_arrival [dict get $cells $common_cell arrival]
    }
    set shared_times {}
    set capture_times {}
    set outside_times {}
    foreach pair $hold_pairs {
      if {[dict get $pair clock] ne $clock || [dict get $pair launch] eq [dict get $pair capture] || \
          $class ni [dict get $registers [dict get $pair capture] classes]} {
        continue
      }
      set capture_arrival [dict get $registers [dict get $pair capture] arrival]
      lappend shared_times [dict get $pair common_arrival]
      lappend capture_times $capture_arrival
      lappend outside_times [expr {$capture_arrival - [dict get $pair common_arrival]}]
    }
    puts $stream [join [list $clock $class [llength $members] [mean $times] [low $times] [high $times] \
      $common_cell [format %.2f $common_arrival] [llength $shared_times] [median $shared_times] \
      [median $capture_times] [median $outside_times]] \t]
  }
}
close $stream
progress "register classes written"

# Write every timed register pair, and the worst skews of each side
set columns {side clock launch capture end_pin slack_ps launch_latency_ps capture_latency_ps raw_skew_ps crpr_ps
  skew_ps mid_skew_ps common_cell common_arrival_ps launch_branch capture_branch}
proc pair_row {pair} {
  set row {}
  foreach key {side clock launch capture end_pin slack launch_latency capture_latency raw_skew crpr skew mid_skew
      common common_arrival} {
    set value [dict get $pair $key]
    if {$key in {slack launch_latency capture_latency raw_skew crpr skew mid_skew common_arrival}} {
      set value [format %.2f $value]
    }
    lappend row $value
  }
  lappend row [branch_summary [dict get $pair launch_branch]] [branch_summary [dict get $pair capture_branch]]
  return $row
}
set stream [open $output/pairs.tsv w]
puts $stream "# Timed register pairs at $process, the worst path to each endpoint a side, both registers on one clock"
puts $stream "# Latencies as the check sees them (setup: launch late, capture early; hold: launch early, capture\
  late). crpr_ps is the late less the early arrival at the last shared clock cell. skew_ps is capture less\
  launch latency with that credit, so a negative setup skew and a positive hold skew cost slack. mid_skew_ps\
  is the same difference of the arrivals midway between early and late, without derates or credit."
puts $stream [join $columns \t]
foreach pair [concat $setup_pairs $hold_pairs] {
  puts $stream [join [pair_row $pair] \t]
}
close $stream
set stream [open $output/skew.tsv w]
puts $stream "# The 20 worst clock skews of each clock and side at $process, from pairs.tsv"
puts $stream [join [linsert $columns 0 rank] \t]
foreach clock $clocks {
  foreach side {setup hold} {
    set pairs [set ${side}_pairs]
    set ranked {}
    foreach pair $pairs {
      if {[dict get $pair clock] eq $clock} {
        lappend ranked [list [dict get $pair skew] $pair]
      }
    }
    set ranked [lsort -real -index 0 $ranked]
    if {$side eq "hold"} {
      set ranked [lreverse $ranked]
    }
    set rank 0
    foreach item [lrange $ranked 0 19] {
      puts $stream [join [linsert [pair_row [lindex $item 1]] 0 [incr rank]] \t]
    }
  }
}
close $stream

# Report the timer's own clock skew
foreach side {setup hold} {
  tee -quiet -variable text [list report_clock_skew -$side -digits 2]
  if {![regexp "$side skew" $text]} {
    fail "clock_structure: report_clock_skew -$side gave no skew"
  }
  set stream [open $output/skew_$side.rpt w]
  puts $stream $text
  close $stream
  puts "clock_structure: report_clock_skew -$side at $process"
  puts $text
}
progress "register pairs and skew written"

# Read a path's startpoint and slack, and the check at its end, from the timer's report
# Reports, not path objects, since the objects of a gate check or a macro's arcs crash the timer.
proc reported_check {arguments} {
  with_output_to_variable text [list report_checks {*}$arguments -digits 3]
  if {[regexp {No paths found} $text]} {
    return [list - - untimed]
  }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {\n\s*([-0-9.]+)\s+slack} $text -> slack]} {
    fail "clock_structure: report_checks $arguments gave no slack"
  }
  set check -
  if {[regexp {\n\s*[-0-9.]+\s+[-0-9.]+\s+((library|clock gating) (setup|hold)( time)?)} $text -> check]} {
    set check [string map {" time" ""} $check]
  }
  return [list [format %.2f $slack] $start $check]
}

# Time each clock gate's enable
set stream [open $output/gates.tsv w]
puts $stream "# Clock gates at $process, sorted by the setup slack of the enable"
puts $stream "# offset_ps is the arrival at CLK less the clock's register mean. check names what the timer checks\
  at ENA (the constraints set no clock gating check)."
puts $stream [join {gate master clock role arrival_ps offset_ps registers macro_pins enable_slack_ps enable_startpoint
  check} \t]
set rows {}
dict for {name record} $cells {
  if {[dict get $record kind] ne "clock gate"} {
    continue
  }
  lassign [reported_check [list -to [get_pins $name/ENA] -path_delay max]] slack start check
  if {$slack ne "-" && $check eq "-"} {
    fail "clock_structure: the report of the enable path of $name names no check"
  }
  set clock [dict get $record clock]
  set role [expr {[dict get $record macro_count] > 0 ? "macro" : "registers"}]
  lappend rows [list $name [dict get $record master] $clock $role [format %.2f [dict get $record input_arrival]] \
    [format %.2f [expr {[dict get $record input_arrival] - [dict get $clock_mean $clock]}]] \
    [dict get $record register_count] [dict get $record macro_count] $slack $start $check]
}
set timed {}
set untimed {}
foreach row $rows {
  if {[lindex $row 8] eq "-"} {
    lappend untimed $row
  } else {
    lappend timed $row
  }
}
foreach row [concat [lsort -real -index 8 $timed] $untimed] {
  puts $stream [join $row \t]
}
close $stream
progress "[llength $rows] clock gates written"

# Map each macro clock pin to the data pins that it times and the outputs that it launches
set macro_arcs {}
foreach lib_cell [get_lib_cells [lmap macro $macro_names {string cat */ $macro}]] {
  set macro [get_name $lib_cell]
  foreach arc_set [$lib_cell timing_arc_sets] {
    set role [$arc_set role]
    set from [get_name [$arc_set from]]
    set to [get_name [$arc_set to]]
    if {$role in {setup hold}} {
      dict set macro_arcs $macro $from inputs $to 1
    } elseif {$role eq "Reg Clk to Q"} {
      dict set macro_arcs $macro $from outputs $to 1
    }
  }
}

# Compare each macro clock pin with the registers around it
set stream [open $output/macros.tsv w]
puts $stream "# Macro clock pins at $process. Arrivals midway between early and late, in ps."
puts $stream "# feeding: registers that feed the pin's data inputs, fed: registers that its outputs reach.\
  lead_ps is the feeding mean less the pin's arrival. Slacks are the worst over the pin's inputs and outputs."
puts $stream [join {macro pin master group clock arrival_ps feeding feeding_mean_ps fed fed_mean_ps lead_ps
  input_setup_ps input_hold_ps output_setup_ps output_hold_ps} \t]
set macro_pins 0
foreach inst_name [lsort [dict keys $macro_insts]] {
  set inst [dict get $macro_insts $inst_name]
  set master [get_property $inst ref_name]
  set group other
  foreach key {banks connectivity} {
    lassign $::flow::macros($key) group_master pattern
    if {$master eq $group_master && [string match $pattern $inst_name]} {
      set group $key
    }
  }
  foreach pin_name $::flow::cts(macro_clock_pins) {
    set clock_pin [get_pins -quiet $inst_name/$pin_name]
    if {[llength $clock_pin] == 0} {
      continue
    }
    set full [get_full_name $clock_pin]
    if {![dict exists $sinks $full]} {
      fail "clock_structure: macro clock pin $full is on no clock network"
    }
    set sink [dict get $sinks $full]
    set clock [dict get $sink clock]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $inst] {
      set port [get_property $pin lib_pin_name]
      if {[dict exists $macro_arcs $master $pin_name inputs $port]} {
        lappend inputs $pin
      } elseif {[dict exists $macro_arcs $master $pin_name outputs $port]} {
        lappend outputs $pin
      }
    }
    set feeding {}
    if {[llength $inputs]} {
      set feeding [launching_registers $inputs]
    }
    set fed {}
    if {[llength $outputs]} {
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {![$end is_top_level_port] && [dict exists $registers [get_full_name [$end instance]]]} {
          dict set fed [get_full_name [$end instance]] 1
        }
      }
    }
    set feeding_mean [mean [lmap register [dict keys $feeding] {dict get $registers $register arrival}]]
    set fed_mean [mean [lmap register [dict keys $fed] {dict get $registers $register arrival}]]
    set at_pin [dict get $sink arrival]
    set lead -
    if {$feeding_mean ne "-"} {
      set lead [format %.2f [expr {$feeding_mean - $at_pin}]]
    }
    set slacks {}
    foreach {side delay} {setup max hold min} {
      if {[llength $inputs]} {
        dict set slacks input_$side [lindex [reported_check [list -to $inputs -path_delay $delay]] 0]
      } else {
        dict set slacks input_$side -
      }
      if {[llength $outputs]} {
        dict set slacks output_$side [lindex [reported_check [list -from $clock_pin -path_delay $delay]] 0]
      } else {
        dict set slacks output_$side -
      }
    }
    puts $stream [join [list $inst_name $pin_name $master $group $clock [format %.2f $at_pin] [dict size $feeding] \
      $feeding_mean [dict size $fed] $fed_mean $lead [dict get $slacks input_setup] [dict get $slacks input_hold] \
      [dict get $slacks output_setup] [dict get $slacks output_hold]] \t]
    incr macro_pins
  }
}
close $stream
if {$macro_pins == 0} {
  fail "clock_structure: no macro clock pin found"
}
progress "$macro_pins macro clock pins written"

# Count the clock cells by kind
set stream [open $output/tree.tsv w]
puts $stream "# Clock cells by kind at $process, with their area in um2"
puts $stream [join {clock kind cells area_um2 masters} \t]
foreach clock [concat $clocks all] {
  foreach kind $kinds {
    set count 0
    set area 0.0
    set masters {}
    dict for {name record} $cells {
      if {($clock eq "all" || [dict get $record clock] eq $clock) && [dict get $record kind] eq $kind} {
        incr count
        set area [expr {$area + [dict get $record area]}]
        dict incr masters [dict get $record master]
      }
    }
    set listed [lmap {master number} [lsort -stride 2 -index 0 $masters] {string cat $master = $number}]
    puts $stream [join [list $clock $kind $count [format %.3f $area] [expr {$count ? [join $listed ,] : "-"}]] \t]
  }
}
close $stream

# Mark the folder as complete
set stream [open $output/corner.tsv w]
puts $stream [join {corner process layout parasitics constraints seconds} \t]
puts $stream [join [list $corner $process $layout $parasitics $constraints \
  [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]] \t]
close $stream
progress "done, tables in $output"
