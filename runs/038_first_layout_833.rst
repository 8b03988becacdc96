Run 38: the first layout at 833 ps
==================================

Run 38 laid the block out from synthesis at the 833 ps period, with the
bench at identifier 0x4D494406 and the routed repair's setup margin at
10 ps above the goal of 0. It ran at 8 layout threads in the working tree,
and sign-off's parasitics and slack checks judged the final layout.

Synthesis met 833 ps by its estimate with 75 ps to spare, in 51,653 cells
against release 1.4's 51,803 at 888 ps. The first two tries stopped at the
clock stage's port register check, on the output unit's registers behind
its clock gate:

::

   clock: slow clk port registers within 33.5 ps of the mean 347.9 ps, limit 34.0
   clock: fast clk port registers within 41.8 ps of the mean 202.9 ps, limit 34.0

A second trim at FF, tried next, moved 110 of those registers onto buffers
below the same gate and left them as late or later (47.7 ps at SS, 45.5 ps
at FF), since no tree net below the gate is early enough. That trim was
taken out. The whole branch stood about 20 ps late at SS and 25 ps at FF,
so the clock stage now moves a gate whose port registers stand more than
10 ps off the mean, by the mean of the two offsets, onto an earlier tree
net, before the port registers' trim. A new placement from the new
synthesis then passed the check with no gate beyond 10 ps (14.5 ps at SS,
25.1 ps at FF), so the move did not act in this run.

``axi_clk``'s delay chain now aims 20 ps below ``clk``'s latency. The
chain still took eight buffers, as the tries before the change did, and
ended 9.5 ps below ``clk`` on the stage's estimate against the aim of
20 ps: its first round adds eight buffers of about 30 ps at once, and the
loop only adds. The aim has not acted.

================================ ============== =================
Figure                           Run 37         Run 38
================================ ============== =================
Setup at SS, sign-off            -9.7 ps        +13.3 ps
Failing endpoints at SS          22             0
Hold at FF, sign-off             +13.6 ps       +6.8 ps
Hold at SS, sign-off             +20.8 ps       +11.5 ps
Shift-mode setup at SS           +6.19 ns       +6.31 ns
Setup at SS, flow after repair   n/a            +0.2 ps
Cell area                        10,888 um2     10,797 um2
Hold cells after the trim        7,042          6,535
================================ ============== =================

The worst setup path is now the fill unit's line gate enable, made from
``l2_rsp_valid`` at the pin. The gate is clocked near the top of the tree,
150 ps before the mean, so the enable has 63 ps, and the gate, placed
among its registers, stood 53 um from the cell at the pin behind a
buffer:

::

   0.8171 ^ l2_rsp_valid (in)
   0.8351 ^ input11415/Y (BUFx3_ASAP7_75t_SL)
   0.8553 ^ remap19974/Y (AO21x2_ASAP7_75t_SL)
   0.8745 ^ rebuffer20062/Y (BUFx6f_ASAP7_75t_SL)
   0.8777 ^ u_fill.u_line_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   0.9832 ^ u_fill.u_line_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
  -0.0652    library setup time
   0.0133    slack (MET)

Every other class had at least 26 ps (the decode unit's lane index into
the issue unit); the decode loop had +81.6 ps and the AXI crossing
+115.9 ps. A trial that put each clock gate whose enable is made from an
input port beside the cell that makes it, before the tree was built, left
the line gate where it was: the tree builder placed it back among its
registers, at the same point, and the flow read the path at +2.6 ps
against +0.2 ps. The step was taken out again. The path meets the goal
at sign-off, which reads it 13 ps above the flow.

Hold missed the goal of 8 ps on eight inputs of the fill unit's line
register at FF, the worst ``l2_rsp_data[447]`` at +6.8 ps. Sign-off
counts input delays from a register clocked at 166.3 ps at FF, where
these registers are clocked at 192.2 ps. The trim had taken hold cells
off these paths down to its input port target of 12.7 ps, and the group's
worst read 14.0 ps in the flow, 7.2 ps above sign-off. Input ports now
keep 17.2 ps in the trim (run 39).

Not run: every other sign-off check.
