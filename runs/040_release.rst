Run 40: release 1.5
===================

Run 40 built release 1.5, the 1.2 GHz grade, from a clean checkout of
commit 10a9358 in an empty build folder, at 8 layout threads:

1. ``make signoff SIGNOFF_FLAGS=--record`` (46 minutes): the flow to the
   final database, the whole sign-off, the own checks and the worst setup
   paths.
2. ``make views`` (2 minutes) from the final database.
3. ``signoff run signoff/meshlet_decoder.toml --release`` on the same build
   (25 minutes).

The whole run took 73 minutes. Its final DEF and netlist equal,
byte for byte, those of run 39 in the working tree. Commits made during
the run change documents, run records and the worst-path report, which
reads the layout and changes nothing in it.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed, 626 s
   PASS  power        4 of 4 items passed, 755 s
   PASS  ir           2 of 2 items passed, 989 s
   PASS  mutants      2 of 2 items passed, 1345 s
   PASS  clocks       16 of 16 items passed, 1447 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 103 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=51633 die_area_um2=46294 cell_area_um2=10868 wire_length_um=8.7207e+05
            power_mw=99.699 period_ns=0.833 setup_slack_ns=0.013642 hold_slack_ns=0.010428
            timed_endpoints=61918 exceptions=9 excepted_endpoints=398
   SIGNOFF PASS meshlet_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks: 0 failed
   check-views: 9 passed, 0 failed

The goals check held the period to at most 833 ps, functional setup at SS
to at least 0 (+13.6 ps), shift-mode setup at SS to +28.2 ps (+6.31 ns),
hold to 8 ps (+10.4 ps at FF) and power to 140 mW (99.70 mW), besides the
specification's goals. The faults check caught all four planted faults,
the register write made a clock late among them. The own checks passed:
the reset check on the RTL and the routed netlist, scan shift through all
32 chains and its bad case, the floorplan check 13 of 13, and the bench's
``gather_latency``, ``workload`` and ``registers`` runs on the routed
netlist at 833 ps.

The release bars then gave:

::

   PASS  mutants      2 of 2 items passed, 1074 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 86 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS meshlet_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and its report marks the run as a release, with no check left out. Its
mutant check counts the locked bench alone, 28 of 30 and 19 of 20. The
faults check's line for the new fault:

::

   register_write_late | caught by bench:run/test=axi_reset: %Error: control_registers.sv:147: Assertion failed
   in meshlet_decoder_tb.dut.u_registers: register write to TRIANGLES did not take effect in the clock after its access

``runs/signoff.csv`` holds this run's rows for ``meshlet_decoder``, and
release 1.2's rows of run 23 for its own configuration.

Timing by class
---------------

``make setup-classes`` on sign-off's SS table, against release 1.4's
layout at 833 ps (run 37):

====================================== ============ ============
Class                                  Run 37 (ps)  Run 40 (ps)
====================================== ============ ============
ports, L2 return                       -1.3         +13.6
decode unit, other paths               -8.2         +26.0
issue unit                             -8.2         +30.1
ports, L2 request                      -0.9         +47.5
connectivity macros                    +32.0        +51.8
position banks and return crossbar     -0.2         +71.7
ports, descriptors                     +26.0        +72.5
decode loop                            -9.2         +81.3
fill and fetch units                   -9.1         +86.1
ports, triangle output                 +61.4        +98.2
register block and AXI slave           -5.9         +108.5
AXI crossings into the register block  -9.7         +115.9
====================================== ============ ============

The worst path is the fill unit's line gate enable from ``l2_rsp_valid``,
whose gate is clocked 162 ps before the mean. The decode loop's worst path
runs from ``u_decode.front_length[0]`` to ``u_decode.window_keep[15]``.
Clock latency at SS was 312.4 ps on ``clk`` and 320.3 ps on ``axi_clk``
(release 1.4: 314.5 and 338.9 ps), so an AXI launch now comes 7.9 ps after
``clk``'s mean rather than 24.4 ps.

Power
-----

``make power-groups`` on the run's power table (TT, the ``workload`` run):

===================== ======= ======== ========= ======= ======== ======= =========
Group (mW)            Cells   Internal Switching Leakage Estimate Total   Run 36
===================== ======= ======== ========= ======= ======== ======= =========
Position banks        16      23.541   0.143     2.062   24.000   49.747  48.325
Connectivity macros   4       3.641    0.189     0.516   10.000   14.346  14.105
Clock tree            945     1.964    3.976     0.003            5.943   5.570
Clock gates           91      0.083    0.025     0.000            0.108   0.104
Registers             14,215  13.400   2.133     0.005            15.538  14.466
Hold cells            6,705   0.376    0.328     0.000            0.705   0.770
Other logic           50,792  3.391    9.837     0.084            13.312  12.623
Total                 544,444 46.397   16.632    2.670   34.000   99.699  95.962
===================== ======= ======== ========= ======= ======== ======= =========

