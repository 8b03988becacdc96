Run 11: release 1.0
===================

Run 11 is the release run of release 1.0. It was ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1cde82b in an
empty build folder, with ``make views`` run beside the sign-off once the
final stage had finished. The flow reached the final database, GDS and
feed points, the sign-off command gave SIGNOFF PASS with nothing pending,
every own check passed, and the views check passed. ``runs/signoff.csv``
was this run's record. Release 1.0 is named by its commit, 1cde82b, and
the repository holds no tag.

Report lines
------------

::

   PASS  electrical   13 of 13 items passed, 991 s
   PASS  clocks       16 of 16 items passed, 2960 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=51396 die_area_um2=46294 cell_area_um2=10653
            power_mw=180.81 setup_slack_ns=0.028227 hold_slack_ns=0.003238
   SIGNOFF PASS meshlet_decoder: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record
   own checks: 0 failed
   check-views: 9 passed, 0 failed

After the run, the sign-off command ran once more on the same build with
``--release`` (the release bars, under which no item may be open) and
``--out build/signoff/release-bars``. It gave ``SIGNOFF PASS
meshlet_decoder: 30 passed; not applicable: frozen, antenna, rebuilt,
levels``, the record compared with ``runs/signoff.csv`` (19 of 19 items),
and its report marks the run as a release.

The goals include the frozen outline (``die_area_um2`` 46,294 of at most
46,294.5 um2). The clocks check read the worst port register
``port_skew/func/SS/clk`` at 0.012388 ns against 0.0444 ns.

What changed since run 7
------------------------

- The clock stage places each macro's clock buffer beside the tree buffer
  that feeds it. In run 8 the buffers stood at the macros, and their long
  wires loaded one balanced branch, which made about 300 registers up to
  50 ps late, the port registers of the fetch unit among them. The stage
  then trims any port register beyond 30 ps of its clock's mean onto a
  buffer of its own (none was needed in run 11), and stops above 34 ps.
- The rows beside the notch end one site short of its edges, so that no
  rail reaches the edge, and the notch pin layers keep a narrow
  obstruction on the edge with a window in front of each pin.
- The final stage runs a plain extraction, which stops on any open or
  short, and the views are extracted the same way. No net of run 8 or of
  run 11 was faulty.
- Every port buffer is marked ``dont_touch`` once the trees are built, and
  the reordered scan chains start behind their input buffers (runs 9
  and 10).

Before and after
----------------

Run 9 is the last run before this one whose sign-off ran in full.

================================== ================== ================= =================
Figure                             Run 7              Run 9             Run 11
================================== ================== ================= =================
Sign-off                           PASS, 29           FAIL, 28          PASS, 29
Setup at SS, TT, FF (ps)           +36.8, +147, +204  +29.6, +148, +206 +28.2, +135, +199
Hold at SS, TT, FF (ps)            +23.0, +12.4, +8.3 +18.8, +9.1, +3.7 +17.9, +9.1, +3.2
Scan shift setup at SS (ns)        +6.35              +6.26             +6.32
Port register offset, clk, SS (ps) 42.8 of 44.4       21.9              12.4
Port register offset, clk, FF (ps) 19.7               19.8              10.6
Port register offset, axi_clk, SS  0.7 ps             0.7 ps            0.5 ps
Clock skew, clock slew (ps)        56.3, 37.5         31.6, 43.1        22.9, 43.8
Static drop VDD, VSS               2.29%, 2.42%       2.03%, 1.95%      2.03%, 1.94%
Power at the workload (mW)         180.5              180.6             180.8
Cell area (um2)                    10,648             10,652            10,653
Wire length (um)                   876,804            876,285           873,410
Placed cells                       69,316             69,080            69,191
Utilization over the L             55.9%              55.9%             55.9%
SLVT share                         2.5%               1.6%              3.6%
Final-stage DRC report             2 markers          empty             empty
Router markers                     0                  0                 0
DRC deck, unjudged stock markers   105,021            105,867           106,798
LVS trace, shorts and opens        0, 0               0, 0              0, 0
Outline goal (um2)                 not a goal         46,294            46,294
Port buffers missing               none               desc_valid        none
Coverage, lines and branches       100%, 100%         100%, 100%        100%, 100%
Mutants caught, all and control    29/30, 18/20       29/30, 18/20      29/30, 18/20
Gather latency, spread             6, 0               6, 0              6, 0
Throughput (triangle/lane/clock)   0.968              0.968             0.968
Scan chains, flops                 32, 14,093         32, 14,093        32, 14,093
Own checks                         all pass           all pass          all pass
Views check                        not written        9 of 9            9 of 9
================================== ================== ================= =================

