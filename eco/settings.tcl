# Release 1.2 change settings

namespace eval change {
  variable settings

  # Counters, the form of each change and the registers whose Q each bit adds at a count, bit 0 first
  # A count in the clearing clock restarts a counter at that count, so only these bits change.
  # TRIANGLES bit 3 is held at 0 by its source's logic but not by the register itself, so it
  # changes too. The select form rewires the AO32 that selects a single-bit counter's next state
  # and adds one OAI21; the or form adds the restart value to each bit's next state in an AO22.
  set settings(counters) {
    meshlets     {form select sources {u_output.slot_free}}
    triangles    {form or sources {u_output.triangles_sent[0] u_output.triangles_sent[1]
                  u_output.triangles_sent[2] u_output.triangles_sent[3]}}
    beats        {form select sources {u_output.output_valid}}
    credit_waits {form select sources {u_issue.credit_wait}}
  }
  set settings(reset_register) {u_core_reset_sync.stage_n[2]}

  # Pins of a group from slowest to fastest in the slow library, so that the latest signal goes last
  # At 20 ps input slew and 2.9 fF, OAI21x1 A1 rises in 33.5 ps and A2 in 32.7 ps, NOR2x1 A in
  # 32.4 ps and B in 30.6 ps, AO32x1 A3 falls in 62.6 ps, A2 in 59.6 ps and A1 in 57.8 ps, and
  # AO22x1 A2 rises in 51.6 ps and A1 in 50.4 ps, and AOI21x1 A2 rises in 23.4 ps and A1 in 22.9 ps.
  set settings(pin_order) {oai21 {A1 A2} nor2 {A B} ao32 {A3 A2 A1} ao22 {A2 A1} aoi21 {A2 A1}}

  # Spares that the floorplan check's bad cases edit
  set settings(reserved) {spare_c20_nand2_0 spare_c30_inv_0 spare_c40_buf_0}

  # Release byte: the bit that moves from its tie-low cell to its tie-high cell
  set settings(revision_bit) 0
  set settings(revision_hierarchy) u_registers.u_revision.g_bit
}
