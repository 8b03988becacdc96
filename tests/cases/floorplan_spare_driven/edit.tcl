# Put one input of a free spare gate on a functional net

set block [ord::get_db_block]
set net NULL
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]
      || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      break
    }
  }
  if {$net ne "NULL"} {
    break
  }
}
set input [[$block findInst spare_c20_nand2_0] findITerm A]
$input disconnect
$input connect $net
