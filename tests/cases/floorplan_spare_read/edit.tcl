# Let a free spare inverter drive one input of a functional gate

set block [ord::get_db_block]
set net [odb::dbNet_create $block spare_c30_inv_0_y]
[[$block findInst spare_c30_inv_0] findITerm Y] connect $net
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
      break
    }
  }
  if {$input ne ""} {
    $input disconnect
    $input connect $net
    break
  }
}
