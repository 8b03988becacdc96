# Move every register outside the decoder out of its unit by its name
# The worst paths of a layout change from run to run, so no one register is sure to be on them.

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_(fetch|fill|issue|gather|output)\.} [$inst getName]] &&
      [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    $inst rename stray_register_[incr count]
  }
}
