Run 1: trial synthesis and the lane count
=========================================

The whole block was synthesized at the slow corner (SS, RVT and LVT cells,
0.888 ns) with every unit at its planned size, to count cells and set
``LANES``. The counts were taken on the RTL as it stood just before the
units were complete, and again on the committed RTL at 7 lanes.

============ =========== ===================== ==================
``LANES``    Cells       Standard-cell area    Estimated slack
============ =========== ===================== ==================
8            56,944      9,035 um2             +14 ps
7            50,834      not kept              +8 ps
6            44,543      not kept              +13 ps
7 (commit)   51,376      8,258 um2             +73 ps
============ =========== ===================== ==================

Seven lanes give the count nearest the planned 50,000 cells, so ``LANES``
is 7. Seven lanes still meet the plan's budgets: a clock takes at most 21
bytes against the 29-entry window, and a strip meshlet takes 30 decode
clocks against the 40 that 0.75 triangle per lane per clock allows at 7
lanes.

The estimates of the first three rows were made with synthesis spending all
spare time on area. The synthesis script now aims at 92% of the period, so
that placement and the clock tree find about 70 ps of margin; the last row
was made so. The issue unit's new-vertex marking (a 256-entry seen map read
by 21 bytes per group) is the largest single block, about 40% of the
standard-cell area at 8 lanes.
