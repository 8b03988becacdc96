Run 24: the hold cells of release 1.2, and the first layout of release 1.3
=========================================================================

Run 24 has two parts. The first reads release 1.2's final layout from run
23, to find why its worst setup paths carry hold cells. The second is the
first layout of release 1.3, at 8 layout threads, from commit d26f48f: the
folded RTL, the locked bench and every pin written from the list. Its
timing was judged by sign-off's parasitics and slack checks alone.

The hold cells of release 1.2
-----------------------------

``scripts/hold_cells.tcl`` read the 100 worst setup paths at SS on run 23's
final DEF with sign-off's SS parasitics, then the worst hold path to each
of those endpoints at SS and, in a second session, at FF. For each path it
lists the hold cells (``HB*``) with the delay that each adds, the stage
that inserted them (from the clock stage's netlist and one written from the
first routing session's database), the clock cells of both clock paths
below their common point, and the hold slack at FF without the cells (an
estimate, which takes out each cell's arc and the net it drives).

============================= ===== ================ ================== ===========
Path group                    Paths With hold cells  Hold cells, delay  Worst setup
============================= ===== ================ ================== ===========
AXI handshake into the core   4     4                11, 569 ps         +17.2 ps
AXI strobes into TRIANGLES    3     0                none               +19.0 ps
Return crossbar               4     0                none               +21.2 ps
Decode loop                   8     0                none               +33.2 ps
Other register paths          80    21               30, 1,192 ps       +30.6 ps
Ports                         1     0                none               +43.1 ps
============================= ===== ================ ================== ===========

Of the 41 hold cells on these paths, 34 (1,537 ps) came from the clock
stage and 7 (224 ps) from the repair on global routes; the repair on
extracted wires put none there.

- The AXI handshake paths start at the request address and write strobe
  registers (``axi_clk``) and end in the register block's read data and
  scratch register (``clk``). The two trees share no cell: the launch
  passes the eight ``clkdelay_axi_clk`` buffers that balance the AXI tree
  (about 230 ps) and three tree levels, the capture six levels of the
  ``clk`` tree, so with the late and early derates the capture reads 48 ps
  before the launch. The crossings' hold uncertainty of 38 ps (8 ps and the
  30 ps between the clock pins) comes on top, and the clock stage padded
  them to that target. At FF the worst path's endpoint keeps 42.0 ps of
  hold without its three cells (117 ps); the three scratch register paths
  would keep 7.1 and 20.4 ps, or miss by 1.8 ps. Neither hold check can fail in operation, because the core's
  access is low at the edge where both clocks rise, so the constraints now
  drop it (see below).
- The paths into ``TRIANGLES`` bits 1 and 2 run through release 1.2's
  spare gates. Release 1.3 synthesizes that logic from the RTL.
- The crossbar and decode paths carry no hold cells. Their capture clocks
  are early by 40 to 46 ps with derates, of which the check gives back
  9 to 37 ps as clock reconvergence pessimism. On the crossbar path the
  launching gated branch's root buffer adds 50.0 ps against 41.7 ps on
  the capturing one.
- On the issue unit's paths (``u_issue.current_pending``) the clock stage
  put a cell of 29.7 ps on the setup path whose endpoint keeps 41.9 ps of
  hold at FF without it. The later repairs and the extraction had removed
  the miss that the clock stage saw on its global-route estimate.

The hold exception on the handshake
-----------------------------------

The AXI side loads the request address, write flag, write data and strobes
only at an ``axi_clk`` edge before which its request and the core's
acknowledge are both low. The core's access (request and not acknowledge)
is then low at the ``clk`` edge that rises with that ``axi_clk`` edge, so no
core register takes these values at that edge; its next state there does
not depend on them. Both modes' constraints drop that hold check on the 47
registers into ``clk``, and keep setup single-cycle with its 57 ps
uncertainty. A new assertion in ``axi_lite_slave`` checks the premise in
every bench run; the locked bench passes with it, and the planted fault
``request_reloaded`` (the request register reloaded while its request is
pending) fails it with the assertion's message.

The first pattern of the exception named the write data and strobe
registers with an escaped bracket. The layout tool matched it, but OpenROAD
reading the DEF (``make worst-paths``) stopped on two constraints that
matched nothing, which means that sign-off's timing in this run applied the
exception to the address and write flag registers only. The pattern is now
a regular expression that matches all 47 in the synthesis netlist, in the
layout database and in the DEF.

The first layout of release 1.3
-------------------------------

Before the layout, sign-off's frozen check was tried as the holder of the
pins. A DEF of the outline, the rows and every pin alone, written from
release 1.2's final DEF by a first form of ``scripts/pin_list.py``, was
given as the start of a ``[frozen]`` table keeping ``ports``, ``pins``,
``pin_order`` and ``outline`` (and, in a second try, without ``ports``),
against run 23's final layout with ``signoff run --only frozen``. Both
tries stopped the same way:

::

   ERROR frozen       0 of 1 items passed, 50 s
           error run: .../frozen/start.v holds no cell in meshlet_decoder

The check writes a netlist of its start and takes one without cells for an
error, so the configuration has no frozen table, the DEF was not kept, and
the floorplan check's comparison with the pin list holds the pins instead.

The floorplan wrote all 1,571 signal pins from the list, and the floorplan
check compared them with it (13 of 13 items on the placed layout; its 14
bad cases failed as expected). The first clock tree put the port
registers within 16.2 ps of the ``clk`` tree's mean at SS and 15.0 ps at FF
(the stage's limit 34 ps, sign-off's 44.4 ps), so run 18's trap did not
recur. The constraints gained the handshake exception after the clock and
global-route stages had run, so only the repair on extracted wires saw it.

::

   PASS  parasitics   3 of 3 items passed, 444 s
   PASS  slack        36 of 36 items passed, 444 s
   figures: period_ns=0.888 setup_slack_ns=0.038471 hold_slack_ns=0.013744

=================================== ================ ================
Figure                              Run 23 (1.2)     Run 24
=================================== ================ ================
Setup at SS, sign-off               +17.2 ps         +38.5 ps
Hold at FF, SS, sign-off            +12.8, +30.4 ps  +13.7, +36.7 ps
Setup at SS, flow                   +7.5 ps (run 16) +30.1 ps
Hold cells in the final netlist     6,182            7,031
Cell area (flow)                    10,774 um2       10,950 um2
=================================== ================ ================

The 100 worst setup paths at SS run from +38.5 to +72.0 ps. The worst
seven end in the decode unit (``u_decode.predecode_rows`` into
``delta_base``, ``strip`` and ``group_lane_index``) and carry no hold cell;
their capture clock reads 35 to 39 ps early, of which 8.6 ps comes back as
reconvergence pessimism. Hold cells sit on 21 of the 100 paths: input
ports (17 of 19 port paths, the worst at +51.0 ps) and the handshake into
``scratch`` (five cells, +55.9 ps).

The flow against sign-off
-------------------------

``scripts/correlation_flow.tcl`` times every endpoint as the flow reads it
on run 24's final database: on extracted wires as at the route stage's end,
on global routes as the clock stage and the first routing repair do, and on
placement estimates. ``scripts/correlation_signoff.tcl`` times the same
endpoints with sign-off's parasitics, one corner a session, and equals
sign-off's own endpoint slacks. ``scripts/correlation.py`` joins them. The
table gives the largest amount by which the flow reads more slack than
sign-off, over the endpoints with less than 50 ps of sign-off slack (the
largest over all endpoints in parentheses, which fall on paths with 85 to
300 ps to spare).

============================ ================ ================ ================
Path group, hold at FF       Extracted        Global routes    Placement
============================ ================ ================ ================
Register to register         6.7 (9.9)        14.2 (27.2)      26.0 (44.9)
Into the macros' inputs      6.3 (12.8)       37.5 (77.2)      16.4 (63.5)
Between clk and axi_clk      4.3 (4.3)        23.6 (23.6)      -6.2 (6.3)
Input ports to registers     2.7 (2.7)        18.0 (18.0)      12.2 (12.2)
Scan inputs                  6.4 (10.6)       18.2 (24.7)      58.7 (70.4)
============================ ================ ================ ================

For setup at SS the flow reads less slack than sign-off on extracted wires
(median -8.6 ps on register paths, at most +5.5 ps), so it is the
pessimistic side. On global routes and placement the differences scatter
both ways, by tens of picoseconds. Run 12's table, made on run 11's
layout, gave 3.7, 6.9, 4.1, 1.4 and 3.9 ps on extracted wires.