The power rose 3.9% for a clock 6.6% faster, since the 34 mW of fixed
macro estimates do not scale with it. Leakage rose from 2.634 to 2.670 mW
with the SLVT share from 3.8% to 7.2%.

Macro clocks
------------

At the clock stage the banks' clocks led the registers that feed them by
15.6 to 56.7 ps (mean 42.2 ps, target 40 ps). The connectivity macros 2
and 3 led theirs by 28.6 and 48.3 ps, through two and one delay buffers,
and the connectivity macros 0 and 1 came 6.6 and 5.0 ps after theirs.
``make worst-paths`` gives the connectivity gates' enable slack as +51.8 to
+99.5 ps, and the bank gates' as +130.8 ps or more.

Against release 1.4 and release 1.0
-----------------------------------

======================================= ================= ================= =================
Figure                                  Run 11 (1.0)      Run 36 (1.4)      Run 40 (1.5)
======================================= ================= ================= =================
Core clock period                       888 ps            888 ps            833 ps
Sign-off                                PASS, 29          PASS, 29          PASS, 29
Setup at SS, TT, FF (ps)                +28.2, +135, +199 +45.3, +150, +203 +13.6, +102, +153
Hold at SS, TT, FF (ps)                 +17.9, +9.1, +3.2 +20.8, +24.4,     +12.0, +16.8,
                                                          +13.6             +10.4
Scan shift setup at SS (ns)             +6.32             +6.19             +6.31
Port register offset, clk, SS, FF (ps)  12.4, 10.6        19.2, 14.9        14.6, 11.7
Clock skew, clock slew (ps)             22.9, 43.8        43.9, 46.1        48.7, 40.2
Static drop VDD, VSS                    2.03%, 1.94%      0.91%, 0.93%      0.98%, 1.00%
Power at the workload (mW)              180.8             96.0              99.7
Cells at synthesis                      51,396            51,803            51,633
Cell area (um2)                         10,653            10,888            10,868
Hold cells, their area                  5,213, 333 um2    7,042, 454 um2    6,705, 431 um2
Placed cells                            69,191            72,719            72,748
Wire length (um)                        873,410           891,055           872,067
Utilization over the L                  55.9%             56.6%             56.5%
SLVT share                              3.6%              3.8%              7.2%
Spares, farthest register               none              854, 19.3 um      854, 19.8 um
DRC stock markers not judged            106,798           106,342           100,160
Exceptions, excepted endpoints          7, 4              9, 398            9, 398
Coverage, lines and branches            100%, 100%        100%, 100%        100%, 100%
Mutants, all and control                29/30, 18/20      28/30, 19/20      29/30, 19/20
Gather latency, every bank (clocks)     6, spread 0       6, spread 0       6, spread 0
Throughput (triangle per lane, clock)   0.968             0.968             0.968
Floorplan check                         passed            13 of 13          13 of 13
Views check                             9 passed          9 passed          9 passed
======================================= ================= ================= =================

The gather latency and throughput hold on the RTL (sign-off's bench check)
and on the routed netlist (the own checks' ``gather_latency`` and
``workload`` runs). This run's mutant figures count the extra bench in
all twelve bench runs; sign-off's note gives 28 of 30 (93.3%) and 19 of
20 for the locked bench alone, which is what binds at a release. The
trim's one attempt was taken back, as in run 39, so the layout keeps the
routed repair's 6,705 hold cells.

Pins and views
--------------

The floorplan check compared all 1,571 signal pins with ``flow/pins.tsv``
and found them equal. At the first clock tree the port registers stood
within 16.8 ps of their clock's mean at SS and 26.5 ps at FF (the stage's
limit is 34 ps), and sign-off read 14.6 ps at SS, 12.4 ps at TT and
11.7 ps at FF against its 41.65 ps. The LEF abstract's 1,573 pins and its
header equal release 1.4's of run 36. The covers of M1 to M3, M8 and M9
are equal; those of M4 to M7 differ in small pieces next to the pin
windows, by at most 0.9 um2 a layer, and the implant layers follow the
cells. The views check passed 9 of 9, with a worst arc difference of
5.99 ps at ``tri_valid`` against the 15 ps allowed.

The 1.125 GHz grade
-------------------

Run 41 timed this run's final layout at 888 ps and 1.776 ns with sign-off's
parasitics and slack checks, in a copy of the checkout with only the
period changed, in an output folder of its own. Setup at SS was
+68.6 ps, exactly 55.0 ps above this run's, on the same path, and hold
equalled this run's at every corner (+10.4 ps at FF, +12.0 ps at SS).
Shift-mode timing did not change. No other check ran at 888 ps.

Not exact in this run
---------------------

The four-state reset check of commit 10a9358 still drove ``clk`` at
888 ps. It runs without delays, so its result does not depend on the
period, and commit 17ae88b drives it at 833 ps. The ``make
access-count`` rule likewise ran the bench at its default period until
commit 9935c12; it counts clocks, not time.
