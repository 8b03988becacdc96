# Hand-off views check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set design $::flow::setup(design)
set views $::env(CHECK_VIEWS_DIR)
set corners {slow typical fast}
set passed 0
set failed 0

# Allowance for the driving cells in the model-to-block difference of a sampled arc, in ps
# The model is written without the ports' BUFx4 drivers, and the block is timed here with them,
# so each clock tree starts from a 48 to 51 ps edge instead of an ideal one. The kit's SS table
# slows the tree's BUFx24 root by 0.25 to 0.3 ps for each ps of input slew there, up to 15 ps in
# all, of which the model's clock slew index carries part. The bilinear lookup's own error is
# bounded for each arc from the table's second differences and added to the allowance.
set driver_allowance_ps 15.0
set samples_per_interface 12

# Ports compared, and those whose arcs are only looked for
# The scan inputs' paths are shift paths, which the functional mode times only as far as its
# case analysis leaves them, and the scan enable is held constant, so it has no arc.
set interfaces {l2_req l2_req_* 1 l2_rsp l2_rsp_* 1 desc desc_* 1 tri tri_* 1 s_axi s_axi_* 1 resets {rst_n axi_rst_n} 0
  scan_in scan_in* 0 scan_out scan_out* 1}

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS $name"
    incr ::passed
    return
  }
  puts "FAIL $name: [llength $problems] problems"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
  incr ::failed
}

# Return a view's path, or a bad case's replacement for it
proc view_file {suffix} {
  if {[info exists ::env(CHECK_REPLACE)] && $::env(CHECK_REPLACE) ne ""} {
    lassign [split $::env(CHECK_REPLACE) =] replaced path
    if {$replaced eq $suffix} {
      return $path
    }
  }
  return [file join $::views $::design$suffix]
}

proc read_text {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Read the abstract: size, pins with direction, use and shapes, and obstructions
proc read_abstract {path} {
  set abstract [dict create size {} pins {} obstructions {}]
  set shapes {}
  set state top
  set pin ""
  set layer ""
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    switch -- $state {
      top {
        if {$keyword in {VERSION BUSBITCHARS DIVIDERCHAR DATABASE}} {
          continue
        } elseif {$keyword eq "UNITS"} {
          continue
        } elseif {$line eq "END UNITS" || $line eq "END LIBRARY"} {
          continue
        } elseif {$keyword eq "MACRO" && [lindex $words 1] eq $::design} {
          set state macro
          continue
        }
      }
      macro {
        if {$keyword in {FOREIGN CLASS ORIGIN SYMMETRY}} {
          continue
        } elseif {$keyword eq "SIZE"} {
          dict set abstract size [list [lindex $words 1] [lindex $words 3]]
          continue
        } elseif {$keyword eq "PIN"} {
          set pin [lindex $words 1]
          dict set abstract pins $pin [dict create direction {} use {} shapes {}]
          set state pin
          continue
        } elseif {$keyword eq "OBS"} {
          set state obstruction
          continue
        } elseif {$line eq "END $::design"} {
          set state top
          continue
        }
      }
      pin {
        if {$keyword eq "DIRECTION"} {
          dict set abstract pins $pin direction [lindex $words 1]
          continue
        } elseif {$keyword eq "USE"} {
          dict set abstract pins $pin use [lindex $words 1]
          continue
        } elseif {$keyword eq "SHAPE"} {
          continue
        } elseif {$keyword eq "PORT"} {
          set state port
          continue
        } elseif {$line eq "END $pin"} {
          set state macro
          continue
        }
      }
      port {
        if {$keyword eq "LAYER"} {
          set layer [lindex $words 1]
          continue
        } elseif {$keyword eq "RECT" && [llength $words] == 6} {
          dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
          continue
        } elseif {$line eq "END"} {
          set state pin
          continue
        }
      }
      obstruction {
        if {$keyword eq "LAYER"} {
          set layer [lindex $words 1]
          continue
        } elseif {$keyword eq "RECT" && [llength $words] == 6} {
          dict lappend abstract obstructions [list $layer {*}[lrange $words 1 4]]
          continue
        } elseif {$line eq "END"} {
          set state macro
          continue
        }
      }
    }
    error "$path line $number: unparsed in $state: $line"
  }
  dict for {pin pin_shapes} $shapes {
    dict set abstract pins $pin shapes $pin_shapes
  }
  return $abstract
}

