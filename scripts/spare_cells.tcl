# Spare cell and revision tie lookups

# Read the used spares list
proc read_used_spares {path} {
  set used {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
      lappend used $line
    }
  }
  close $file
  return $used
}

# Return the mix as a dict of type to {master count}
proc spare_mix {} {
  set mix {}
  foreach {type cell count} $::flow::spares(mix) {
    dict set mix $type [list ${cell}_ASAP7_75t_$::flow::spares(vt) $count]
  }
  return $mix
}

# Return the cells named as spares or spare ties, as a dict of name to {cluster type number instance}
# A name off the pattern gets cluster -1.
proc spare_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster type number]} {
      dict set cells $name [list [scan $cluster %d] $type [scan $number %d] $inst]
    } elseif {[string match spare_c* $name]} {
      dict set cells $name [list -1 {} -1 $inst]
    }
  }
  return $cells
}

proc cluster_name {cluster} {
  return [format spare_c%02d $cluster]
}

proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Return the centre of each cluster's placed cells as a dict of cluster to {x y}, in database units
proc cluster_centres {cells} {
  set boxes {}
  dict for {name record} $cells {
    lassign $record cluster type number inst
    if {$cluster < 0 || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set here [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      set here [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $cluster $here
  }
  set centres {}
  foreach cluster [lsort -integer [dict keys $boxes]] {
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    dict set centres $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  return $centres
}

# Return the revision tie cells grouped by bit, as a dict of the bit's hierarchy to instances
proc revision_pairs {block} {
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::flow::spares(revision_cells) $name]} {
      regexp {^(.*)[./][^./]*$} $name -> name
      dict lappend pairs $name $inst
    }
  }
  return $pairs
}

# Return the bit number in a revision bit's hierarchy, or -1
proc revision_bit {hierarchy} {
  set numbers [regexp -all -inline {\[(\d+)\\?\]} $hierarchy]
  if {[llength $numbers] == 0} {
    return -1
  }
  return [scan [lindex $numbers end] %d]
}

# Return the number of pins and ports on a cell's output nets other than its own
proc output_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  return $loads
}

# Return the free spares of a type nearest a point, nearest first, as {distance instance} pairs
# A spare is free unless its name is in the exclude list. Distances are in database units.
proc nearest_free_spares {cells type x y exclude} {
  set candidates {}
  dict for {name record} $cells {
    lassign $record cluster spare_type number inst
    if {$spare_type ne $type || $cluster < 0 || $name in $exclude} {
      continue
    }
    lassign [box_centre $inst] spare_x spare_y
    lappend candidates [list [expr {hypot($spare_x - $x, $spare_y - $y)}] $inst]
  }
  return [lsort -real -index 0 $candidates]
}
