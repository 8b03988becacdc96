# Pin placement

# Read the released pin list
# The chip keeps release 1.1's abstract, so every pin is written from scripts/pin_list.py's list
# straight into the database. The pin placement command rounded a 69 nm box to 70 nm (run 18).
set pin_list [file join [file dirname [file normalize [info script]]] pins.tsv]
set listed [dict create]
set stream [open $pin_list]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6 || ![string is integer -strict [lindex $line 2]]} {
    fail "pins: unparsed line in $pin_list: $line"
  }
  dict set listed [lindex $line 0] [lrange $line 1 end]
}
close $stream
if {[dict size $listed] == 0} {
  fail "pins: $pin_list lists no pin"
}

# Write each pin's box
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
dict for {name shape} $listed {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "pins: port $name of the list is not in the netlist"
  }
  lassign $shape layer_name x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail "pins: port $name is listed on $layer_name, which the technology lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

# Compare every signal port's pin with the list
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed $name]} {
    fail "pins: port $name is not in $pin_list"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes ne [list [dict get $listed $name]]} {
    fail "pins: port $name has {$shapes}, the list has {[dict get $listed $name]}"
  }
}
puts "pins: [dict size $listed] pins placed as $pin_list lists them"
