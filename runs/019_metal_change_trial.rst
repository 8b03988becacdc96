Run 19: trial metal-only changes (not committed)
================================================

Run 19 tried on the final database of run 17 two changes of the kind that
the next release will make, to see whether the base layers of release 1.1
carry them. Each was made by a scratch script in the layout tool, which is
not part of the flow.

Release byte
------------

The first change moved bit 0 of the release byte from its tie-low cell
to its tie-high cell, so that ``ID`` reads 0x4D494403. It cleared
``dont_touch`` on the pair and on the bit's net, disconnected the tie-low
cell's output, connected the tie-high cell's output to the bit's net (and
removed the tie-high cell's own unloaded net), destroyed that net's wires
between an incremental global route's start and end, and ran the detailed
router at 8 threads. It then set ``dont_touch`` on the pair again. Without
clearing ``dont_touch`` first, the database refused the edit:

::

   [ERROR ODB-0370] Attempt to disconnect term H of dont_touch instance u_registers.u_revision.g_bit\[0\].u_tie_high

The router rerouted the one net in 2 s with no violation. The sign-off
command then ran its frozen and routing checks on the changed layout, with
run 17's final DEF as the start and ports, base layers, placement, clock
tree, pins, pin order and outline kept:

::

   PASS  frozen       7 of 7 items passed, 214 s
   PASS  routing      6 of 6 items passed, 464 s
   frozen figures: cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0,
                   nets_rerouted 1

The report does not name the cell counted as removed. The tie-low cell,
left with no connection, is the likely one, and the base layers item found
no change. The bench's
``registers`` run on the changed netlist, with ``ID_VALUE`` set to
0x4D494403, passed, and the same run on run 17's netlist failed as it must
(``BENCH FAIL: ID reads 4d494402``).

Two spare inverters
-------------------

The second change, again on run 17's final database, put two spare
inverters of cluster 30 (``spare_c30_inv_0`` and ``spare_c30_inv_1``) in
series into the data input of the register farthest from any cluster,
``u_gather.u_crossbar.g_group[0].selected[148]``, 18.9 um away, which
leaves the function as it was. The inverters' inputs were taken off the
cluster's tie net and two new nets were made. The router rerouted the
changed nets with no violation, and the frozen and routing checks passed
with ``cells_removed`` 0 and ``nets_rerouted`` 4. The floorplan check on
the changed layout failed with the used-spare list empty, naming the four
connections:

::

   FAIL spares: 4 problems
     spare_c30_inv_0/A is on net _044474_, not on its tie net spare_c30_tie
     spare_c30_inv_0/Y is read by spare_c30_inv_1/A
     spare_c30_inv_1/A is on net eco_spare_middle, not on its tie net spare_c30_tie
     spare_c30_inv_1/Y is read by u_gather.u_crossbar.g_group\[0\].selected\[148\]$_DFF_P_/D

With the two inverters added to a scratch copy of ``eco/used_spares.txt``
it passed all 12 items (``spares: 2 used, free ... inv 181 ...``). The
bench's ``gather_latency``, ``workload`` and ``registers`` runs passed on
the changed netlist, with latency 6 for every bank and 0.968 triangle per
lane per clock.

Not run
-------

Neither changed layout went through the GDS merge, extraction or the rest
of sign-off (timing, drop, DRC, LVS, equivalence, and the RTL check, which
would need the RTL changed to match). The integration notes give the steps
for the next release.
