Run 36: release 1.4
===================

Run 36 built release 1.4 from a clean checkout of commit 1e9eccd in an
empty build folder, at 8 layout threads:

1. ``make signoff SIGNOFF_FLAGS=--record`` (46 minutes): the flow to the
   final database, the whole sign-off, the own checks and the worst setup
   paths.
2. ``make views`` (2 minutes) from the final database.
3. ``signoff run signoff/meshlet_decoder.toml --release`` on the same build
   (27 minutes).

The whole run took 75 minutes. Its final DEF equals, byte for byte, that of
a trial build of the same flow files in a copy of the working tree.
Commit 5ec949f, made during the run, adds an extra bench for the mutant
check and changes no file that the layout reads.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  clocks       16 of 16 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed
   N/A   record       figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=51803 die_area_um2=46294 cell_area_um2=10888 wire_length_um=8.9105e+05
            power_mw=95.962 period_ns=0.888 setup_slack_ns=0.045294 hold_slack_ns=0.013552
            timed_endpoints=61918 exceptions=9 excepted_endpoints=398
   SIGNOFF PASS meshlet_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks: 0 failed
   check-views: 9 passed, 0 failed

The goals check held power to at most 140 mW (95.96 mW), setup at SS to
+28.2 ps in both modes (+45.3 ps in ``func``, +6.19 ns in ``shift``) and
hold to 8 ps (+13.6 ps), besides the specification's goals. The faults
check caught all three planted faults, the gate held open among them:

::

   bank_read_gate_open: caught by bench:run/test=workload: %Error: sram_1r1w_128x64.sv:60: Assertion failed
   in meshlet_decoder_tb.dut.u_gather.u_banks.g_bank[0].u_bank: position bank read clock pulsed without an access

The release bars then gave:

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 90 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS meshlet_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and its report marks the run as a release, with no check left out.

``runs/signoff.csv`` holds this run's rows for ``meshlet_decoder``, and
release 1.2's rows of run 23 for its own configuration.

Power
-----

``make power-groups`` on the run's power table (TT, the ``workload`` run):

===================== ======= ======== ========= ======= ======== ======= =========
Group (mW)            Cells   Internal Switching Leakage Estimate Total   Run 30
===================== ======= ======== ========= ======= ======== ======= =========
Position banks        16      22.110   0.153     2.062   24.000   48.325  123.469
Connectivity macros   4       3.420    0.170     0.516   10.000   14.105  22.894
Clock tree            950     1.819    3.748     0.003            5.570   6.275
Clock gates           91      0.078    0.026     0.000            0.104   0.063
Registers             14,215  12.555   1.907     0.005            14.466  14.678
Hold cells            7,042   0.400    0.369     0.000            0.770   0.789
Other logic           50,421  3.099    9.475     0.049            12.623  12.639
Total                 543,616 43.480   15.848    2.634   34.000   95.962  180.805
===================== ======= ======== ========= ======= ======== ======= =========

============================ ========== ==========
Sign-off figure (mW)         Run 30     Run 36
============================ ========== ==========
``power_mw``                 180.81     95.96
``macro_power_mw``           146.36     62.43
``clock_power_mw``           6.34       5.67
``sequential_power_mw``      14.68      14.47
``combinational_power_mw``   13.43      13.39
``leakage_power_mw``         2.63       2.63
============================ ========== ==========

Run 31 estimated 96.6 mW for the gated RTL. The clock tree holds 36 macro
buffers, the 41 delay buffers ahead of macro gates and the 10 that delay
``axi_clk``, and the clock gates include the 36 new ones. The fixed macro
estimates, 34 mW, are now over a third of the block.

Macro clocks
------------

Each macro clock pin hangs on a BUFx12 of its own behind its gate, and
both stand beside the driver of the tree net that feeds the gate. At the
clock stage (SS, global routes) the banks' clocks led the registers that
feed them by 10.2 to 52.1 ps (mean 31.3 ps, target 40 ps), the connectivity
macros 0 and 1 by 30.8 and 29.2 ps, and the connectivity macros 2 and 3
came 24.9 and 25.5 ps after them, since no tree net within reach is early
enough for a gate and a buffer there. ``make worst-paths`` on sign-off's SS
parasitics gives each pin's gate enable path, clock arrival and slew:

