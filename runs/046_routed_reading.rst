Run 46: the main line's layout rebuilt and read, and the routed edits tried
===========================================================================

Run 46 rebuilt commit fb3d9d7 from a clean checkout in an empty build folder
at 8 layout threads with ``make final``, and timed the final layout with
sign-off's slack and clocks checks in an output folder of its own. Every
figure equals run 44's: setup at SS -7.446 ps on ``l2_rsp_valid`` to the fill
unit's line gate enable, and ``u_output.credit_returned`` 48.9 ps ahead of
the mean at SS, 2 of 1,477 port registers over 41.65 ps. The flow's own
timing of the final layout read -3.2 ps and 50.0 ps.

The line gate enable
--------------------

On extracted wires at SS (flow's timing):

=========================================== ===========
Step                                        ps
=========================================== ===========
Input delay, from the reference register    480.0
``l2_rsp_valid`` input buffer (BUFx3, SLVT) 16.7
AO21x2 (SLVT), enable and reset, 6.7 fF     32.0
Gate clock pin, 127 ps after the edge       slew 77.6
Library setup of ICGx1 on ENA               78.5
Slack                                       -3.2
=========================================== ===========

The gate hangs on ``clkbuf_leaf_0_clk``, a BUFx12 whose net carries 51 fF
to seven clock gates, so the gate sees a 78 ps slew. The gate's setup
table gives 78.5 ps at that slew with a 41 ps enable slew, and 66 ps at a
20 ps clock slew. Each trial below put a buffer between the tree net and
the gate's clock pin, beside the gate, then placed, routed in detail and
extracted the change, and was taken back:

============ ============== ======================== ====================
Buffer       Enable at SS   Line registers, SS / FF  Their hold at FF
============ ============== ======================== ====================
none         -3.2 ps        -3.4..+5.0 / -1.7..+5.1  +20.7 ps
BUFx4        +45.5 ps       up to +34.6 / +22.3      +2.0 ps
BUFx6f       +32.0 ps       up to +20.1 / +14.3      +10.7 ps
============ ============== ======================== ====================

(Line registers: offsets from the mean clock arrival.) The BUFx6f gives
the enable most of the BUFx4's gain with half the registers' move, and
their hold is then mended by the routed repair.

The port registers
------------------

The clock stage hung ``u_output.credit_returned`` and
``u_output.output_valid`` on ``clkbuf_port_2``, fed from
``clknet_5_8_0_clk``, at 304.4 ps on its estimate against a mean of
336.2 ps. The repair on global routes read them 30.9 ps early; on extracted
wires after detailed routing they stood 50.5 ps early at SS and 17.8 ps at
FF. The spread at SS, 74.0 ps, ended at these two registers.

The routed ECO stage
--------------------

``flow/route_eco.tcl`` (commit 086da48), run by hand on run 46's routed
database, gave the line gate a BUFx6f, fed ``clkbuf_port_2`` from
``clknet_7_1__f_clk`` (317.2 ps, mean 308.5 ps) and ``clkbuf_port_1``
(``u_fetch.committed[1]``, 28.8 ps early) from ``clknet_6_9__f_clk``, and
repaired on extracted wires: flow's setup at SS +10.9 ps, hold at FF
+16.8 ps, port registers within 24.5 ps at SS and 14.3 ps at FF, spread at
SS 47.8 ps, 5,260 hold cells (148 more). Run 47 is the same stage in the
whole flow.

The wire length
---------------

The record's wire length is run 40's, 872,067 um. A rebuild of release
1.5 (commit 10a9358, ``make final``) gave 872,067 um again; run 46's final
layout has 898,045 um. By net, from the two final DEFs:

=============================== =============== ===============
Nets                            Release 1.5     Run 46 (+ECO)
=============================== =============== ===============
Nets with a hold cell           73,347 um       63,503 um
Other signal nets               759,899 um      795,491 um
Clock nets                      38,821 um       39,148 um
Placement, legalized HPWL       704,177 um      703,202 um
Global route, routing stage     1,069,139 um    1,086,835 um
=============================== =============== ===============

(Run 46 (+ECO): the final DEF of run 47, whose stages up to routing equal
run 46's.) The placements are equally long; the other signal nets come out
4.7% longer once the clock stage and routing have run, while the hold
cells' nets are shorter. Which step lengthens them was not found.
