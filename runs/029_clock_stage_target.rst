Run 29: release 1.1's hold target at the clock stage (not kept)
===============================================================

Run 29 ran run 27's flow with the clock stage's hold target set back to
release 1.1's, 8 ps with 6 ps more at the macros, to see whether the
clock stage's lower target of runs 25 to 27 is worth its cost in hold
cells. It ran at 8 layout threads in a copy of the working tree, and
sign-off's parasitics and slack checks judged it.

=================================== ================ ================
Figure                              Run 27           Run 29
=================================== ================ ================
Hold cells, clock stage             3,946            4,619
Hold cells, global-route repair     3,521            2,397
Hold cells trimmed, resized         14, 2            58, 1
Hold cells in the final netlist     7,383            6,878
Setup at SS, flow                   +14.6 ps         +19.1 ps
Hold at FF, flow                    +16.8 ps         +17.1 ps
Setup at SS, sign-off               +32.1 ps         +30.6 ps
Hold at FF, sign-off                +15.6 ps         +15.2 ps
=================================== ================ ================

Both meet the goal with the same worst path. Run 27 keeps 1.5 ps more
setup at sign-off and run 29 uses 505 fewer hold cells (7%). Run 27's
settings stay, since setup is the release's target and no figure of run
29 is needed for another; the hold cell count is reported against run 17
in the release record.
