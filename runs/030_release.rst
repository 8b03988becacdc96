Run 30: release 1.3
===================

Run 30 built release 1.3 from a clean checkout of commit 8b6dae2 in an
empty build folder, at 8 layout threads:

1. ``make signoff SIGNOFF_FLAGS=--record`` (38 minutes): the flow to the
   final database, the whole sign-off, the own checks and the worst setup
   paths.
2. ``make views`` (2 minutes) from the final database.
3. ``signoff run signoff/meshlet_decoder.toml --release`` on the same build
   (24 minutes).

The whole run took 64 minutes.

A first attempt on commit 1060328 was stopped in its sign-off, because
local CI on that commit failed the early sign-off of the placed layout:

::

   FAIL  constrained  18 of 19 items passed, 159 s
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): scan_out[6]

The handshake's hold exception then named every end on ``clk``, and in the
placed layout a scan chain ended on one of the handshake registers, whose
output port ``scan_out[6]`` is timed against ``clk``. Commit 8b6dae2 drops
the check into the ``clk`` registers alone. The final layout did not move:
its DEF and netlist equal run 27's byte for byte.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed, 614 s
   PASS  ir           2 of 2 items passed, 1044 s
   PASS  clocks       16 of 16 items passed, 1425 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 67 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=51779 die_area_um2=46294 cell_area_um2=10937 wire_length_um=8.9836e+05
            power_mw=180.81 period_ns=0.888 setup_slack_ns=0.032097 hold_slack_ns=0.015619
            timed_endpoints=61846 exceptions=9 excepted_endpoints=398
   SIGNOFF PASS meshlet_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks: 0 failed
   check-views: 9 passed, 0 failed

The goals check held setup at SS to +28.2 ps in both modes (+32.1 ps in
``func``, +6.18 ns in ``shift``) and hold to 8 ps (+15.6 ps), besides the
specification's goals. The release bars then gave:

::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 72 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS meshlet_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and its report marks the run as a release, with no check left out.

``runs/signoff.csv`` holds this run's rows for ``meshlet_decoder``, and
release 1.2's rows of run 23 for its own configuration.

Against release 1.2 and release 1.0
-----------------------------------

======================================= ================= ================= =================
Figure                                  Run 11 (1.0)      Run 23 (1.2)      Run 30 (1.3)
======================================= ================= ================= =================
Sign-off                                PASS, 29          PASS, 29          PASS, 29
Setup at SS, TT, FF (ps)                +28.2, +135, +199 +17.2, +154, +208 +32.1, +155, +209
Hold at SS, TT, FF (ps)                 +17.9, +9.1, +3.2 +30.4, +20.7,     +31.9, +26.5,
                                                          +12.8             +15.6
Scan shift setup at SS (ns)             +6.32             +6.26             +6.18
Port register offset, clk, SS, FF (ps)  12.4, 10.6        13.0, 7.8         17.9, 13.5
Clock skew, clock slew (ps)             22.9, 43.8        45.3, 47.3        47.4, 40.5
Static drop VDD, VSS                    2.03%, 1.94%      2.04%, 1.94%      2.04%, 1.94%
Power at the workload (mW)              180.8             181.1             180.8
Cells at synthesis                      51,396            51,519            51,779
Cell area (um2)                         10,653            10,826            10,937
Hold cells, their area                  5,213, 333 um2    6,182, 390 um2    7,383, 471 um2
Placed cells                            69,191            71,068            73,729
Wire length (um)                        873,410           879,422           898,362
Utilization over the L                  55.9%             56.4%             56.7%
SLVT share                              3.6%              3.5%              3.7%
Spares, farthest register               none              854, 18.9 um      854, 18.8 um
DRC stock markers not judged            106,798           105,501           105,136
Exceptions, excepted endpoints          7, 4              7, 4              9, 398
Coverage, lines and branches            100%, 100%        100%, 100%        100%, 100%
Mutants, all and control                29/30, 18/20      29/30, 18/20      29/30, 18/20
Gather latency, every bank (clocks)     6, spread 0       6, spread 0       6, spread 0
Throughput (triangle per lane, clock)   0.968             0.968             0.968
Floorplan check                         passed            12 of 12          13 of 13
Views check                             9 passed          9 passed          9 passed
======================================= ================= ================= =================

Run 11's hold cells come from a rebuild of commit 1cde82b whose sign-off
slack equals run 11's; run 23's hold cells and cell area are release
1.1's of run 17, which release 1.2 kept. The gather latency and throughput
hold on the RTL (sign-off's bench check) and on the routed netlist (the own
checks' ``gather_latency`` and ``workload`` runs).

Pins and views
--------------

The floorplan check compared all 1,571 signal pins with ``flow/pins.tsv``
and found them equal. ``make pin-order PIN_ORDER_RUN=30`` wrote the pin
order document anew, and it differs from release 1.1's of run 17 only in
the run that it names. The LEF abstract's 1,573 pins and its header equal
release 1.2's of run 23; the covers of M1 to M3, M8 and M9 are equal, those
of M4 to M7 differ in small pieces next to the pin windows (equal area
within 0.1 um2 a layer), and the implant layers follow the cells. The
constraint views differ in the port budgets' reference pins and in the
handshake exception. The views check passed 9 of 9, with a worst arc
difference of 7.07 ps at ``scan_out[17]`` against the 15 ps allowed.

Local CI passed on commit 8b6dae2 from a clean checkout with an empty
``HOME`` in 8.5 minutes.
