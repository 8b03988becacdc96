Run 23: release 1.2
===================

Run 23 built release 1.2 from a clean checkout of commit aaeffb9 in an
empty build folder:

1. ``make signoff SIGNOFF_FLAGS=--record`` (52 minutes): the flow to
   release 1.1's final database, release 1.1's sign-off in the background,
   and beside it the patched copy, its synthesis, the change stage and the
   change's sign-off; then both sets of own checks and the worst setup
   paths of both layouts.
2. ``make views`` (2.5 minutes) from the changed database.
3. ``signoff run signoff/meshlet_decoder_1_2.toml --release`` on the same
   build (31 minutes).

The whole run took 85 minutes on this machine (15 cores), well
within a working session. Both sign-offs ran side by side at seven jobs
each, in 31 and 32 minutes.

Sign-off
--------

::

   SIGNOFF PASS meshlet_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS meshlet_decoder_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  record       19 of 19 items passed, 0 s      (release bars)
   SIGNOFF PASS meshlet_decoder_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check writes rather than compares under ``--record``. Each
configuration has rows of its own in ``runs/signoff.csv``, named by its
name, and a run with ``--record`` rewrites only its own rows. Release 1.1's
17 rows came out equal to those of run 17, digit for digit, so release
1.1's figures are unchanged, as run 20 had shown with the record compared.
The change's 17 rows are new. The release bars then compared the change's
figures with them.

The change stage found the rebuilt base equal to ``eco/base.sha256``, and
its final DEF equals run 22's byte for byte.

============================ ================ ================ =================
Figure                       Run 17 (1.1)     Run 23, 1.1      Run 23, 1.2
============================ ================ ================ =================
Setup at SS                  +17.0 ps         +17.0 ps         +17.2 ps
Hold at SS, both modes       +30.9 ps         +30.9 ps         +30.4 ps
Hold at FF, both modes       +12.6 ps         +12.6 ps         +12.8 ps
Scan shift setup at SS       +6.26 ns         +6.26 ns         +6.26 ns
Port registers' offset, SS   13.0 ps          13.0 ps          13.0 ps
Clock skew                   45.3 ps          45.3 ps          45.3 ps
Static drop VDD, VSS         2.04%, 1.94%     2.04%, 1.94%     2.04%, 1.94%
Power at TT                  181.1 mW         181.1 mW         181.1 mW
Wire length                  879,033 um       879,033 um       879,422 um
DRC markers in stock rules   105,486          105,486          105,501
Synthesis cells              51,484           51,484           51,519
Coverage, lines and branches 100%, 100%       100%, 100%       100%, 100%
Mutants, all and control     29/30, 18/20     29/30, 18/20     29/30, 18/20
============================ ================ ================ =================

The frozen check of the change held ports, placement, base layers, clock
trees, pins, pin order, outline and M8 and M9 against release 1.1's final
DEF, with ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 63, and the four goals on
them passed. ``equiv`` and ``rtl`` compared the changed netlist with the
patched RTL's synthesis and with the patched RTL.

The worst setup path at SS is release 1.1's. The changed ``TRIANGLES``
inputs now stand second and fourth (``make worst-paths`` on the changed
layout with the change's SS parasitics):

::

   1    +17.19    other        u_axi.request_address_q[6]$_DFFE_PP_/QN -> u_registers.register_read_data[7]$_SDFFE_PP0P_/D
   2    +18.95    other        u_axi.write_strobe[1]$_DFFE_PP_/QN -> u_registers.triangles[1]$_SDFFE_PP0P_/D
   3    +21.15    crossbar     u_gather.g_stage[3].held[17]$_DFF_P_/QN -> u_gather.u_crossbar.g_group[0].selected[179]$_DFF_P_/D
   4    +28.50    other        u_axi.write_strobe[1]$_DFFE_PP_/QN -> u_registers.triangles[2]$_SDFFE_PP0P_/D

The change stage
----------------

The change stage took 41 s in all: 10 s for the change and its routing and
6 to 10 s for each of the four timing sessions. It used 13 spares (three
OAI21, two AO22, two AOI21, five inverters and a NOR2) in clusters 8, 9
and 20, 6.5 to 26.2 um from their registers or enable gates, rerouted 47
nets with no violation and added 389 um of wire: 2 um on M2, 71 on M3, 39
on M4, 132 on M5, 68 on M6 and 78 on M7. Its timing of the points, on the
flow's extraction, functional mode (shift mode gave the same hold and 9 ns
or more of setup):

