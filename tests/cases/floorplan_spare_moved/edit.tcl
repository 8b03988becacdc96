# Move one spare buffer 10 um away from its cluster

set inst [[ord::get_db_block] findInst spare_c40_buf_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10044}] $y
$inst setPlacementStatus FIRM
