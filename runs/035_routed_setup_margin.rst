Run 35: a setup margin for the repair on extracted wires
========================================================

Run 35 ran run 34's flow with the delay buffers' nets renamed and with the
repair on extracted wires aiming at +22 ps of setup on the flow's reading,
the goal less the 8.6 ps that the flow reads below sign-off on register
paths (run 24). The repair on global routes kept its margin of 0. It ran
at 8 layout threads in a copy of the working tree, and sign-off's
parasitics, slack, clocks, power and drop checks judged it.

=================================== ================ ================
Figure                              Run 34           Run 35
=================================== ================ ================
Parasitics                          39 nets missing  every net
Setup at SS, flow after the repair  +8.7 ps          +24.8 ps
Setup at SS, sign-off               +21.7 ps         +27.1 ps
Hold at FF, SS                      +13.6 ps, -      +13.6, +20.9 ps
Power at the workload               -                96.0 mW
Static drop                         -                0.93%
Clock slew at TT, registers         -                46.1 ps
Port registers' offset at SS        -                19.3 ps
Clock skew                          -                43.9 ps
Hold cells in the final netlist     7,034            7,041
=================================== ================ ================

The crossing path of run 34 moved off the worst list, but sign-off's worst
path was now an input port path, 1.1 ps short of the goal:

::

   1    +27.12    ports        l2_req_ready -> u_fetch.slots_waiting[3]$_SDFF_PP0_/D

The flow read that path at +24.9 ps after the repair and +25.6 ps in the
final stage, only 1.5 ps below sign-off, so the repair had stopped above
its margin. On port paths the flow reads almost what sign-off reads, and
one margin serves every group: it is now the goal plus 2 ps, 30 ps (run
36).