=============================== ====================== ======================
Point                           setup SS, before/after hold FF, before/after
=============================== ====================== ======================
``meshlets[0]``                 +217.9 / +196.1 ps     +35.6 / +62.8 ps
``triangles[0]``                +266.4 / +155.8 ps     +62.3 / +84.2 ps
``triangles[1]``                +116.1 / +10.6 ps      +53.8 / +67.6 ps
``triangles[2]``                +115.5 / +14.1 ps      +81.3 / +98.1 ps
``triangles[3]``                +265.8 / +135.4 ps     +78.6 / +80.6 ps
``beats[0]``                    +171.3 / +193.8 ps     +34.5 / +57.4 ps
``credit_waits[0]``             +219.3 / +185.4 ps     +40.7 / +72.0 ps
``TRIANGLES`` enable            +69.3 / +10.6 ps       +89.9 / +92.3 ps
shared clear term ``_039693_``  +69.3 / +10.6 ps       +90.0 / +91.6 ps
clear term ``net9616``          +7.5 / +7.8 ps         +83.1 / +83.1 ps
=============================== ====================== ======================

The flow reads these paths 8 ps below sign-off (``triangles[1]`` +10.6
against +18.95 ps). The full table, with every net that got a load, is
``build/meshlet_decoder/change/timing_func.rpt`` and ``timing_shift.rpt``.

Own checks
----------

Release 1.1's own checks passed on its layout: the reset check on the RTL
and the routed netlist, scan shift through 32 chains and its bad case, the
floorplan check (12 of 12, no spare used, byte 0x02) and the bench runs on
the routed netlist. Release 1.2's passed on the changed layout: the reset
check on the patched RTL and the changed netlist, scan shift (14,215 flops)
and its bad case, the floorplan check (12 of 12, 13 spares used, byte
0x03), the patched bench's ``gather_latency`` (6 for every bank, spread 0),
``workload`` (0.968) and ``registers`` runs on the changed netlist, and
``make counter-clear-1-1``:

::

   counter-clear-1-1: +test=counter_clear on release 1.1's rtl
   BENCH FAIL: MESHLETS reads 0x00000001 after a clear in a counting clock, expected 0x00000002 (write taken at cycle 148, read at 156)
   counter-clear-1-1: failed on the rtl by its own check, as it must
   counter-clear-1-1: +test=counter_clear on release 1.1's netlist
   BENCH FAIL: MESHLETS reads 0x00000001 after a clear in a counting clock, expected 0x00000002 (write taken at cycle 148, read at 156)
   counter-clear-1-1: failed on the netlist by its own check, as it must

Views
-----

The views check passed 9 of 9 on release 1.2's views (72 arcs compared at
SS, worst difference 7.83 ps on ``scan_out[17]``, as in run 17). Against
release 1.1's views from run 20's build, the LEF abstract and both
constraint files are equal byte for byte, since the change adds no pin or
obstruction and its wires lie far from every pin window. The timing models
differ in 178 arcs, by at most 9.5 ps (``s_axi_wstrb[2]``, setup at SS)
and by less than 2.4 ps elsewhere. The parasitics hold 13 new nets and
1,016 nets whose capacitance changed, the changed nets and those that run
beside the new wires. The netlists and GDS differ in the changed
connections and wires.

Not run
-------

The DRC deck ran on sign-off's sample of the die's windows, and the
markers in rules that stock blocks also break were not judged. LVS traced
the metal to the cells' pins with the SRAMs as black boxes. The bench's
sweep of a core reset around a clear cannot make a reset, a clear and a
count meet in one clock at the ports, so that case rests on ``equiv`` and
``rtl``.
