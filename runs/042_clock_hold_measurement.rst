Run 42: release 1.5's clock structure and hold cells, measured
==============================================================

Run 42 rebuilt release 1.5 from a clean checkout of commit 10a9358 at 8
layout threads and timed it with sign-off's parasitics, slack and clocks
checks in an output folder of its own. Every figure equals run 40's: setup
+13.642 ps at SS, hold +10.428 ps at FF and +11.998 ps at SS, clock skew
48.706 ps, `axi_clk` latency 320.3 ps and 6,705 hold cells. Two new reports
then read the final DEF with sign-off's parasitics, one corner a session:
``make hold-need`` (``scripts/hold_need.tcl`` and ``hold_need.py``) and
``make clock-structure`` (``scripts/clock_structure.tcl`` and
``clock_structure.py``). Both agree with sign-off's own tables: the hold
slack of all 30,958 endpoints equals sign-off's at SS and FF, and the
clock arrival of every register is within 0.005 ps of sign-off's.

Hold cells by class
-------------------

Each hold cell is classed by the endpoint that it protects, the worst at FF
among those that a timed path through it reaches. The stage is the first
stage netlist that holds the cell. Hold is that of the endpoints, with the
cells, at sign-off.

========================== ===== ======== ===== ======== ====== ============= =============
Class                      Cells Area um2 Clock Global   Routed FF worst, med SS worst, med
                                          stage route
========================== ===== ======== ===== ======== ====== ============= =============
register to register       2,182 130.2    691   1,487    4      19.7, 37.3    55.1, 97.4
AXI crossing               74    4.4      33    41       0      23.5, 31.5    106.2, 127.8
bank data inputs           250   15.0     124   126      0      26.4, 48.4    119.3, 182.8
connectivity data inputs   1,192 79.8     610   582      0      23.3, 57.6    121.7, 201.9
functional input ports     1,559 115.1    1,512 37       10     11.5, 31.3    30.9, 84.5
scan input ports           34    2.4      31    2        1      29.4, 34.8    48.6, 75.2
scan shift (Q to SI)       1,314 78.1     467   818      29     15.6, 31.0    39.4, 86.8
scan enable tree           4     0.2      2     2        0      untimed       untimed
output ports               96    5.6      0     96       0      60.3, 64.7    125.9, 137.8
all                        6,705 430.9    3,470 3,191    44     11.5, 35.4    30.9, 95.8
========================== ===== ======== ===== ======== ====== ============= =============

No hold cell protects a macro output into a register.

What sets the need
------------------

On the worst hold path of each of the 4,246 endpoints that have hold cells,
at FF (median, in ps). Capture less launch is the capture clock's arrival
at the endpoint less the launch clock's, as the check takes them (late and
early). The derate outside the common path is an estimate: the derated
latencies less the same latencies timed without derates, less the clock
reconvergence credit.

========================== ============== ===== =============== ======= ============ ====== ======================
Class                      Capture less   CRPR  Derate outside  Library Uncertainty  Port   Data path with,
                           launch                common path     hold                min    without the cells
========================== ============== ===== =============== ======= ============ ====== ======================
register to register       28.9           7.5   10.4            7.5     8.0                 71.7, 52.6
AXI crossing               32.7           0.0   18.5            1.5     38.0                105.6, 74.8
bank data inputs           3.4            4.1   12.6            50.0    8.0                 106.6, 67.2
connectivity data inputs   30.2           7.4   11.3            50.0    8.0                 125.7, 49.3
functional input ports     26.7           0.0   17.9            7.2     8.0          0.0    73.6, 16.9
scan shift (Q to SI)       26.6           7.5   10.3            9.3     8.0                 66.0, 43.1
output ports               2.4            0.0   -0.1                    8.0          0.0    73.6, 59.4
========================== ============== ===== =============== ======= ============ ====== ======================

At SS the same columns read about 1.7 times larger (capture less launch
51.6 ps, derate outside 16.9 ps on register paths). The findings:

- The macros' 50 ps hold requirement sets their inputs' need. Connectivity
  macros 0 and 1 are clocked 0.8 ps after and 0.9 ps before the registers
  that feed them (target 40 ps ahead), and their inputs carry most of the
  class's 1,192 cells. The banks lead by 23 to 58 ps and need few cells.
- Input ports get no reconvergence credit, because their delays count from
  a reference register, so they pay the whole derate on the capture clock
  (17.9 ps at FF). Their cells are needed: 70 of 1,559 could go.
- Register-to-register and scan shift paths share their clock paths to
  within a few picoseconds of the capture register, so the derate outside
  the common path is about 10 ps at FF. What they carry beyond that comes
  from the repairs' targets, below.
- Output ports are checked against the reference register's early arrival,
  where the derates cancel. Their 96 cells have at least 60 ps to spare.

Cells that sign-off does not need
---------------------------------

Per endpoint the cells go, largest delay first, while its hold stays at the
threshold at SS and FF; a cell counts where every endpoint it serves lets
it go. This is an estimate: the removed cell's wires are not extracted
again, and only functional mode was read, so the scan cells have not been
checked against shift mode.

========================== ===== ============ ============= =============
Class                      Cells Not needed   Not needed    Not needed
                                 at 8 ps      at 10 ps      at 12 ps
