Run 3: first full pass to GDS and the first whole sign-off
==========================================================

The 7-lane design, with the RTL of commit 9ac4b91, was taken through the clock
trees, repair at SS and FF, global and detailed routing, and the GDS merge,
at 50% utilization over the L (272.16 x 170.10 um). The routed database
came from a run of the flow as it stood at about 17:30, before its last
commit; the final stage, the stream and the sign-off ran on it as
committed. The whole sign-off command ran on that layout in both modes.

=============================== ==================== ====================
Figure                          Flow, before extract  Sign-off (extracted)
=============================== ==================== ====================
WNS ``clk`` setup, SS           -78.5 ps             -20.1 ps (1 endpoint)
WNS outputs setup, SS           not reported         -47.2 ps (3 endpoints)
Hold, FF                        -4.2 ps              -5.4 ps (3 endpoints)
Router violations               4,097                see ``routing``
Global-route overflow           0                    n/a
Static drop VDD / VSS           not run              6.69% / 8.59%
Cell area                       10,591 um2           n/a
=============================== ==================== ====================

Report lines
------------

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  crossings    reset/rst_n: stage 1 of 2 (u_core_reset_sync.stage_n[0])
                      must feed one flip-flop of its own clock and nothing else
   FAIL  slack        setup/func/SS: -0.020063 ns, u_gather.g_stage[3].held[27]
                      to u_gather.u_crossbar.g_group[0].selected[232]
   FAIL  slack        output_setup/func/SS: -0.047249 ns,
                      u_core_reset_sync.stage_n[0] to tri_index[56]
   FAIL  electrical   port_buffers: 768 ports meet logic with no buffer
   FAIL  electrical   slew/func/SS: 49 pins over; worst rebuffer1409/A 0.5947 ns
   FAIL  lvs          116 shorts, 4 opens; FAIL parasitics: the same 4 nets
   FAIL  routing      4 opens, spacing and cut rules, most at the notch edge
                      (x = 162 to 163 um) and in the lower-arm bank channels
   FAIL  ir           drop/VDD 6.6894 %, drop/VSS 8.5866 % (at most 3)
   FAIL  drc          M4.S.2, M5.S.2, M6.S.1, V5 and V6 spacing, among others

Diagnosis and fixes
-------------------

Crossings: the first stage of each reset synchronizer fed the port gates and
the AXI side's core-in-reset flag directly, so a value still settling after
an asynchronous reset edge could reach the ports. Fixed in the RTL (commit
fa0d819): both synchronizers have three stages, the early reset comes from
the second, and the logic's reset from the third. The output path of the
worst output miss, which started at that first stage, is gone with it.

Routing: detailed routing stopped after four rounds with about 4,000
violations. The shorts and end-of-line faults cluster at the notch's
vertical edge, where about 700 triangle-output pins sit on M4 and M6 against
the notch's routing obstruction, and in the channels of the lower-arm banks,
whose 210 pins each face a 16 um channel shared by two banks. The opens in
``lvs``, ``routing`` and ``parasitics`` are the same four nets. Next: spread
the triangle pins over more of the edge and give them room from the
obstruction, widen the lower-arm bank channels, and let the detailed router
run to convergence.

Electrical: the flow puts no buffer on the ports, and 49 pins exceed the
slew limit at SS, mostly on long repair-buffer chains. Next: buffer every
port after the floorplan and repair slew after routing.

Drop: 6.7% on VDD and 8.6% on VSS, worst at position banks 2 and 6 in the
lower arm, against 3%. The banks' supply pins reach the grid only through
the M5 straps that cross them. Next: a denser strap pitch and macro grids
over the lower-arm banks.

Slack: the extracted setup miss of 20 ps is one crossbar endpoint, and the
hold misses (at most 5.4 ps at FF) are in the register crossing; both are
within reach of repair in the next run.

Not checked in this run: the layout is older than commit fa0d819, so the
next run's ``rtl`` and ``crossings`` results will be the first on the frozen
RTL.
