# Spare cell listing and lookup

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/spare_cells.tcl
set platform $::env(PLATFORM_DIR)

proc stop {message} {
  puts stderr "spares: $message"
  exit 1
}

proc option {name} {
  return [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
}

# Read the layout quietly
if {![file readable $::env(SPARES_DEF)]} {
  stop "no layout $::env(SPARES_DEF)"
}
foreach id {127 128 130 131 132 133 134 227 394} {
  suppress_message ODB $id
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::flow::setup(vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::flow::setup(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Read the spares and the used list
set used_path [expr {[option SPARES_USED] ne "" ? [option SPARES_USED] : "$root/eco/used_spares.txt"}]
if {![file readable $used_path]} {
  stop "no used spares list $used_path"
}
set used [read_used_spares $used_path]
set mix [spare_mix]
set spare_set [spare_cells $block]

# Print the nearest free spares of a type to a point or an instance
set type [option SPARE_TYPE]
set at [option SPARE_AT]
set near [option SPARE_NEAR]
if {$type ne "" || $at ne "" || $near ne ""} {
  if {![dict exists $mix $type]} {
    stop "unknown spare type '$type', the types are [join [dict keys $mix] {, }]"
  }
  if {($at eq "") == ($near eq "")} {
    stop "give either SPARE_AT=\"x y\" in um or SPARE_NEAR=instance"
  }
  if {$at ne ""} {
    set coordinates [split [string map {, { }} $at]]
    set coordinates [lsearch -all -inline -not -exact $coordinates {}]
    if {[llength $coordinates] != 2 || ![string is double [lindex $coordinates 0]]
        || ![string is double [lindex $coordinates 1]]} {
      stop "SPARE_AT must be two numbers in um, not '$at'"
    }
    set x [expr {[lindex $coordinates 0] * $dbu}]
    set y [expr {[lindex $coordinates 1] * $dbu}]
    set origin [format "(%s, %s)" [um $x] [um $y]]
    set self NULL
  } else {
    # The layout keeps a backslash before each bracket of a name
    set self [$block findInst $near]
    if {$self eq "NULL"} {
      set self [$block findInst [regsub -all {(?:\\)?([\[\]])} $near {\\\1}]]
    }
    if {$self eq "NULL"} {
      stop "no instance $near in $::env(SPARES_DEF)"
    }
    lassign [box_centre $self] x y
    set origin [format "%s at (%s, %s)" [$self getName] [um $x] [um $y]]
  }
  set exclude $used
  if {$self ne "NULL"} {
    lappend exclude [$self getName]
  }
  set candidates [nearest_free_spares $spare_set $type $x $y $exclude]
  if {![llength $candidates]} {
    stop "no free $type spare in $::env(SPARES_DEF)"
  }
  puts "spares: nearest free $type ([lindex [dict get $mix $type] 0]) to $origin"
  puts [format "  %-20s %9s %9s %10s" spare "x (um)" "y (um)" "distance"]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
    lassign $candidate distance inst
    lassign [$inst getLocation] spare_x spare_y
    puts [format "  %-20s %9s %9s %10s" [$inst getName] [um $spare_x] [um $spare_y] [um $distance]]
  }
  exit 0
}

# List the spares by type and arm
set notch_y [expr {round($::flow::floorplan(notch_y) * [[$block getDieArea] yMax])}]
proc arm {y} {
  return [expr {$y < $::notch_y ? "lower" : "upper"}]
}
puts "spares: $::env(SPARES_DEF), [llength $used] used, clusters centred below y [um $notch_y] um in the lower arm"
puts [format "  %-6s %-22s %12s %12s %12s" type cell "lower free" "upper free" "all free"]
set centres [cluster_centres $spare_set]
set tally {}
dict for {name record} $spare_set {
  lassign $record cluster type number inst
  if {![dict exists $mix $type]} {
    continue
  }
  set arm [arm [lindex [dict get $centres $cluster] 1]]
  set state [expr {$name in $used ? "used" : "free"}]
  foreach key [list "$type $arm all" "$type all all" "$type $arm $state" "$type all $state"] {
    dict incr tally $key
  }
}
proc tally {key} {
  return [expr {[dict exists $::tally $key] ? [dict get $::tally $key] : 0}]
}
dict for {type item} $mix {
  set columns {}
  foreach arm {lower upper all} {
    lappend columns "[tally "$type $arm free"] of [tally "$type $arm all"]"
  }
  puts [format "  %-6s %-22s %12s %12s %12s" $type [lindex $item 0] {*}$columns]
}

# List the clusters
set cells {}
set cells_free {}
dict for {name record} $spare_set {
  lassign $record cluster type number inst
  if {[dict exists $mix $type]} {
    dict incr cells $cluster
    if {$name ni $used} {
      dict incr cells_free $cluster
    }
  }
}
puts [format "  %-10s %9s %9s %6s %9s" cluster "x (um)" "y (um)" arm "free"]
dict for {cluster centre} $centres {
  lassign $centre x y
  set count [expr {[dict exists $cells $cluster] ? [dict get $cells $cluster] : 0}]
  set count_free [expr {[dict exists $cells_free $cluster] ? [dict get $cells_free $cluster] : 0}]
  puts [format "  %-10s %9s %9s %6s %9s" [cluster_name $cluster] [um $x] [um $y] [arm $y] "$count_free of $count"]
}

# List the revision pairs and the byte that they spell
set pairs [revision_pairs $block]
if {![dict size $pairs]} {
  puts "revision: no cells match $::flow::spares(revision_cells)"
  exit 0
}
set bits {}
dict for {hierarchy insts} $pairs {
  dict set bits [revision_bit $hierarchy] $insts
}
puts [format "  %-4s %-48s %9s %9s %6s" bit "driving cell" "x (um)" "y (um)" value]
set value 0
set known 0
foreach bit [lsort -integer -decreasing [dict keys $bits]] {
  set drivers {}
  foreach inst [dict get $bits $bit] {
    if {[output_loads $inst] > 0} {
      lappend drivers $inst
    }
  }
  if {[llength $drivers] != 1} {
    puts [format "  %-4s %-48s" $bit "[llength $drivers] tie cells drive loads"]
    continue
  }
  set driver [lindex $drivers 0]
  set high [string match TIEHI* [[$driver getMaster] getName]]
  lassign [$driver getLocation] x y
  puts [format "  %-4s %-48s %9s %9s %6s" $bit [$driver getName] [um $x] [um $y] $high]
  if {$bit >= 0} {
    set value [expr {$value | ($high << $bit)}]
    incr known
  }
}
if {$known == $::flow::spares(revision_bits) && [dict size $bits] == $known} {
  puts [format "revision: byte 0x%02X" $value]
} else {
  puts "revision: $known of $::flow::spares(revision_bits) bits read, no byte"
}
