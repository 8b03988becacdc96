Run 6: make signoff from a clean checkout
=========================================

Run 6 was the first ``make signoff`` from a clean checkout, at commit
2e9c86d with the pending list of commit 2a194e0: synthesis, the flow to
GDS, the whole sign-off with ``--record`` and the own checks, in an empty
build folder. It carried the layout changes of run 5 (pin tracks at the
macros, the strip above the lower banks, the density limit at the inner
corner, the dense top grid) and, for the first time, the pins' clearance
from the straps on their layer, at 0.3 um.

============================== =========== ===========
Figure                         Run 4       Run 6
============================== =========== ===========
Router markers, first route    about 4,000 3
Router markers after repair    2,718       2
WNS ``clk`` setup, SS          -17.0 ps    +25.6 ps
Hold, FF                       -2.2 ps     +4.5 ps
Pins over the slew limit       47          0
Ports without a buffer         764         0
LVS shorts / opens             103 / 5     0 / 0
Static drop VDD / VSS          6.39 / 8.19 2.21 / 2.42 %
DRC markers judged             290         2 (M7.S.1)
============================== =========== ===========

Timing and drop are sign-off's figures; the drop takes the macros at their
Liberty power plus the specification's estimate (146 mW of 180 mW).

Report lines
------------

::

   SIGNOFF FAIL meshlet_decoder (not signed off): 23 passed; failed: lvs,
   parasitics, clocks; open: routing, drc
   FAIL  lvs          fail pending/*: nothing fails under the pending row
   FAIL  parasitics   fail pending/*: nothing fails under the pending row
   FAIL  clocks       port_skew/func/SS/clk: 0.054071 ns (at most 0.0444),
                      u_core_reset_sync.stage_n[1]$_DFF_P_/CLK at 0.3491, mean 0.2951
   OPEN  routing      rules/Metal_Spacing/M7: VSS and desc_data[36] at 23.998 0.064 um,
                      VSS and desc_data[41] at 13.222 0.064 um
   OPEN  drc          rule/M7.S.1: 2 at (13.23, 0.06)
   PASS  ir           drop/VSS 2.418 % (at most 3), 16.9 mV at clkbuf_macro_19

Diagnosis
---------

LVS and parasitics were clean, and failed only because their pending rows,
written before the run, covered nothing. The two routing and DRC markers sat
at two bottom-edge ports on M7, each 0.3 um from an M7 strap pair, so the
clearance was raised to 0.6 um (commit e903408). One register on a port
path, the core reset synchronizer's second stage, had its clock 54 ps after
the mean at SS, against the 44.4 ps that sign-off allows; the flow's own
report had read 56.2 ps for the same pin. The tree builder does not bound
the arrival of port registers, so this depends on the draw of the tree.

The own checks of the run passed (four-state reset on RTL and netlist, scan
shift through all 32 chains with its broken-chain case, the floorplan
check, and the bench on the routed netlist).
