# Swap two cells in five to their SLVT twins

set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_(R|L)$} $name -> base vt]} {
    continue
  }
  set twin [$db findMaster ${base}_SL]
  if {$twin ne "NULL" && $count % 5 < 2} {
    $inst swapMaster $twin
  }
  incr count
}
