Run 15: first release run of release 1.1
========================================

Run 15 was the release run of commit c44df7f: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout in an empty build folder,
with ``make views`` beside the sign-off once the final stage had finished,
at 8 layout threads. Its layout is the same as run 14's (same settings,
same thread count): flow setup at SS +7.9 ps, hold at FF +14.2 ps, scan
shift hold +14.2 ps, cell area 10,836 um2 in the flow.

Sign-off failed one check, the static drop, and passed 28:

::

   FAIL  ir           1 of 2 items passed, 1089 s
           fail drop/VSS: 3.3113 % (at most 3), 23.2 mV at clkbuf_leaf_27_clk (123.228, 99.9)
   SIGNOFF FAIL meshlet_decoder (not signed off): 28 passed; failed: ir;
   not applicable: frozen, antenna, rebuilt, levels, record
   own checks: 0 failed

VDD dropped 2.86%. Setup at SS, TT and FF was +20.3, +154 and +208 ps,
hold +23.1, +22.5 and +13.4 ps, in both modes; the views and their check
passed, and the floorplan check passed 12 of 12 items (854 spares, the
farthest register 18.9 um from a cluster, revision byte 0x02). The release
bars were not run.

Cause of the drop
-----------------

The drop files of the sign-off command (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) put every pin above 17 mV within 3 um of one spot
beside bank 13, where the tree buffer ``clkbuf_leaf_27_clk`` and six macro
clock buffers (``clkbuf_macro_5``, 6, 8, 9, 10 and 18, BUFx12) stood packed
on three rows. The rails there end 1.4 to 3.7 um past the last M5 strap
that crosses them, because the core grid's straps stop at the macro halo,
so they are fed from one side only. The next hot spots, 13 to 15 mV, were
the macros' own pins and five macro buffers packed beside one tree buffer
at (208, 39), below bank 2.

A scan of the final database found 205 of 987 clock cells beyond the last
strap pair on their row. The clock stage placed each macro buffer on the
spot of the tree buffer that feeds it, and the legalizer packed them
around it. Run 16 spreads them and moves clock cells back over the straps.
