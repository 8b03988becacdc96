Run 26: trees evened out after the clock cells move
===================================================

Run 26 is run 25 with one more step in the clock stage: once its cells
stand over the straps, the tree builder's own repair evens out the trees by
skew alone (``-max_skew`` of 25 ps), and the cells that it adds are moved
over the straps too, before the trees are balanced against each other. It
ran at 8 layout threads in a copy of the working tree, and sign-off's
parasitics and slack checks judged it.

::

   clock: round 1, 144 of 937 clock cells moved back over the straps
   [INFO CTS-0904] Round 1 kept: skew of clk 60.4 ps ...
   [INFO CTS-0904] Round 2 kept: skew of clk 53.9 ps ...
   clock: round 1, 4 of 937 clock cells moved back over the straps
   clock: slow clk port registers within 19.8 ps of the mean 366.4 ps, limit 34.0

=================================== ================ ================ ================
Figure                              Run 24           Run 25           Run 26
=================================== ================ ================ ================
Spread of ``clk`` at SS, tree stage 52.4 ps          64.3 ps          49.5 ps
Spread of ``clk`` at SS, routed     51.4 ps          53.5 ps          45.3 ps
Mean ``clk`` latency at SS, routed  318.4 ps         315.8 ps         326.4 ps
Hold cells, clock stage             4,658            3,687            3,946
Hold cells, global-route repair     2,497            3,717            3,521
Hold cells in the final netlist     7,031            7,250            7,397
Setup at SS, flow                   +30.1 ps         +26.3 ps         +14.6 ps
Setup at SS, sign-off               +38.5 ps         +33.2 ps         +32.1 ps
Hold at FF, sign-off                +13.7 ps         +14.9 ps         +15.6 ps
=================================== ================ ================ ================

The evened trees have the lowest spread of the three, and the tree
latency rose by about 10 ps. The worst path is now in the return crossbar
(``u_gather.g_stage[3].held[58]`` to ``selected[165]``, +32.1 ps) with no
hold cell, then the issue unit's index registers (+37.9 ps). The input port
path that limited run 25 reads +53.1 ps. Setup in all three runs is above
the +28.2 ps of release 1.0 and within the scatter of one layout to the
next, so the choice among them rests on the causes that they remove: run
26 keeps the clock cells fed and balances the trees after the move, as
the drop asks. Run 27 adds the hold-cell trim to it.
