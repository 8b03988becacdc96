# Draw a VDD strap on M7 through the notch

set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M7]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
set x [expr {[$die xMax] - 10000}]
odb::dbSBox_create $strap $layer $x 0 [expr {$x + 544}] [$die yMax] STRIPE
