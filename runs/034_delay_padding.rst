Run 34: delay buffers ahead of the macro clock gates
====================================================

Run 34 let the clock stage put up to four delay buffers (BUFx4, counted at
20 ps each) between a tree net and a macro clock gate, so that an early
tree net near a macro can serve it. Each buffer costs the pick 2 ps, so an
unpadded net wins where it comes as close. It ran to the final layout at 8
layout threads, and sign-off's parasitics and slack checks judged it.

The connectivity macros 0 and 1 moved onto their targets (316 and 319 ps
against 307 ps, three buffers each), and most banks came within 25 ps;
the connectivity macros 2 and 3 stayed at 376 and 373 ps, since no tree
net within reach of them is early enough even unpadded. The flow kept
7,034 hold cells.

Sign-off failed its parasitics check on 39 nets, every one of them a delay
buffer's output:

::

   fail SS: 39 of 74328 loaded nets have no or partial parasitics (unrouted or open?):
   clkdelay_macro_0_0, clkdelay_macro_0_1, clkdelay_macro_0_2, clkdelay_macro_10_0, ...

The nets were routed, but each had the name of the buffer that drives it,
and the parasitics file's name map then held that name twice. The stage now
names the nets ``clknet_delay_macro_*``.

Setup at SS read +21.7 ps at sign-off, short of the goal of +28.2 ps, on
two paths that the gates do not touch: from the AXI write strobes into the
register block's counters (+21.7 ps) and from ``l2_req_ready`` into the
fetch unit (+22.8 ps); the flow read +8.7 ps. Run 32 read +37.8 ps with the
same constraints, so the release's margin rested on how each layout fell.
The repair on extracted wires repaired setup only to 0 ps of the flow's
reading, while the flow reads a median 8.6 ps below sign-off there (run
24). Its setup margin is now 22 ps, the goal less 8.6 ps plus 2 ps, for the
routed repair alone (run 35).
