Run 17: release 1.1
===================

Run 17 is the release run of release 1.1. It was ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 09dff14 in an
empty build folder, at 8 layout threads, with ``make views`` run beside the
sign-off once the final stage had finished. The flow reached the final
database, GDS and feed points, the sign-off command gave SIGNOFF PASS with
nothing pending, every own check passed, and the views check passed.
``runs/signoff.csv`` is this run's record. Its layout is the same as run
16's, which ran the same commit at the same thread count.

Report lines
------------

::

   PASS  ir           2 of 2 items passed, 1308 s
   PASS  clocks       16 of 16 items passed, 1793 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=51484 die_area_um2=46294 cell_area_um2=10826
            power_mw=181.11 setup_slack_ns=0.017019 hold_slack_ns=0.012643
   SIGNOFF PASS meshlet_decoder: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record
   own checks: 0 failed
   check-views: 9 passed, 0 failed

After the run, the sign-off command ran once more on the same build with
``--release`` (the release bars, under which no item may be open) and
``--out build/signoff/release-bars``. It gave ``SIGNOFF PASS
meshlet_decoder: 30 passed; not applicable: frozen, antenna, rebuilt,
levels``, the record compared with ``runs/signoff.csv`` (19 of 19 items),
and its report marks the run as a release.

One row of the views check's arc table in its log is garbled: the row of
``s_axi_rvalid`` reads ``delay r     delay rise 557.71 557.72 0.00 0.39``,
with part of its text repeated. The cause was not found in this run. The
check judges the values it computes, not the log, and the row's figures
are within the allowance. It was found later: the check printed the whole
table with one Tcl ``puts``, and the layout tool's standard output repeats
the 12 bytes after each 4,096-byte block of such a print. That row held
the table's one block boundary. The check now prints a row at a time, and
its log is whole on the same views (``tools/README.rst``, *Known
faults*).

Spare cells and revision ties
-----------------------------

The floorplan check on the final layout passed 12 of 12 items:

::

   spares: 61 clusters, 854 spares (854 expected): nand2 122, nor2 122, inv 183,
           aoi21 61, oai21 61, ao22 61, xor2 61, buf 61, sdfh 122
   spares: 0 used, free nand2 122, nor2 122, inv 183, aoi21 61, oai21 61, ao22 61,
           xor2 61, buf 61, sdfh 122
   spares: 14093 functional registers, the farthest
           u_gather.u_crossbar.g_group\[0\].selected\[148\]$_DFF_P_ at (218.727, 77.625)
           is 18.9 um from the centre of spare_c30, limit 25.0 um
   revision: 8 pairs, byte 0x02

The spares take 122 um2, 1.1% of the 10,826 um2 of cells in sign-off and
1.1% of run 11's 10,653 um2. The scan shift check flushed all 32 chains
with 14,215 flops, the 122 spare flops among them. The bench read ``ID``
as 0x4D494402 on the RTL (sign-off's bench check) and on the routed
netlist (sign-off's gate-level check, and the ``registers`` run of ``make
bench-netlist``).

Hold margin
-----------

Hold in sign-off is at least 8 ps at FF and SS in both modes. The worst
hold path at both corners is an input, ``l2_rsp_data[468]`` into
``u_fill.line_data[468]``. The final stage's scan shift hold on its own
extraction was +14.1 ps. The differences that set each stage's target are
in the record of run 12.

Setup at SS is +17.0 ps, below run 11's +28.2 ps. The worst path is a
crossing from ``axi_clk`` into the register block's read data,
``u_axi.request_address_q[6]`` to ``u_registers.register_read_data[7]``,
with four hold cells of 105 ps at its data input, which the crossing's hold
target put there; the next is the return crossbar at +21.2 ps. Runs 12, 13
and 14 tried three ways to keep the margin (targets per path group, a setup
guard during hold repair, a lower target in the clock stage), and none
restored it.

Against run 11
--------------

======================================= ================= =================
Figure                                  Run 11            Run 17
======================================= ================= =================
Sign-off                                PASS, 29          PASS, 29
Setup at SS, TT, FF (ps)                +28.2, +135, +199 +17.0, +154, +208
Hold at SS, TT, FF (ps)                 +17.9, +9.1, +3.2 +30.9, +20.7, +12.6
Scan shift setup at SS (ns)             +6.32             +6.26
Scan shift hold, final stage (ps)       not reported      +14.1
Port register offset, clk, SS, FF (ps)  12.4, 10.6        13.0, 7.8
Clock skew, clock slew (ps)             22.9, 43.8        45.3, 47.3
Static drop VDD, VSS                    2.03%, 1.94%      2.04%, 1.94%
Power at the workload (mW)              180.8             181.1
Cells at synthesis                      51,396            51,484
Cell area (um2)                         10,653            10,826
Spare cells, area, share                none              854, 122 um2, 1.1%
Wire length (um)                        873,410           879,033
Placed cells                            69,191            71,068
Utilization over the L                  55.9%             56.4%
SLVT share                              3.6%              3.5%
DRC stock markers not judged            106,798           105,486
Gather latency, every bank (clocks)     6, spread 0       6, spread 0
Throughput (triangle per lane, clock)   0.968             0.968
Views check                             9 passed          9 passed
======================================= ================= =================

The clock skew figure rose to 45.3 ps, from 39.0 ps in run 15 and 22.9 ps
in run 11, as the spare flops joined the trees and the clock stage moved
128 clock cells back over the straps. No limit applies to it. The port
registers, on which the port budgets rest, stay within 13.0 ps of their
clock's mean at SS.
