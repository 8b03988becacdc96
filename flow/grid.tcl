# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, straps and the top level's layers, with supply pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins $::flow::grid(pin_layers)
add_pdn_stripe -grid core -layer M1 -width $::flow::grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $::flow::grid(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap $::flow::grid([string tolower $layer])
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::flow::grid(cut_pitch_m6_m7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::flow::grid(cut_pitch_m8_m9)

# Join each macro's M4 supply bars to the straps above
# The macros draw most of the block's current through their M4 bars, so M5 straps cross them
# more densely than the core's to carry it up to M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $::flow::grid(macro_halo)
set strap $::flow::grid(macro_m5)
add_pdn_stripe -grid macros -layer M5 -width [dict get $strap width] -spacing [dict get $strap spacing] \
  -pitch [dict get $strap pitch] -offset [dict get $strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Keep supply pins on the top level's layers only
# pdngen also puts pin shapes wherever rails and straps meet the die's edge.
foreach net_name {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $::flow::grid(pin_layers)} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      foreach shape $kept {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin {*}$shape
        $pin setPlacementStatus FIRM
      }
    }
  }
}
