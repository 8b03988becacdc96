# Move the tri_valid pin from the notch edge to the bottom edge

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M5]
set bterm [$block findBTerm tri_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 200012 0 200036 240
$pin setPlacementStatus FIRM