=================================== ============== ============== ============
Macro clock pins                    Enable slack   Clock at SS    Slew at SS
=================================== ============== ============== ============
Connectivity macros 0 to 3          +87.0 ps       313 to 365 ps  59 to 72 ps
Bank read clocks (16)               +157.4 ps      286 to 321 ps  31 to 79 ps
Bank write clocks (16)              +178.9 ps      284 to 320 ps  33 to 81 ps
=================================== ============== ============== ============

The connectivity enables' worst path starts at the fill unit's
``slot_ready_q``, through the decoder's read request; the banks' worst
enable path is the core reset's, which opens every gate. The macros'
Liberty allows 227 ps of slew at their clock pins. Read with OpenSTA on
sign-off's TT parasitics, the worst macro clock pin slew is 73.8 ps, where
run 30's was 137.3 ps with one buffer on both pins of a bank.

Against release 1.3 and release 1.0
-----------------------------------

======================================= ================= ================= =================
Figure                                  Run 11 (1.0)      Run 30 (1.3)      Run 36 (1.4)
======================================= ================= ================= =================
Sign-off                                PASS, 29          PASS, 29          PASS, 29
Setup at SS, TT, FF (ps)                +28.2, +135, +199 +32.1, +155, +209 +45.3, +150, +203
Hold at SS, TT, FF (ps)                 +17.9, +9.1, +3.2 +31.9, +26.5,     +20.8, +24.4,
                                                          +15.6             +13.6
Scan shift setup at SS (ns)             +6.32             +6.18             +6.19
Port register offset, clk, SS, FF (ps)  12.4, 10.6        17.9, 13.5        19.2, 14.9
Clock skew, clock slew (ps)             22.9, 43.8        47.4, 40.5        43.9, 46.1
Static drop VDD, VSS                    2.03%, 1.94%      2.04%, 1.94%      0.91%, 0.93%
Power at the workload (mW)              180.8             180.8             96.0
Cells at synthesis                      51,396            51,779            51,803
Cell area (um2)                         10,653            10,937            10,888
Hold cells, their area                  5,213, 333 um2    7,383, 471 um2    7,042, 454 um2
Placed cells                            69,191            73,729            72,719
Wire length (um)                        873,410           898,362           891,055
Utilization over the L                  55.9%             56.7%             56.6%
SLVT share                              3.6%              3.7%              3.8%
Spares, farthest register               none              854, 18.8 um      854, 19.3 um
DRC stock markers not judged            106,798           105,136           106,342
Exceptions, excepted endpoints          7, 4              9, 398            9, 398
Coverage, lines and branches            100%, 100%        100%, 100%        100%, 100%
Mutants, all and control                29/30, 18/20      29/30, 18/20      28/30, 19/20
Gather latency, every bank (clocks)     6, spread 0       6, spread 0       6, spread 0
Throughput (triangle per lane, clock)   0.968             0.968             0.968
Floorplan check                         passed            13 of 13          13 of 13
Views check                             9 passed          9 passed          9 passed
======================================= ================= ================= =================

Run 11's hold cells come from a rebuild of commit 1cde82b whose sign-off
slack equals run 11's. The gather latency and throughput hold on the RTL
(sign-off's bench check) and on the routed netlist (the own checks'
``gather_latency`` and ``workload`` runs). The mutant check drew a new
mutant in the clock gate wrappers: the read gate of bank 8 held open, which
changes no output and survived the locked bench. The extra bench of commit
5ec949f catches it (29 of 30 and 19 of 20), but sign-off does not count an
extra bench at a release, so this run's figures are the locked bench's.
The worst setup path is the AXI write strobes into the register block's
counters (+45.3 ps), with the decode loop at +45.8 ps.

Pins and views
--------------

The floorplan check compared all 1,571 signal pins with ``flow/pins.tsv``
and found them equal. At the first clock tree the port registers stood
within 21.0 ps of their clock's mean at SS (the stage's limit is 34 ps),
and sign-off read 19.2 ps at SS against its 44.4 ps. The LEF abstract's 1,573 pins and its header equal
release 1.3's of run 30; the covers of M1 to M3, M8 and M9 are equal, those
of M4 to M7 differ in small pieces next to the pin windows, where the
block's own wires reach its pins (equal area within 0.1 um2 a layer), and
the implant layers follow the cells. The views check passed 9 of 9, with a
worst arc difference of 9.57 ps at ``tri_meshlet[13]`` against the 15 ps
allowed.

Local CI passed on commit 1e9eccd from a clean checkout with an empty
``HOME`` in 8.8 minutes.
