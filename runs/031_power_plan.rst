Run 31: power by group at release 1.3, and the gated macro clocks
==================================================================

Run 31 builds no layout. It reads the power of release 1.3 from run 30's
sign-off and counts how often the workload touches each macro port on the
RTL of the working tree after 03043d6, in which the wrappers gate every
macro clock by its access. From the two it estimates the block's power once
that RTL is laid out.

The figures come from run 30's sign-off power table
``build/signoff/meshlet_decoder/power/instances.tsv`` (TT, mode ``func``,
activity from the ``test=workload`` run over all its 2,063.268 ns), that
run's final DEF ``build/meshlet_decoder/final/meshlet_decoder.def`` and its
``build/signoff/meshlet_decoder/report.json``.

Run 30's power by group
-----------------------

``make power-groups`` runs ``scripts/power_groups.py`` on the table, the DEF
and the report. The clock tree is every buffer and inverter whose input and
output are on nets that the DEF marks ``USE CLOCK``. It holds 914 buffers,
among them the 20 ``clkbuf_macro_*`` and the 11 ``clkdelay_*`` cells, and
no inverter. Hold cells are the masters that ``setup(hold_cells)`` names
(``HB*``), the rule of ``scripts/hold_cells.tcl``. Registers include the
122 spare flip-flops, and other logic includes the spare gates and the tie
cells. The script stops on a line it cannot read, on an instance that fits
no group and on a report figure more than 0.01 mW from the table's.

===================== ======= ======== ========= ======= ======== =======
Group (mW)            Cells   Internal Switching Leakage Estimate Total
===================== ======= ======== ========= ======= ======== =======
Position banks        16      97.143   0.263     2.062   24.000   123.469
Connectivity macros   4       12.131   0.246     0.516   10.000   22.894
Clock tree            914     2.015    4.257     0.003            6.275
Clock gates           55      0.045    0.018     0.000            0.063
Registers             14,215  12.670   2.003     0.005            14.678
Hold cells            7,383   0.395    0.394     0.000            0.789
Other logic           51,162  3.124    9.467     0.048            12.639
Fill and tap cells    469,284 0.000    0.000     0.000            0.000
Total                 543,033 127.523  16.649    2.633   34.000   180.805
===================== ======= ======== ========= ======= ======== =======

The estimate column is the specification's macro power (Physical plan,
Power), which sign-off adds to each macro's Liberty power. The report's
own split of the cells equals the groups':

::

   report.json                 report  table                           table difference
   power_mw                   180.805  total                         180.805     +0.000
   macro_power_mw             146.362  macros with estimates         146.362     +0.000
   clock_power_mw               6.338  clock tree and gates            6.338     +0.000
   sequential_power_mw         14.678  registers                      14.678     +0.000
   combinational_power_mw      13.428  hold cells and other logic     13.428     +0.000

The macros draw 81% of the block, and nearly all of their Liberty power is
clock. Both macro Liberty files charge 1.345 pJ on every rising and every
falling edge of every clock pin, with no condition on the enables, so a
pin clocked at 0.888 ns draws 3.029 mW. The 32 bank clock pins (``rclk``,
``wclk``) take 96.937 mW of the banks' 97.143 mW internal power, and the 4
connectivity clock pins take 12.117 mW of 12.131 mW.

Macro port accesses in the workload
-----------------------------------

``make access-count`` runs the bench's ``+test=workload`` run on the RTL
with ``tests/access_count/access_count.sv``, which binds a counter to each
macro port and one to the block, and ``access_summary.py`` checks and
tabulates the counts. A port is accessed in a clock when its enable
(``read_enable``, ``write_enable`` or ``enable``) stands before the rising
edge. The bench passes, with 13,440 triangles in 1,984 clocks.

::

   run: 2323 clk cycles in 2063.268 ns at 0.8880 ns
   run: rst_n released at 8.880 ns, the core reset at 11.988 ns; 2310 clk cycles from that release to the end, 13 before it
   access_summary: 36 ports, gated edges equal accesses plus reset clocks on each

===================== ===== ======================= ==================== =============
Port                  Ports Accesses, each port     Gated rising edges,  Share of the
                                                    each port            run's clocks
===================== ===== ======================= ==================== =============
Position bank read    16    512 (22.2% of 2,310)    525                  22.60%
Position bank write   16    512 (22.2% of 2,310)    525                  22.60%
Connectivity enable   4     640 (27.7% of 2,310)    653                  28.11%
===================== ===== ======================= ==================== =============

Every port of a kind has the same count, 8 accesses a meshlet on each bank
port and 10 on each connectivity macro over the 64 strip meshlets. The
gated clocks rise in exactly the accessed clocks and the 13 clocks of the
core reset, when the gates stand open. Sign-off reads activity from the
whole run, reset included, so the estimate takes the gated edges over all
2,323 clocks.

The count starts registers at zero, as sign-off's bench does. From unknown
registers, as ``make reset-x`` runs, the bench still passes but the
wrappers' new assertions report 44 errors, at 0.444 ns on the write ports
of banks 0 to 7 and at 2.220 ns on all 36 ports, and the simulator exits
with 1. Their ``disable iff`` reads the enables as they
are after the edge, while the property reads them as they were before it,
and the reset is still unknown before the core reset synchronizer fills.
``make reset-x`` fails on this RTL for that reason, although it prints its
own PASS.

Estimate after gating
---------------------

Each kind's clock part becomes its run 30 figure times the share of clocks
in which its gates open, the rest of its Liberty power (data pins,
read-data switching and leakage) and the estimates stay, and so does every
other cell of run 30. The 36 new clock gates are taken at 1.08 uW each, the
mean of the 16 bank data gates (``u_data_gate``), which open one clock
after each bank read. The macro clock buffers are taken as one BUFx12 for
each gated clock, behind its gate, at 25.9 uW per clocked pin, the mean of
the four connectivity macro buffers, times the share.

=================================== ============= ===================
Part (mW)                           Run 30        Gated RTL, estimate
=================================== ============= ===================
Bank clock pins (32)                96.937        21.908
Bank other Liberty power            2.532         2.532
Bank estimates                      24.000        24.000
Connectivity clock pins (4)         12.117        3.406
Connectivity other Liberty power    0.776         0.776
Connectivity estimates              10.000        10.000
Macros                              146.362       62.622
Macro clock buffers                 0.725 (20)    0.216 (36)
New clock gates (36)                              0.039
Other cells                         33.718        33.718
Block                               180.805       96.595
=================================== ============= ===================

The block would draw about 96.6 mW, 84.2 mW (47%) less than run 30, and the
specification's fixed 34 mW of macro estimates would then be 35% of it.
The other readings move the figure by less than 1 mW. Gate edges in the
accessed clocks alone (no reset clocks) give 0.61 mW less. Buffers left
ahead of the gates, one per gated clock at every clock, give 0.93 mW in
place of 0.22 mW, or 97.3 mW in all.

Not checked: the estimate is no sign-off of a layout. It assumes that the
registers, logic and clock tree keep run 30's activity and that the gates
and buffers behave as the existing ones do, and the flow's macro clock
stage has not yet placed buffers behind clock gates. A layout of the gated
RTL with the whole sign-off gives the figure for the record.
