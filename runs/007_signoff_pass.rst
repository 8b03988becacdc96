Run 7: SIGNOFF PASS
===================

Run 7 is the recorded sign-off run. A clean checkout was built by
``make final`` at commit b487d99, which raised the pins' clearance from the
straps on their layer to 0.6 um, and ``make signoff`` then ran at commit
9719f4b, which empties the pending list and changes nothing else, so make
rebuilt nothing before the sign-off command. The run recorded its figures
in ``runs/signoff.csv`` and ended with SIGNOFF PASS, and the own checks
passed on its final layout and netlist.

============================ =============== ======================
Figure                       Run 6           Run 7
============================ =============== ======================
Router markers, first route  3               0
Router markers after repair  2               0
Routing, LVS, DRC            2 markers       clean
WNS ``clk`` setup, SS        +25.6 ps        +36.8 ps
Hold, SS / FF                +20.1 / +4.5 ps +23.0 / +8.3 ps
Port registers from the mean 54.1 ps         42.8 ps (at most 44.4)
Static drop VDD / VSS        2.21 / 2.42 %   2.29 / 2.42 %
Cell area                    10,690 um2      10,648 um2
Power at the workload        180.2 mW        180.5 mW
============================ =============== ======================

Report lines
------------

::

   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
         setup/func/SS pass 0.036834 ns, desc_valid to u_fetch.desc_ready_q
         hold/func/FF pass 0.008276 ns, s_axi_wdata[19] to u_axi.write_data[19]
   PASS  ir           drop/VDD 2.2894 %, drop/VSS 2.4199 % (at most 3)
   PASS  routing      0 of 71834 signal nets open, 0 violations, 0 shorts
   PASS  drc          ran 258 rules (101 of the die's 504 windows)
   PASS  clocks       port_skew/func/SS/clk 0.042827 ns (at most 0.0444),
                      u_fetch.committed[0]$_SDFF_PP0_/CLK at 0.3362, mean 0.2933
   SIGNOFF PASS meshlet_decoder: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

Own checks, in the same ``make signoff``::

   reset_x: PASS, no control output unknown after reset        (RTL and netlist)
   scan_shift: PASS, 32 chains, 14093 flops
   scan_shift_broken: failed as expected
   PASS outline, utilization (55.9 %), notch, keep-outs, pins, macros, layers,
        scan, slvt (1873 of 75854 cells, 2.5%)
   FIGURE gather_latency_cycles 6, gather_latency_spread_cycles 0
   FIGURE triangles_per_lane_clock 0.968
   own checks: 0 failed

Diagnosis
---------

The wider clearance left no port beside a strap on its own layer, and the
first detailed route closed with no marker; the repair on extracted wires
kept it so. The port-register check passed by 1.6 ps, on a different
register from run 6 (``u_fetch.committed[0]`` against the core reset
synchronizer's second stage), so it still rests on the draw of the tree.
The flow's own report had read 44.8 ps for the same pin, 2 ps more than
sign-off, as in run 6.

Not checked
-----------

The DRC deck ran on the 101 windows that sign-off draws, not on all 504,
and 105,021 markers in 13 rules that stock blocks also break were not
judged. LVS traced metal to the cells' pins, since the kit has no LVS deck,
with the SRAMs as black boxes. The timing and drop figures that touch the
SRAMs are estimates, because their views are typical only and their power
is Liberty's figure plus the specification's estimate. The final stage's
own DRC report lists two markers, the ends of two M2 rails against the
notch's routing obstruction (at 163.28, 85.05 and 163.28, 170.10). The
obstruction is not metal in the GDS, the router did not count them, and
sign-off's routing check did not report them.
