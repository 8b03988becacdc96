Run 39: input port hold kept in the trim
========================================

Run 39 ran run 38's flow again with the trim's input port target at
17.2 ps in place of 12.7 ps, at 8 layout threads in the working tree.
Sign-off's parasitics and slack checks judged the final layout. The clock
stage's gate move looked at the 18 gates of ``clk`` that clock port
registers and moved none, since none stood more than 10 ps off the mean.

The trim's one attempt, 447 changes, was taken back whole. Taking hold
cells off the fill unit's line register paths together brought five of
them to 15.4 to 17.1 ps at FF, under the new target, and setup moved from
+0.3 to 0.0 ps on the flow's reading:

::

   trim: attempt 1 fails: hold 15.4 ps (was 41.2) at fast, input_port, u_fill.line_data[111]$_DFF_P_/D, from hold15587
   trim: attempt 1 fails: setup WNS 0.0 ps, 0.3 ps before
   trim: attempt 1 taken back, the input design is kept

The layout therefore keeps the routed repair's 6,705 hold cells, 337 fewer
than release 1.4.

================================ ============== ==============
Figure                           Run 38         Run 39
================================ ============== ==============
Setup at SS, sign-off            +13.3 ps       +13.6 ps
Hold at FF, sign-off             +6.8 ps        +10.4 ps
Hold at SS, sign-off             +11.5 ps       +12.0 ps
Shift-mode setup at SS           +6.31 ns       +6.31 ns
Hold cells in the final layout   6,535          6,705
Cell area                        10,797 um2     10,816 um2
================================ ============== ==============

Every class of path meets 833 ps at sign-off. The worst is still the fill
unit's line gate enable from ``l2_rsp_valid`` (+13.6 ps). The decode loop
has +81.3 ps (``u_decode.front_length[0]`` to ``window_keep[15]``), the
decode unit's lane index into the issue unit +26.0 ps, the position banks
and crossbar +71.7 ps, and the AXI crossing into the register block
+115.9 ps. On extracted wires the flow read ``clk``'s mean latency at
312.7 ps and ``axi_clk``'s at 317.8 ps at SS, against 314.5 and 338.9 ps
at sign-off in run 36. This layout went to the release run (run 40).

Not run here: every other sign-off check.
