Run 22: first sign-off of the change
====================================

Run 22 ran the change's sign-off configuration
(``signoff/meshlet_decoder_1_2.toml``) on the layout of run 21's third
try, in a working build of commit 7e9420f, without ``--record``. Every
check passed but the record, which had no rows for the configuration yet:

::

   PASS  equiv        6 of 6 items passed, 332 s
   PASS  frozen       9 of 9 items passed, 341 s
   PASS  rtl          6 of 6 items passed, 461 s
   PASS  slack        36 of 36 items passed, 577 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL meshlet_decoder_1_2 (not signed off): 29 passed; failed: record;
   not applicable: antenna, rebuilt, levels, faults

The frozen check held ports, placement, base layers, clock trees, pins,
pin order, outline and the M8 and M9 layers against run 20's final DEF,
with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and ``nets_rerouted`` at 63. The change stage had
rerouted 47 nets; the router moved 16 neighbours as well. Moving the
release bit to its tie-high cell and giving the tie-low cell the tie-high
cell's unread net kept both cells connected, so no cell counts as removed
(run 19 had left the tie-low cell open and counted one).

============================ ================ ================
Figure                       Run 17 (1.1)     Run 22 (change)
============================ ================ ================
Setup at SS                  +17.0 ps         +17.2 ps
Hold at FF, both modes       +12.6 ps         +12.8 ps
Hold at SS, both modes       +30.9 ps         +30.4 ps
Static drop VDD, VSS         2.04%, 1.94%     2.04%, 1.94%
Power at TT                  181.1 mW         181.1 mW
Wire length                  879,030 um       879,422 um
Synthesis cells              51,484           51,519 (patched RTL)
============================ ================ ================

The worst setup path is release 1.1's, from ``u_axi.request_address_q[6]``
to ``register_read_data[7]``. ``equiv`` and ``rtl`` compared the changed
netlist with the patched RTL and its synthesis. Release 1.2's own checks
then passed on the same build: the four-state reset check on the patched
RTL and the changed netlist, scan shift through all 32 chains, the
floorplan check (12 of 12, 13 spares used, byte 0x03) and on run 20's
layout with none used (12 of 12, byte 0x02), the patched bench's
``gather_latency``, ``workload`` and ``registers`` runs on the changed
netlist, and ``make counter-clear-1-1``, which failed on release 1.1's
RTL and netlist with the counter messages, as it must.

The LEF abstract of the change, written by ``make views``, equals release
1.1's byte for byte, as do both constraint files. The timing models differ
in 178 arcs, by at most 9.5 ps (``s_axi_wstrb[2]``'s setup at SS), and the
netlists, parasitics and GDS differ.