The worst hold path at FF runs from the fill's position registers into the
write data of a position bank (``u_fill.position_data[473]`` at +3.2 ps).
The route stage repairs hold to 5 ps on its own extraction, which read
+5.3 ps at FF for this layout, about 2 ps above sign-off on these paths.

Worst setup paths
-----------------

``make worst-paths`` at the end of ``make signoff`` timed run 11's final
DEF with sign-off's SS parasitics and the functional constraints:

::

   rank slack ps  group        start -> end
   1    +28.23    other        u_registers.beats[1]$_SDFFE_PP0P_/QN -> u_registers.beats[31]$_SDFFE_PP0P_/D
   2    +28.34    ports        l2_rsp_valid -> u_fill.u_line_gate.u_icg/ENA
   3    +33.14    other        u_fetch.request_slot[0]$_SDFFE_PP0P_/QN -> u_fetch.request_line_last[3]$_SDFFE_PP0P_/D
   4    +35.53    other        u_decode.lines_loaded[0]$_SDFF_PP0_/QN -> u_decode.conn_read_row[0]$_SDFF_PP0_/D
   5    +35.94    other        u_fetch.request_slot[0]$_SDFFE_PP0P_/QN -> u_fetch.request_line_last[2]$_SDFFE_PP0P_/D
   6    +36.10    other        u_decode.predecode_rows[73]$_DFF_P_/QN -> u_decode.group_lane_index[86]$_DFF_P_/D
   7    +37.61    other        u_issue.current_index[51]$_DFFE_PP_/QN -> u_issue.head_select[1]$_SDFF_PP0_/D
   8    +37.62    ports        l2_req_ready -> u_fetch.slots_waiting[3]$_SDFF_PP0_/D
   9    +38.96    other        u_issue.current_index[51]$_DFFE_PP_/QN -> u_issue.head_select[2]$_SDFF_PP0_/D
   10   +38.99    other        u_issue.current_index[51]$_DFFE_PP_/QN -> u_issue.head_select[3]$_SDFF_PP0_/D
   decode loop: +48.28 ps, u_decode.front_end[0]$_SDFFE_PP0P_/QN -> u_decode.window_keep[1]$_SDFFE_PP0P_/D (687 registers)

The worst path, +28.2 ps inside the register block's beat counter, is the
one that sign-off's setup check names at SS (0.028227 ns). The decode loop,
the design's named timing risk, has +48.3 ps, from ``front_end[0]`` to
``window_keep[1]``, and is not among the ten worst.

Views
-----

``make views`` wrote the hand-off set from run 11's final database. The
views check compared 1,573 pins of the abstract, both netlists' ports, the
three timing models' ports and clocks, and 72 arcs at SS, whose worst
difference from the block's own timing was 7.65 ps (``l2_req_valid``),
within the 15 ps allowed. The abstract's obstructions cover the L on M1 to
M9, with 1,571 pin windows open from the edge. The views' own timing,
without the ports' driving cells, read hold at FF of +5.4 ps on ``clk``
and +5.1 ps on ``axi_clk``.

Not checked
-----------

The DRC deck ran on sign-off's sample of 101 of the die's 504 windows and
leaves 106,798 markers in 14 rules that stock blocks also break unjudged.
LVS is a trace of metal to cell pins with the SRAMs as black boxes. Timing
and drop figures that touch the SRAMs rest on typical-only views. The
abstract has not been read by a parent design's router.
