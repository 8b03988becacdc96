# Move a cell into the notch

set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMax] - 5000}]
    break
  }
}
