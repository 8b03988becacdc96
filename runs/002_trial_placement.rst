Run 2: trial placement on the L floorplan
=========================================

The 7-lane netlist was placed on the designed floorplan: a 272.16 x 170.10
um box (``H = W / 1.6``) with the notch from (163.30, 85.05) to the top
right corner empty on every layer, connectivity macros in two mirrored
pairs in the upper left, position banks 0 to 7 under the notch and 8 to 15
in the left arm, scan flops swapped in and 32 chains stitched after a first
global placement.

=============================== ============
Figure                          Value
=============================== ============
Utilization over the L, netlist 49.6%
Utilization over the L, placed  53.9%
Placer density overflow         0.098
WNS clk at SS, legalized        +49.3 ps
WNS axi_clk at SS, legalized    +193.2 ps
TNS                             0
Farthest bank from the corner   131 um
=============================== ============

Clocks are ideal, with the specification's uncertainty and 5% derates; the
macros carry 10%. Hold was not repaired at this stage. The placed slack
meets the trial's aim (no worse than -44 ps on ``clk``) with margin, so no
RTL change was needed for long paths at this stage. The early sign-off run
on the floorplan passed its constraint checks in both modes.

Global placement alone left about 90 cells inside the notch; the stage now
ends with legalization, and the floorplan check fails a layout with any
cell, wire or strap there.
