# Move one revision tie cell away from its partner

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::flow::spares(revision_cells) [$inst getName]] && [string match *low [$inst getName]]} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 5400}] $y
    $inst setPlacementStatus $status
    set moved 1
    break
  }
}
if {!$moved} {
  error "no low revision tie cell matches $::flow::spares(revision_cells)"
}
