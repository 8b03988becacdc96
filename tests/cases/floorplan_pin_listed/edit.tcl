# Make the axi_rst_n pin 1 nm taller than the released list has it

set block [ord::get_db_block]
set bterm [$block findBTerm axi_rst_n]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + 1}]]
  }
  odb::dbBPin_destroy $bpin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$shape
$pin setPlacementStatus FIRM
