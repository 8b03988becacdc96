# Cut one link of a scan chain

foreach inst [[ord::get_db_block] getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set driver [[$si getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN" && [$driver getInst] ne $inst} {
    $si disconnect
    break
  }
}