# Read a timing model: each pin's direction, clock flag and timing groups
proc read_model {path} {
  set model [dict create cell {} pins {} templates {}]
  set arcs {}
  set stack {}
  set group {}
  set number 0
  set pending ""
  foreach raw [split [read_text $path] "\n"] {
    incr number
    set line [string trim $raw]
    if {$pending ne ""} {
      set line "$pending $line"
      set pending ""
    }
    if {[string index $line end] eq "\\"} {
      set pending [string range $line 0 end-1]
      continue
    }
    if {$line eq "" || [string match "/\**\*/" $line]} {
      continue
    }
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> kind name]} {
      set name [string trim $name {" }]
      lappend stack [list $kind $name]
      set kinds [lmap entry $stack {lindex $entry 0}]
      switch -glob -- [join $kinds /] {
        library/lu_table_template {
          set template $name
        }
        library/cell {
          dict set model cell $name
        }
        library/cell/pin -
        library/cell/bus/pin {
          set pin $name
          dict set model pins $pin [dict create direction {} clock 0]
        }
        library/cell/pin/timing -
        library/cell/bus/pin/timing {
          set group [dict create related {} type {} early 0 tables {}]
        }
        library/cell/pin/timing/* -
        library/cell/bus/pin/timing/* {
          set table $kind
          set table_template $name
        }
      }
      continue
    }
    if {$line eq "\}"} {
      if {[llength $stack] == 0} {
        error "$path line $number: unbalanced brace"
      }
      set kinds [join [lmap entry $stack {lindex $entry 0}] /]
      if {[string match */pin/timing $kinds]} {
        dict lappend arcs $pin $group
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> attribute value]} {
      set value [string trim $value {"}]
      set kinds [join [lmap entry $stack {lindex $entry 0}] /]
      if {[string match */pin $kinds]} {
        if {$attribute eq "direction"} {
          dict set model pins $pin direction $value
        } elseif {$attribute eq "clock" && $value eq "true"} {
          dict set model pins $pin clock 1
        }
      } elseif {[string match */pin/timing $kinds]} {
        if {$attribute eq "related_pin"} {
          dict set group related $value
        } elseif {$attribute eq "timing_type"} {
          dict set group type $value
        } elseif {$attribute eq "sdf_cond"} {
          dict set group early 1
        }
      }
      continue
    }
    if {[regexp {^(index_1|index_2|values)\s*\((.*)\)\s*;$} $line -> key body]} {
      set numbers {}
      foreach row [regexp -all -inline {"[^"]*"} $body] {
        lappend numbers [split [string trim $row {"}] ,]
      }
      set kinds [join [lmap entry $stack {lindex $entry 0}] /]
      if {$kinds eq "library/lu_table_template"} {
        dict set model templates $template $key [lindex $numbers 0]
      } elseif {[string match */pin/timing/* $kinds]} {
        dict set group tables $table template $table_template
        dict set group tables $table $key $numbers
      }
      continue
    }
    if {[regexp {^(\w+)\s*\(.*\)\s*;$} $line]} {
      continue
    }
    error "$path line $number: unparsed: $line"
  }
  if {[llength $stack] != 0} {
    error "$path: [llength $stack] groups left open"
  }
  dict set model arcs $arcs
  return $model
}

# Look a table up at two indices, bilinearly, and bound the interpolation error
proc segment {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$value < [lindex $axis [expr {$i + 1}]]} {
      break
    }
  }
  set low [lindex $axis $i]
  set high [lindex $axis [expr {$i + 1}]]
  return [list $i [expr {($value - $low) / double($high - $low)}]]
}

proc lookup {model table first second} {
  set template [dict get $table template]
  set rows [dict get $table values]
  set axis1 [expr {[dict exists $table index_1] ? [lindex [dict get $table index_1] 0] \
    : [dict get $model templates $template index_1]}]
  set axis2 [expr {[dict exists $table index_2] ? [lindex [dict get $table index_2] 0] \
    : [dict get $model templates $template index_2]}]
  lassign [segment $axis1 $first] i u
  lassign [segment $axis2 $second] j v
  set a [lindex $rows $i $j]
  set b [lindex $rows $i [expr {$j + 1}]]
  set c [lindex $rows [expr {$i + 1}] $j]
  set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  set value [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]

  # Bound the error from the second differences next to the cell
  set bound 0.0
  foreach {axis index row_step} [list $axis1 $i 1 $axis2 $j 0] {
    if {$index + 2 >= [llength $axis]} {
      set index [expr {[llength $axis] - 3}]
    }
    if {$index < 0} {
      continue
    }
    set x0 [lindex $axis $index]
    set x1 [lindex $axis [expr {$index + 1}]]
    set x2 [lindex $axis [expr {$index + 2}]]
    set step [expr {$x1 - $x0}]
    foreach k {0 1} {
      if {$row_step} {
        set r $j
        set f0 [lindex $rows $index [expr {min($r + $k, [llength [lindex $rows 0]] - 1)}]]
        set f1 [lindex $rows [expr {$index + 1}] [expr {min($r + $k, [llength [lindex $rows 0]] - 1)}]]
        set f2 [lindex $rows [expr {$index + 2}] [expr {min($r + $k, [llength [lindex $rows 0]] - 1)}]]
      } else {
        set r $i
        set f0 [lindex $rows [expr {min($r + $k, [llength $rows] - 1)}] $index]
        set f1 [lindex $rows [expr {min($r + $k, [llength $rows] - 1)}] [expr {$index + 1}]]
        set f2 [lindex $rows [expr {min($r + $k, [llength $rows] - 1)}] [expr {$index + 2}]]
      }
      set curvature [expr {abs((($f2 - $f1) / ($x2 - $x1) - ($f1 - $f0) / $step) / (($x2 - $x0) / 2.0))}]
      set bound [expr {max($bound, $curvature * $step * $step / 8.0)}]
    }
  }
  return [list $value $bound]
}

# Find a pin's late timing group of a type towards a related pin
proc model_arc {model pin type related} {
  if {![dict exists $model arcs $pin]} {
    return {}
  }
  foreach arc [dict get $model arcs $pin] {
    if {[dict get $arc type] eq $type && [dict get $arc related] eq $related && ![dict get $arc early]} {
      return $arc
    }
  }
  return {}
}

# Read the final layout
foreach vt $::flow::setup(vts) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $::flow::setup(macros) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::flow::setup(vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::flow::setup(macros) {
  read_lef $platform/lef/$macro.lef
}
set start [clock seconds]
read_def $::env(CHECK_DEF)
puts "check: $::env(CHECK_DEF) against the views in $views"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round($::flow::floorplan(notch_x) * [$die xMax])}]
set notch_y [expr {round($::flow::floorplan(notch_y) * [$die yMax])}]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Collect the block's ports: direction, supply flag and shapes
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set ports [$bterm getName] [dict create direction [$bterm getIoType] supply $supply shapes [lsort $shapes]]
}
set signal_ports [lsort -dictionary [dict keys [dict filter $ports script {name port} {expr {![dict get $port supply]}}]]]
set supply_ports [lsort -dictionary [dict keys [dict filter $ports script {name port} {dict get $port supply}]]]
puts "ports: [llength $signal_ports] signal ports and [llength $supply_ports] supply ports in the layout"

# Check the abstract's outline and notch
set problems {}
if {[catch {read_abstract [view_file .lef]} abstract]} {
  lappend problems $abstract
  set abstract [dict create size {0 0} pins {} obstructions {}]
}
lassign [dict get $abstract size] width height
if {$width eq "" || [to_dbu $width] != [$die dx] || [to_dbu $height] != [$die dy] || [$die xMin] != 0 || [$die yMin] != 0} {
  lappend problems "abstract size $width x $height um, layout box [um [$die dx]] x [um [$die dy]] um"
}
set reaching {}
foreach shape [dict get $abstract obstructions] {
  lassign $shape layer x0 y0 x1 y1
  if {[to_dbu $x1] > $notch_x && [to_dbu $y1] > $notch_y && [to_dbu $x0] < [$die xMax] && [to_dbu $y0] < [$die yMax]} {
    dict incr reaching $layer
  }
}
dict for {layer count} $reaching {
  lappend problems "$count obstructions on $layer reach into the notch"
}
dict for {name pin} [dict get $abstract pins] {
  foreach shape [dict get $pin shapes] {
    lassign $shape layer x0 y0 x1 y1
    if {[to_dbu $x1] > $notch_x && [to_dbu $y1] > $notch_y && [to_dbu $x0] < [$die xMax] && [to_dbu $y0] < [$die yMax]} {
      lappend problems "pin $name has a shape in the notch on $layer"
    }
  }
}
set obstruction_layers [lsort -unique [lmap shape [dict get $abstract obstructions] {lindex $shape 0}]]
puts [format "abstract: %s x %s um, notch from (%s, %s), %d obstructions on %s" $width $height \
  [um $notch_x] [um $notch_y] [llength [dict get $abstract obstructions]] [join $obstruction_layers " "]]
verdict outline $problems

# Check that the obstructions cover the L on every routing layer but for the pin windows
# A pin's window is its width plus the layer's spacing to a wide shape on each side, reaching
# as far past its inner end. What the obstructions leave open must lie in those windows, and
# no obstruction may come within the layer's minimum spacing of a pin's path from the edge.
proc subtract_rect {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $x0 >= $hx1 || $hy0 >= $y1 || $y0 >= $hy1} {
    return [list $rect]
  }
  set pieces {}
  if {$x0 < $hx0} {
    lappend pieces [list $x0 $y0 $hx0 $y1]
  }
  if {$hx1 < $x1} {
    lappend pieces [list $hx1 $y0 $x1 $y1]
  }
  set left [expr {max($x0, $hx0)}]
  set right [expr {min($x1, $hx1)}]
  if {$y0 < $hy0} {
    lappend pieces [list $left $y0 $right $hy0]
  }
  if {$hy1 < $y1} {
    lappend pieces [list $left $hy1 $right $y1]
  }
  return $pieces
}

proc subtract_all {pieces holes} {
  foreach hole $holes {
    set pieces [concat {*}[lmap piece $pieces {subtract_rect $piece $hole}]]
  }
  return $pieces
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set problems {}
set tech [ord::get_db_tech]
set routing_layers $::flow::floorplan(obstruction_layers)
set outline [list [list 0 0 [$die xMax] $notch_y] [list 0 $notch_y $notch_x [$die yMax]]]
set covers {}
foreach shape [dict get $abstract obstructions] {
  lassign $shape layer x0 y0 x1 y1
  dict lappend covers $layer [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
}

# Derive each signal pin's window and its path from the edge
set windows {}
set paths {}
foreach name $signal_ports {
  foreach shape [dict get $ports $name shapes] {
    lassign $shape layer x0 y0 x1 y1
    set wide [[$tech findLayer $layer] getSpacing [$die dx] [$die dx]]
    set space [[$tech findLayer $layer] getSpacing]
    if {$x0 == 0} {
      set window [list 0 [expr {$y0 - $wide}] [expr {$x1 + $wide}] [expr {$y1 + $wide}]]
      set path [list 0 [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
    } elseif {$y0 == 0} {
      set window [list [expr {$x0 - $wide}] 0 [expr {$x1 + $wide}] [expr {$y1 + $wide}]]
      set path [list [expr {$x0 - $space}] 0 [expr {$x1 + $space}] [expr {$y1 + $space}]]
    } elseif {$x1 == $notch_x && $y0 >= $notch_y} {
      set window [list [expr {$x0 - $wide}] [expr {$y0 - $wide}] $notch_x [expr {$y1 + $wide}]]
      set path [list [expr {$x0 - $space}] [expr {$y0 - $space}] $notch_x [expr {$y1 + $space}]]
    } else {
      lappend problems "pin $name on $layer is on none of the pin edges"
      continue
    }
    dict lappend windows $layer $window
    dict lappend paths $layer [list $name {*}$path]
  }
}

# Find the holes outside the windows, and the open area of each layer
set open {}
set summary {}
foreach layer $routing_layers {
  set rects [expr {[dict exists $covers $layer] ? [dict get $covers $layer] : {}}]
  set by_area [lmap rect $rects {
    lassign $rect x0 y0 x1 y1
    list [expr {($x1 - $x0) * ($y1 - $y0)}] $rect
  }]
  set left [subtract_all $outline [lmap entry [lsort -integer -decreasing -index 0 $by_area] {lindex $entry 1}]]
  dict set open $layer $left
  set layer_windows [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  set holes [subtract_all $left $layer_windows]
  set area 0
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  if {[llength $holes] > 0} {
    lassign [lindex $holes 0] x0 y0 x1 y1
    lappend problems [format "%s: %d holes of %.4f um2 outside the pin windows, the first at (%s, %s) to (%s, %s)" \
      $layer [llength $holes] [expr {double($area) / $dbu / $dbu}] [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  lappend summary "$layer [llength $rects]"
}

# Check that no obstruction closes a pin's path from the edge
set reached 0
dict for {layer layer_paths} $paths {
  set rects [expr {[dict exists $covers $layer] ? [dict get $covers $layer] : {}}]
  foreach path $layer_paths {
    set name [lindex $path 0]
    set closed 0
    foreach rect $rects {
      if {[overlaps [lrange $path 1 4] $rect]} {
        lassign $rect x0 y0 x1 y1
        lappend problems "pin $name is closed from the edge by an obstruction on $layer at ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
        set closed 1
        break
      }
    }
    if {!$closed} {
      incr reached
    }
  }
}

# Check that adjacent routing layers are never open at the same place, so that no via fits
foreach lower [lrange $routing_layers 0 end-1] upper [lrange $routing_layers 1 end] {
  foreach a [dict get $open $lower] {
    foreach b [dict get $open $upper] {
      if {[overlaps $a $b]} {
        lassign $a x0 y0 x1 y1
        lappend problems "$lower and $upper are both open near ([um $x0], [um $y0])"
      }
    }
  }
}
puts "abstract: obstructions per routing layer [join $summary {, }]"
puts "abstract: $reached pin paths of [llength $signal_ports] signal pins open from the edge"
verdict obstructions $problems

proc shape_text {shapes} {
  if {[llength $shapes] == 0} {
    return "without shapes"
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set text "on $layer at ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
  if {[llength $shapes] > 1} {
    append text " and [expr {[llength $shapes] - 1}] more"
  }
  return $text
}

# Check every pin of the abstract against the layout: position, layer and direction
set problems {}
set compared 0
foreach name [dict keys $ports] {
  if {![dict exists $abstract pins $name]} {
    lappend problems "port $name has no pin in the abstract"
    continue
  }
  set port [dict get $ports $name]
  set pin [dict get $abstract pins $name]
  if {[dict get $pin direction] ne [dict get $port direction]} {
    lappend problems "pin $name is [dict get $pin direction] in the abstract, [dict get $port direction] in the layout"
  }
  set shapes [lsort [lmap shape [dict get $pin shapes] {
    lassign $shape layer x0 y0 x1 y1
    list $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }]]
  if {$shapes ne [dict get $port shapes]} {
    lappend problems "pin $name is [shape_text $shapes] in the abstract, [shape_text [dict get $port shapes]] in the layout"
  }
  incr compared
}
foreach name [dict keys [dict get $abstract pins]] {
  if {![dict exists $ports $name]} {
    lappend problems "the abstract's pin $name is no port of the layout"
  }
}
puts "pins: $compared of [dict size $ports] ports compared with the abstract"
verdict pins $problems

# Check the ports of both netlists
proc netlist_ports {path} {
  set text [read_text $path]
  if {![regexp -indices "\nmodule $::design\\s*\\(" $text found]} {
    error "$path: no module $::design"
  }
  set body [string range $text [lindex $found 1] end]
  set body [string range $body 0 [string first "\nendmodule" $body]]
  set names {}
  foreach {match direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $body] {
    set name [string trimleft $name \\]
    if {$range eq ""} {
      dict set names $name $direction
      continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set names "$name\[$bit\]" $direction
    }
  }
  return $names
}

set directions {INPUT input OUTPUT output INOUT inout}
foreach {suffix with_supplies} {.v 0 _pg.v 1} {
  set problems {}
  if {[catch {netlist_ports [view_file $suffix]} declared]} {
    lappend problems $declared
    set declared {}
  }
  set expected [expr {$with_supplies ? [concat $signal_ports $supply_ports] : $signal_ports}]
  foreach name $expected {
    if {![dict exists $declared $name]} {
      lappend problems "port $name is missing"
    } elseif {[dict get $declared $name] ne [dict get $directions [dict get $ports $name direction]]} {
      lappend problems "port $name is [dict get $declared $name], not [dict get $ports $name direction]"
    }
  }
  foreach name [dict keys $declared] {
    if {$name ni $expected} {
      lappend problems "port $name is no port of the layout"
    }
  }
  puts "netlist: [dict size $declared] ports in $design$suffix, [llength $expected] expected"
  verdict "netlist $design$suffix" $problems
}

# Time the block at SS on its slow parasitics with the functional constraints
puts "check: [expr {[clock seconds] - $start}] s, timing the block"
read_spef [view_file _slow.spef]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort $clock_ports]
puts "clocks: [llength [all_clocks]] on the ports [join $clock_ports {, }]"

# Read the models and check their ports and clock pins at each corner
set models {}
foreach corner $corners {
  set problems {}
  if {[catch {read_model [view_file _$corner.lib]} model]} {
    lappend problems $model
    set model [dict create cell {} pins {} templates {} arcs {}]
  }
  dict set models $corner $model
  if {[dict get $model cell] ne $design} {
    lappend problems "cell is '[dict get $model cell]', not $design"
  }
  set model_clocks {}
  dict for {name pin} [dict get $model pins] {
    if {![dict exists $ports $name] || [dict get $ports $name supply]} {
      lappend problems "pin $name is no signal port of the layout"
      continue
    }
    if {[dict get $pin direction] ne [dict get $directions [dict get $ports $name direction]]} {
      lappend problems "pin $name is [dict get $pin direction], not [dict get $ports $name direction]"
    }
    if {[dict get $pin clock]} {
      lappend model_clocks $name
    }
  }
  foreach name $signal_ports {
    if {![dict exists $model pins $name]} {
      lappend problems "port $name is missing"
    }
  }
  if {[lsort $model_clocks] ne $clock_ports} {
    lappend problems "clock pins are [lsort $model_clocks], not $clock_ports"
  }
  puts "model $corner: [dict size [dict get $model pins]] pins, clocks [join [lsort $model_clocks] {, }]"
  verdict "model $corner ports" $problems
}

# Return the report of the worst setup path through a port
proc port_report {name direction} {
  set side [expr {$direction eq "INPUT" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks $side [get_ports $name] -path_delay max \
    -format full_clock_expanded -fields {slew} -digits 3]
  return [split $text "\n"]
}

# Read a path report: each section's clock and port lines, the uncertainty, pessimism and slack
proc path_times {lines} {
  set found [dict create launch {} capture {}]
  set section launch
  foreach line $lines {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((in|out)\)\s*$} $line -> slew delay time edge pin]} {
      dict set found $section ports $pin [list $slew $time $edge]
    } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock uncertainty\s*$} $line -> value]} {
      dict set found uncertainty [expr {-$value}]
    } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock reconvergence pessimism\s*$} $line -> value]} {
      dict set found pessimism $value
    } elseif {[regexp {^\s*([-\d.]+)\s+slack\s+\((MET|VIOLATED)\)\s*$} $line -> value]} {
      dict set found slack $value
    } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$} $line -> delay time clock edge]} {
      dict set found $section clock $clock
    }
  }
  return $found
}

# Pick the sampled ports of each interface, spread over its sorted names
proc spread {names count} {
  set total [llength $names]
  if {$total <= $count} {
    return $names
  }
  set picked {}
  for {set k 0} {$k < $count} {incr k} {
    lappend picked [lindex $names [expr {round(double($k) * ($total - 1) / ($count - 1))}]]
  }
  return [lsort -unique $picked]
}

# Check that every constrained port has its arc in each model, and compare a sample at SS
puts "check: [expr {[clock seconds] - $start}] s, comparing arcs"
set load 4.0

# Take the functional mode's late derate, which the chip applies to the models' delays as to any
# cell's, while their setup arcs already hold the block's derates
set constraints [read_text $root/constraints/func.sdc]
if {![regexp {\nset_timing_derate -late -cell_delay ([\d.]+)\n} $constraints -> late_derate]
    || ![regexp {\nset_timing_derate -late -net_delay ([\d.]+)\n} $constraints -> net_derate]
    || $late_derate != $net_derate} {
  error "constraints/func.sdc: no single late derate for cells and nets"
}
set problems {}
set constrained 0
set unconstrained 0
set compared 0
set worst 0.0
set worst_port ""
set worst_bound 0.0
set rows {}
foreach {interface patterns sampled} $interfaces {
  set timed {}
  foreach name $signal_ports {
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member || $name in $clock_ports || $name eq $::flow::scan(enable)} {
      continue
    }
    if {[get_property [get_ports $name] slack_max] eq "INF"} {
      incr unconstrained
      continue
    }
    incr constrained
    set type [expr {[dict get $ports $name direction] eq "INPUT" ? "setup_rising" : "rising_edge"}]
    foreach corner $corners {
      set found 0
      foreach clock_port $clock_ports {
        if {[llength [model_arc [dict get $models $corner] $name $type $clock_port]] > 0} {
          set found 1
        }
      }
      if {!$found} {
        lappend problems "$name: no $type arc in the $corner model"
      }
    }
    lappend timed $name
  }
  if {!$sampled} {
    continue
  }
  set sample [spread $timed $samples_per_interface]
  if {[llength $sample] < min(10, [llength $timed])} {
    lappend problems "$interface: only [llength $sample] ports sampled"
  }
  foreach name $sample {
    set direction [dict get $ports $name direction]
    set times [path_times [port_report $name $direction]]
    set section [expr {$direction eq "INPUT" ? "capture" : "launch"}]
    if {![dict exists $times $section clock] || ![dict exists $times slack]} {
      lappend problems "$name: its path report has no $section clock or no slack"
      continue
    }
    set clock_port [get_full_name [lindex [get_property [get_clocks [dict get $times $section clock]] sources] 0]]
    if {![dict exists $times $section ports $clock_port] || ![dict exists $times launch ports $name]
        && ![dict exists $times capture ports $name]} {
      lappend problems "$name: its path report lacks the $section clock pin $clock_port or the port"
      continue
    }
    lassign [dict get $times $section ports $clock_port] clock_slew clock_time
    set port_section [expr {[dict exists $times launch ports $name] ? "launch" : "capture"}]
    lassign [dict get $times $port_section ports $name] port_slew port_time port_edge
    set model [dict get $models slow]
    set edge [expr {$port_edge eq "^" ? "rise" : "fall"}]
    set scale 1.0
    if {$direction eq "INPUT"} {
      # Take the latest arrival at the port that meets setup, counted back from the capture clock's pin
      set uncertainty [expr {[dict exists $times uncertainty] ? [dict get $times uncertainty] : 0.0}]
      set pessimism [expr {[dict exists $times pessimism] ? [dict get $times pessimism] : 0.0}]
      set block [expr {$clock_time + $pessimism - $uncertainty - $port_time - [dict get $times slack]}]
      set arc [model_arc $model $name setup_rising $clock_port]
      set table ${edge}_constraint
      set indices [list $clock_slew $port_slew]
      set kind setup
    } else {
      # Take the delay from the launch clock's pin to the port
      set block [expr {$port_time - $clock_time}]
      set arc [model_arc $model $name rising_edge $clock_port]
      set table cell_$edge
      set indices [list $clock_slew $load]
      set kind delay
      set scale $late_derate
    }
    if {[llength $arc] == 0 || ![dict exists $arc tables $table]} {
      lappend problems "$name: the slow model has no $table towards $clock_port"
      continue
    }
    lassign [lookup $model [dict get $arc tables $table] {*}$indices] value bound
    set value [expr {$value * $scale}]
    set bound [expr {$bound * $scale}]
    set difference [expr {$value - $block}]
    lappend rows [format "%-7s %-22s %-5s %-4s %8.2f %8.2f %7.2f %5.2f" $interface $name $kind $edge $block $value \
      $difference $bound]
    incr compared
    set worst_bound [expr {max($worst_bound, $bound)}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port $name
    }
    if {abs($difference) > $driver_allowance_ps + $bound} {
      lappend problems [format "%s: %s %s is %.2f ps in the slow model and %.2f ps in the block, %.2f apart" \
        $name $edge $kind $value $block $difference]
    }
  }
}
puts [format "%-7s %-22s %-5s %-4s %8s %8s %7s %5s" interface port kind edge block model diff interp]
# Print the rows one at a time. OpenROAD's stdout copies each 4096-byte block of a longer
# puts up to the next NUL, so the 12 bytes after every block boundary appear twice.
foreach row $rows {
  puts $row
}
puts [format "arcs: %d constrained ports (%d unconstrained) checked for their arc in %d models" \
  $constrained $unconstrained [llength $corners]]
puts [format "arcs: %d compared at SS, worst difference %.2f ps (%s), allowed %.1f ps and the lookup bound (at most %.2f ps)" \
  $compared $worst $worst_port $driver_allowance_ps $worst_bound]
if {$compared == 0} {
  lappend problems "no arc compared"
}
verdict arcs $problems

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
