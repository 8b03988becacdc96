Run 28: a lower hold target on global routes (not kept)
=======================================================

Run 26 showed that the clock stage's lower hold target moved hold cells to
the repair on global routes rather than saving them. Run 28 lowered that
repair's target as well, from 18 ps with 6 ps more at the macros to 10 ps
everywhere (sign-off's 8 ps and 2 ps), so that only the repair on
extracted wires, which reads within 6.7 ps of sign-off near the target,
would carry the allowance for the difference. It ran run 27's flow with
that one setting changed, at 8 layout threads in a copy of the working
tree, and sign-off's parasitics and slack checks judged it.

=================================== ================ ================
Figure                              Run 27           Run 28
=================================== ================ ================
Hold cells, global-route repair     3,521            2,526
Hold cells, repair on extracted     20               107
Hold cells trimmed, resized         14, 2            20, 4
Hold cells in the final netlist     7,383            6,460
Setup at SS, flow                   +14.6 ps         +7.0 ps
Hold at FF, flow                    +16.8 ps         +14.7 ps
Setup at SS, sign-off               +32.1 ps         +25.8 ps
Hold at FF, sign-off                +15.6 ps         +15.4 ps
=================================== ================ ================

The worst path is the same crossbar path as in run 27, from
``u_gather.g_stage[3].held[58]`` to ``selected[165]``, without hold
cells, and it lost 6.3 ps to the different placement that the repairs
left. Setup missed the goal of +28.2 ps, so the setting was not kept; it
saves 923 hold cells (13%) and would need the crossbar path's skew mended
first.