========================== ===== ============ ============= =============
register to register       2,182 1,946        1,864         1,734
AXI crossing               74    45           40            35
bank data inputs           250   135          125           115
connectivity data inputs   1,192 238          215           187
functional input ports     1,559 70           53            37
scan shift (Q to SI)       1,314 898          747           587
output ports               96    96           96            96
all                        6,705 3,432        3,144         2,795
========================== ===== ============ ============= =============

By their endpoint's hold at FF: 4 cells serve endpoints between 8 and
16.7 ps, 598 between 16.7 and 26 ps, 1,442 between 26 and 32 ps and 4,657
above 32 ps. The routed repair aims at 16.7 ps and the repair on global
routes at 18 ps plus the 8 ps uncertainty (6 ps more at the macros), so
most cells serve endpoints that sign-off times well above both.

The stage reports show where they came from. The clock stage repaired hold
at a margin of 0 on its own global-route estimates, where the worst hold at
SS read -65.9 ps (1,130 endpoints, -22,063 ps in all) and the tree's
spread was 52.6 ps at SS. It put in 3,583 cells. The repair on global
routes then found the worst at -1.4 ps at FF, and added 3,078 to reach its
18 ps. With their cells, sign-off times 4,657 of these endpoints above
32 ps at FF, where the flow stopped adding cells at 18 ps on global routes,
so for most endpoints sign-off reads at least 14 ps above that estimate.

Skew and insertion delay
------------------------

Sign-off's clock skew is the spread of the `clk` register arrivals at SS:
289.4 to 338.1 ps (48.7 ps). TT spans 35.6 ps and FF 32.1 ps.

- The earliest registers are the gather stage registers behind the stage
  gates (``u_gather.g_stage[1]``, ``[3]``), whose gate hangs three levels
  below the root with three tree levels under it.
- The latest are the spare flops ``spare_c41``, ``spare_c33`` and
  ``u_decode.window_span`` on a seven-level path with slow stages
  (47.2 ps and 47.9 ps at SS), and the fill unit's connectivity gate branch
  (334.7 ps). The spare flops stay on the tree.
- The `axi_clk` registers sit within 2.2 ps of each other, after the eight
  delay buffers (210.1 ps), the root and two levels.

Mean insertion delay by kind of clock cell, in ps (cells, then the wires
into them):

======= ======= ============= ============ ============ =========== ======
Corner  Clock   Root          Delay chain  Tree levels  Clock gates Total
======= ======= ============= ============ ============ =========== ======
SS      clk     37.4 + 22.3                198.8 + 24.0 26.3 + 2.0  312.4
SS      axi_clk 39.5 + 10.9   210.1 + 2.3  51.1 + 5.9               320.3
TT      clk     26.4 + 15.3                140.4 + 23.5 17.8 + 2.0  227.1
TT      axi_clk 28.7 + 10.5   152.5 + 1.6  38.1 + 5.9               237.9
FF      clk     20.0 + 11.8                107.1 + 23.7 13.0 + 2.1  179.3
FF      axi_clk 22.4 + 10.4   118.3 + 1.4  30.5 + 6.1               189.8
======= ======= ============= ============ ============ =========== ======

The `clk` tree has 4 to 7 levels (5.25 on average) below the root and 6 to
8 buffers on a path. Every register class spans the whole tree, so the
common part of a class is the root buffer (59.7 ps at SS). Registers that
share a timed hold path share their clock path to within 2 to 4 ps of the
capture register (median), so the tree's branch points already stand low
for the paths that need hold.

The `axi_clk` chain's last buffer was the root-side one, 39.4 ps; the
AXI launch came 7.9 ps after `clk`'s mean at SS.

Clock gates and macros
----------------------

At SS the fill unit's line gate, which clocks the 521 ``l2_rsp_data`` and
``l2_rsp_tag`` line registers, is clocked 150.3 ps before the register mean
and its enable from ``l2_rsp_valid`` has +13.64 ps, the block's worst path.
The next enables are connectivity macro 3's gate (+51.8 ps, 119.2 ps
before the mean), the fetch unit's output and address gates (+59.6 and
+62.9 ps, from ``l2_req_ready``) and the pending gate (+72.5 ps, from
``desc_valid``). Every other gate's enable has over 100 ps.

The macro clock pins lead the registers that feed them, at SS, by: -0.8
and +0.9 ps (connectivity 0 and 1), 22.7 and 44.3 ps (connectivity 2 and
3), 23.1 to 50.0 ps (bank read clocks) and 32.9 to 58.2 ps (bank write
clocks). The tightest macro path is connectivity macro 0's read data into
the decode unit, +60.3 ps of setup.

Conclusions for release 1.6
---------------------------

1. Take hold repair out of the clock stage, and aim the repair on global
   routes at sign-off's 8 ps, leaving the margin for the flow's reading to
   the routed repair on extracted wires, which correlates with sign-off.
2. Narrow the spread of the `clk` tree at its two ends by resizing the
   buffers above the registers that stand farthest from the mean, with the
   spare flops kept on the tree.
3. Keep the input ports' need, which the derate sets, and watch their hold
   at FF when anything moves the port registers.
4. Keep the fill unit's line gate where it stands: clocking it later moves
   the L2 return registers later and costs their hold, the block's worst at
   FF (+10.4 ps).
5. Correct the `axi_clk` chain both ways, to its aim within a fraction of a
   stage.

Not read in this run: shift-mode hold per cell (the scan cells' estimate is
functional only) and the power of the clock tree, which run 40's power
table gives (945 cells, 5.94 mW).
