Integration notes
=================

The decoder is one flat hard block, ``meshlet_decoder``, shaped as an L
whose notch holds primitive setup. This note gives what the chip level must
provide and what it can rely on. Ports, registers and cycle counts are in
the interface document (*Meshlet index decoder interface*). Figures come
from run 40, the release run of release 1.5, whose final layout the
hand-off views are built from, or from an earlier run where the text says
so. Release 1.5 is the 1.2 GHz grade of release 1.4's design, with
``ID`` at 0x4D494406, laid out anew at 833 ps. It keeps release 1.1's
pins, pin order and outline and release 1.4's function at the ports, while
its cells, clock trees and wires are placed anew. Build it from commit
10a9358: the main line carries release 1.6's RTL, with ``ID`` at
0x4D494407, and layout stages that have not made a release (README).

Outline and notch
-----------------

The block's box is 272.16 x 170.10 um, and the block occupies the L inside
it. Its six corners, anticlockwise from the origin at the lower left, are:

======= ========== ==========
Corner  x, um      y, um
======= ========== ==========
1       0          0
2       272.160    0
3       272.160    85.050
4       163.296    85.050
5       163.296    170.100
6       0          170.100
======= ========== ==========

The notch, from corner 4 to the box's upper right corner, belongs to
primitive setup. The block puts no cell, wire, via, strap or pin in it on
any layer, which ``make check-floorplan`` checks on the layout and the views
check (below) checks on the abstract. The notch and the keep-out around it
are owned by the chip level, which places primitive setup there and sets
its spacing to the block's two notch edges. Leave routing room in front of
the ``tri_*`` pins on the vertical notch edge.

LEF can draw an L by obstructions on a layer of type OVERLAP (the LAYER
statement of the *LEF/DEF Language Reference*), but the kit's technology
LEF, ``asap7_tech_1x_201209.lef``, defines no such layer. Its only OVERLAP
layer is commented out, and the layers it defines are of type IMPLANT,
MASTERSLICE, CUT and ROUTING (``Pad`` is a routing layer). The abstract
therefore gives the box as its SIZE and shows the L through its
obstructions. On every routing layer, M1 to M9, they cover the whole L, and
the notch stays open on every layer. The cover leaves a window in front of
each signal pin on the pin's own layer, as wide as the pin plus the layer's
spacing to wide metal (0.072 um on M4 to M7) on each side and reaching that
far past the pin's inner end. Block wires of other nets that lie in a
window stay in it as obstructions of their own. The windows of adjacent
layers never overlap, so no via fits through the cover and the cut layers
carry no obstructions. The M8 and M9 straps are the supply pins and lie
under the cover as well, so your router can connect to them but routes no
signal over the block on those layers. The implant layers keep the block's
own shapes, widened by the abstract writer.

A placer takes the whole box as occupied. To keep it out of the notch only
where the block really is:

- Place primitive setup as a hard block of its own, shaped to the notch,
  and fix both blocks before placement. Their boxes overlap by the notch,
  so waive that one overlap in the macro placement check.
- If primitive setup stays soft, tell your placer that the notch is free
  (for example by a region or fence on the notch), since it takes the
  block's whole box as blocked and would keep primitive setup's cells out.
- Pull the chip's standard-cell rails and straps back from the notch edges,
  so that they stop at primitive setup's boundary and do not cross the
  block's pins.

Halo on the outer edges
-----------------------

The block's rails, straps and pins run up to its four outer edges (x = 0,
y = 0, the lower arm's right edge at x = 272.16 and the left arm's top edge
at y = 170.10), and a few shapes stand just outside them, all on the bottom
and top edges. In the final layout of run 17, the M1 and M2 rails there are
centred on the edge and stand 9 nm outside, the M3, M4 and M5 pieces of the
supply stacks 17 nm, 12 nm and 23 nm, and the M9 straps with their pins
9 nm. The M1 and M2 rails and the M6 and M8 straps end on the left and
right edges. The M8 and M9 straps are 1.96 um wide, and the kit asks 1.0 um
between such a strap and other metal along a parallel run of 1.8 um or
more.

Keep a halo of 1.08 um (four rows, 20 sites) on these four edges. Place no
cells, rows or metal in it, apart from the wires that land on the block's
pins, which cross it at right angles on the pin's own track.

The two notch edges need no halo, because the block keeps its own metal
back from them by half of each layer's spacing or more (one site, 0.054 um,
for the M1 and M2 rails, so that their end-of-line keep-out of 0.031 um stays
inside the block). ``make check-floorplan`` checks that pull-back on the
layout. Primitive setup must keep its metal back from the notch edges by the
same amounts, apart from the wires that meet the ``tri_*`` pins. Those pins
end exactly on the vertical notch edge, so keep other M4 and M6 metal at
least one spacing clear of each pin's track.

Pins
----

Every signal port has one pin, on one of three edges:

=================== ================================================ ========
Edge                Ports                                            Layers
=================== ================================================ ========
left (x = 0)        ``l2_req_*``, ``l2_rsp_*``                       M4, M6
bottom (y = 0)      ``desc_*``, ``s_axi_*``, ``scan_*``, ``clk``,    M5, M7
                    ``axi_clk``, ``rst_n``, ``axi_rst_n``
notch (x = 163.296) ``tri_*``, from y = 89.05 upwards                M4, M6
=================== ================================================ ========

Reach the pins on their own layers, from outside the edge. Signals inside
the block use M1 to M7. The supply pins are the M8 and M9 straps of the
block's grid, which the chip's grid continues.

The order of the pins along each edge, with each pin's layer and offset, is
in the pin order document (*Meshlet index decoder pin order*). That list is
generated from the final layout by ``make pin-order PIN_ORDER_RUN=N``, and
the committed one comes from run 40 and equals run 17's but for the run
that it names. In release 1.1, 842 of the 1,571 pins
stand elsewhere than in release 1.0 (by up to 66.8 um), and releases 1.2
to 1.5 keep release 1.1's pins where they are.

From release 1.3 no pin is left to the pin placer. The floorplan writes
every one of the 1,571 signal pins from ``flow/pins.tsv``, a list that ``make
pin-list PIN_LIST_DEF=... PIN_LIST_RELEASE="release 1.2"`` wrote from
release 1.2's final layout of run 23, whose pins are release 1.1's. The
floorplan stage writes each box straight into the database and stops,
naming the port, on any box, layer or port that differs from the list. The
floorplan check (``make check-floorplan``) compares every pin of a layout
with the list in its ``pin-list`` item.

Sign-off's frozen check cannot hold the pins of a new layout. Given a DEF
of the outline, rows and pins alone as its start, it stops with::

   start.v holds no cell in meshlet_decoder

The sign-off configuration therefore has no ``[frozen]`` table, and the
floorplan check's ``pin-list`` item stands in for it.

Clocks and resets
-----------------

Drive ``clk`` at 1.2 GHz, or at 1.125 GHz for the slower grade, and
``axi_clk`` at half that from the same root, so that every ``axi_clk``
rise coincides with a ``clk`` rise. The two pins may differ by at most
30 ps. The block's own constraints add that skew to every path between the
domains, so the chip's clock trees must hold it. The block delays the
shorter tree at its root by a chain of buffers toward the other's
insertion delay. At the slow corner in run 40, sign-off read a clock
latency of 312.4 ps on ``clk`` and 320.3 ps on ``axi_clk`` (314.5 and
338.9 ps in release 1.4).
The crossing paths are timed with these latencies, on top of the 30 ps
allowed between the pins.

Each reset is synchronized inside the block, and either may be asserted
alone at any time. Hold each low for at least four clocks of its domain.

From release 1.4, every SRAM port inside the block is clocked through a
clock gate of its own, enabled by the port's access, and open while the
core reset is asserted or ``scan_en`` is 1. The chip sees no change at the
pins and no change of function or cycle count. The gates stand beside the
clock tree and each drives its macro pin through a buffer of its own, so
the tree that the chip balances against, the ``clk`` latency above, holds
the registers alone. What changes is the power: the macro clock pins switch
only in the clocks in which their ports are accessed (section *Power*).

Rules for the neighbours
------------------------

- The L2 cancels this engine's outstanding requests when ``rst_n`` is
  asserted and returns nothing for them afterwards.
- Primitive setup shares ``rst_n``. Its buffer holds 12 beats and empties
  on reset, and it returns one credit on ``tri_credit`` for each beat that
  it frees. The round trip from a beat's issue to its credit's return must
  stay within 12 clocks for the link to run at a beat per clock.
- The descriptor source holds ``desc_data`` while ``desc_valid`` is high
  and ``desc_ready`` low.

Constraints
-----------

The block was closed against port budgets that count from the mean clock
arrival at its registers, with a BUFx4 driver on every input and a 4 fF
load on every output:

============================ ======== ===========
Ports                        Delay    Clock
============================ ======== ===========
``l2_rsp_*``                 480 ps   ``clk``
``l2_req_*``                 445 ps   ``clk``
``desc_*``                   400 ps   ``clk``
``tri_*``                    320 ps   ``clk``
``s_axi_*``                  800 ps   ``axi_clk``
``scan_*``, ``rst_n``        249.9 ps ``clk``
``axi_rst_n``                499.8 ps ``axi_clk``
============================ ======== ===========

The first five are the neighbours' own times and do not change with the
grade. The last two are 30% of their clock's period and scale with it
(266.4 ps and 532.8 ps in the 1.125 GHz grade). Every input and output
meets a register inside the block, so the budgets hold at any frequency up
to the target.

Two constraint files come with the netlist, one for each mode, for flat
timing of the chip with the block's own netlist and parasitics:

- ``meshlet_decoder_func.sdc``, the functional mode, and
- ``meshlet_decoder_shift.sdc``, scan shift on a 10 ns tester clock on
  both clock pins, with ``scan_en`` and both resets held at 1.

Both are written from the final layout with the clocks propagated through
the built trees, and both contain the clocks, uncertainties, derates,
drivers, loads, the budgets above, the reset exceptions and the handshake's
hold exception (below). Their port delays refer to a register clock pin
inside the block (``-reference_pin``), so they serve with the full netlist
only. In release 1.5 that pin is ``u_fetch.g_slot[5].connectivity_base[0]``
for ``clk`` and ``u_axi.read_address[0]`` for ``axi_clk``, the registers
whose clock arrival is nearest their clock's mean.

The handshake's exception lies inside the block and changes nothing at the
ports. The AXI side loads the request's address, write flag, write data and
strobes (47 registers in ``u_axi``) only at an ``axi_clk`` edge before which
the request and its acknowledge are both low. The core acts on an access
only while the request is high and the acknowledge low, so no core register
takes these values at the ``clk`` edge that rises with that ``axi_clk``
edge. Both modes therefore drop the hold check from these registers into
the registers on ``clk`` (``set_false_path -hold``), which covers 394
endpoints in run 40. The output ports keep their hold checks.
Setup into ``clk`` stays a single-cycle check with the 57 ps uncertainty
between the domains. The specification gives the rule (section *Register
crossing*), and an assertion in the AXI slave checks its premise in every
bench run. You need no constraint of your own for it.

Around the timing models, the chip writes its own constraints for:

- The clock sources, ``clk`` and ``axi_clk`` from one root as above.
- The skew between the ``clk`` and ``axi_clk`` pins, which its clock trees
  must hold within 30 ps, and which its uncertainty between the two
  domains must cover.
- Budgets for the paths outside the block. The models' setup arcs and
  clock-to-output delays take the place of the table above.
- The resets. They are asynchronous, and the block bounds ``rst_n`` to one
  ``clk`` period and ``axi_rst_n`` to one ``axi_clk`` period from the pin
  to the first synchronizer stage, with no hold check. Give the reset
  sources the same bounds and no hold check.
- The scan ports. Hold ``scan_en`` at 0 in the functional mode, and time
  scan shift as a mode of its own.

Margins to watch
----------------

The port budgets count from the mean clock arrival at the block's
registers. At SS in run 40, the port register whose clock arrives furthest
from that mean on ``clk`` (``u_output.output_pos_data[296]``) is 14.6 ps
from it, against the 41.65 ps (5% of 833 ps) that sign-off allows. It
reads 12.4 ps at TT and 11.7 ps at FF, and the port registers on
``axi_clk`` stay within 1.5 ps.

Setup at SS and hold at the fast corner are the thin margins, and they will
move with the next layout. Sign-off read in run 40, on release 1.5 at
833 ps:

==================== ======== ==============================================================================
Check                Margin   Worst place
==================== ======== ==============================================================================
setup at SS          +13.6 ps ``l2_rsp_valid`` to the fill unit's line clock gate enable; the decode loop has
                              +81.3 ps and the AXI crossing into the register block +115.9 ps
hold at SS           +12.0 ps ``scan_in[19]`` to ``u_issue.g_entry[1].entry[151]/SI``, in both modes
hold at FF           +10.4 ps ``l2_rsp_data[321]`` to ``u_fill.line_data[321]``, in both modes
static drop, VDD     0.98%    near (160.1, 155.3) um, 6.9 mV, against the limit of 3%
static drop, VSS     1.00%    near (110.3, 51.8) um, 7.0 mV, against the limit of 3%
==================== ======== ==============================================================================

At 888 ps the same layout reads +68.6 ps of setup at SS and the same hold
(run 41). Release 1.4 read +45.3 ps of setup at SS and +13.6 ps of hold at
FF at 888 ps in run 36, and release 1.3 +32.1 ps and +15.6 ps in run 30.

Power
-----

Sign-off fed the grid from the chip's bumps through M9: one pair of VDD and
VSS bumps every 50 um in both directions, the VSS bump 25 um right of the
VDD bump, the first pair at (25, 25) and (50, 25) um, and each bump a pad
of 16 um. Every M9 strap of the bump's net that runs under its pad is fed
at points 4 um apart along the pad's height. In run 17 that gave 13 VDD
bumps with 145 feed points and 13 VSS bumps with 130, all inside the L. M8
and M9 carry straps of 1.96 um for each net at an 8 um pitch. They are the
block's supply pins, so the chip's grid lands on them. The drop below holds
for this bump pattern, and sparser bumps give more.

The macros are taken at 2.5 mW per connectivity macro and 1.5 mW per
position bank. Sign-off adds those figures to the macros' own Liberty
power, 64.1 mW of the block's 99.7 mW at the workload in run 40, at
833 ps, of which the clock tree takes 5.9 mW. It read a static drop of
0.98% on VDD (6.9 mV) and 1.00% on VSS (7.0 mV) in run 40, against the
limit of 3%. Release 1.4 drew 96.0 mW at 888 ps and dropped 0.91% and
0.93%, and release 1.3, with ungated SRAM clocks, 180.8 mW. The difference
is the SRAM clock gates (section *Clocks and resets*): the macros' Liberty
charges 1.345 pJ on every edge of a clock pin, and a gated pin switches
only in the clocks in which its port is accessed. Plan the chip's grid for
the workload figure, and for up to the ungated figure where the block is
accessed in every clock. That drop is the block's alone, from its M9 feed points down. The drop of
the chip's grid above M9, from the supply to those points, adds to it.

Hand-off views
--------------

``make final`` builds the final database, its DEF and the GDS. ``make
views`` then writes the hand-off set into ``build/meshlet_decoder/views/``
from that database as it stands, without laying the block out again:

=================================== ===============================================
File                                Contents
=================================== ===============================================
``meshlet_decoder.gds``             stream of the final layout
``meshlet_decoder.lef``             abstract with every pin, the box as its size and
                                    obstructions over the L with pin windows
``meshlet_decoder_slow.lib``        timing model at SS, 0.63 V, 100 C
``meshlet_decoder_typical.lib``     timing model at TT, 0.70 V, 25 C
``meshlet_decoder_fast.lib``        timing model at FF, 0.77 V, 0 C
``meshlet_decoder_CORNER.spef``     extracted parasitics, one file for each corner
``meshlet_decoder_func.sdc``        functional constraints, clock trees built
``meshlet_decoder_shift.sdc``       scan shift constraints, clock trees built
``meshlet_decoder.v``               netlist of the final layout, for timing
``meshlet_decoder_pg.v``            the same netlist with the supply connections,
                                    for the chip's LVS
``check_views.log``                 the views check's report
=================================== ===============================================

Release 1.5's timing models and constraint files are written at 833 ps.
The models' setup and clock-to-output arcs do not depend on the period, so
a chip that runs the block at 1.125 GHz takes the same views and sets its
own clocks at 888 ps and 1.776 ns.

Each timing model is written in a session of its own, from extracted
parasitics and from the functional constraints without their driving
cells, so the chip level applies its own drivers. The kit ships one set of
extraction rules, ``rcx_patterns.rules``, for a single RC corner, so all
three SPEF files describe the same wires. In run 17 every net has the same
total capacitance in all three. Of their 4.74 million lines, 40 differ
between the slow and typical files and 312 to 330 between the fast file
and either of the others, each by a rounding step in the last digit or in
how a net's inner nodes are numbered or placed along the wire.

Views check
~~~~~~~~~~~

``make views`` ends with a check that reads the views back in a fresh
session and compares them with the final layout. It fails, and so does
``make views``, on any mismatch or on a view that it cannot read or parse.
It compares:

- the abstract's size with the layout's box, and every obstruction and pin
  shape with the notch, on every layer
- that the obstructions cover the L on M1 to M9 except in the pin windows,
  that no obstruction comes within the layer's spacing of a pin's path from
  its edge, and that adjacent layers are never open at the same place
- every pin of the abstract with the layout's port, by layer, rectangle and
  direction
- the ports of both netlists with the layout's, the supplies included in
  the second
- the pins, their directions and the clock pins of each corner's model
- that every port that the functional constraints time has its setup arc
  (inputs) or clock-to-output arc (outputs) in all three models
- for twelve ports of each interface (``l2_req``, ``l2_rsp``, ``desc``,
  ``tri``, ``s_axi`` and ``scan_out``), spread over their names, the slow
  model's arc with the block's own timing of the same path at SS, on the
  final layout with the slow parasitics and the functional constraints.

The resets and the scan inputs are only checked for their arcs. The resets'
paths end in a maximum delay rather than a clock check, and the scan inputs'
paths are shift paths, which the functional mode times only as far as its
case analysis leaves them. ``scan_en`` is held constant and has no arc. The
check takes about four minutes, most of it in reading the parasitics.

An input's setup requirement is taken as the latest arrival at the pin that
still meets setup, counted back from the capture clock at its pin, without
the clock uncertainty, which the chip applies itself. An output's delay is
counted from the launch clock at its pin to the output pin. The model is
looked up at the slews that the block's timing shows at the two pins, and
at a 4 fF load.

The models' clock-to-output delays are written without the late derate of
5%, while their setup arcs hold the block's derates already. Time the
models under the same 5% late derate on cells and nets, which your tool
applies to the models' delays as to any cell's. Without it they read 16 to
28 ps short of the block in run 8. The check applies it before it compares.

The model and the block may then differ by 15 ps plus the lookup's own
error. The lookup error is bounded for every arc from the table's second
differences, and stayed under 0.4 ps at the slews seen in run 17. The
15 ps allow for the driving cells. The models are written without the
ports' drivers and the block is timed here with them, so each clock tree
starts from the edge of a BUFx4 (48 to 51 ps in run 8) instead of an ideal
one. The kit's SS table slows the tree's BUFx24 root by 0.25 to 0.3 ps for
each ps of input slew, up to 15 ps in all, and the models' clock slew index
carries part of that. In run 17 the check compared 72 arcs and read:

===================== ====== ===================================
Arcs                  Count  Model less block, ps
===================== ====== ===================================
setup, ``clk``        25     -5.96 to -5.51
setup, ``axi_clk``    7      -0.03 to +3.90
clock-to-output       40     -0.13 to +7.83
===================== ====== ===================================

The largest difference, 7.83 ps, is on ``scan_out[17]``. In run 8, timed
without the drivers as the models were written, the same arcs agreed within
1.4 ps, except the setup of ``s_axi_araddr[0]``, which read 5.7 ps more in
the model either way. On release 1.5's views in run 40 the check passed 9
of 9 items, and the largest difference was 5.99 ps, on ``tri_valid``,
against the 15 ps allowed.

``make check-views-cases`` runs the check on three bad copies, one with a
pin of the abstract moved off the notch edge, one with a hole in the M3
cover and one with a setup arc cut from the slow model, and passes only if
the check fails on each with its own message.

Metal-only changes
------------------

Release 1.1 readied the block for releases that change its function in the
metal and via layers alone, and release 1.2 was the first, a change of
release 1.1's layout. Releases 1.3 to 1.5 are laid out again from RTL
that holds release 1.2's change, and release 1.5 uses no spare, so it is
the base of the next metal change. That change is judged against release
1.5's final database,
which ``make final`` rebuilds from the committed RTL, constraints and flow
at the default of 8 layout threads (``LAYOUT_THREADS``). The layout repeats
exactly at a fixed thread count.

Release 1.5 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5 against release 1.4
   * - GDS
     - take again: the block is laid out again at 833 ps
   * - netlists, with and without supplies
     - take again: new synthesis and layout
   * - timing models, three corners
     - take again: new layout, written at 833 ps
   * - parasitics, three corners
     - take again: new layout
   * - LEF abstract
     - take again: all 1,573 pins (the 1,571 signal pins, VDD and VSS) are
       equal in name, direction, layer and shape, and so are the header
       (class, size, origin and site) and the obstructions on M1, M2, M3,
       M8 and M9. On M4 to M7 the covers differ only in small pieces next to
       the pin windows, where the block's own wires reach its pins, by at
       most 0.9 um2 on a layer. The implant (threshold-voltage)
       obstructions follow the new placement of the cells.
   * - pin order
     - stays: release 1.1's
   * - constraints of both modes
     - take again: the 833 ps clocks and new reference pins for the port
       budgets (section *Constraints*)

Take every view again. Your wires to the pins stand, since every pin is
where release 1.4 had it. The figures compare release 1.5's views from run
40 with release 1.4's from run 36, both written by ``make views``.

Making a metal change
~~~~~~~~~~~~~~~~~~~~~

Release 1.2's change was a stage on release 1.1's final database. Its files
are at commit aaeffb9 only: the patch ``eco/release_1_2.patch``, the change
stage (``eco/change.tcl``, ``eco/change_points.tcl``,
``eco/change_timing.tcl``, ``eco/settings.tcl``), the base digest
``eco/base.sha256``, the configuration ``signoff/meshlet_decoder_1_2.toml``
and the make rules that run them. A metal change on release 1.5 takes them
as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - On release 1.5
   * - patch
     - redo, against release 1.5's RTL and the locked bench's identifier
   * - base digest
     - redo, of release 1.5's final DEF and netlist
   * - point finding (``eco/change_points.tcl``)
     - redo. It traces release 1.1's gate shapes (an AO32 fed by two OA211
       enables, and an OA21 enable for ``TRIANGLES``). Release 1.5's
       synthesis gives other shapes, and the stage stops rather than guess.
   * - the change (``eco/change.tcl``)
     - redo, since its edits are release 1.2's
   * - configuration
     - redo, with its ``[frozen]`` table against release 1.5's final DEF
   * - timing of the points (``eco/change_timing.tcl``)
     - carries over
   * - the stage's structure
     - carries over: incremental global route, the wires of changed nets
       destroyed, detailed route, ``dont_touch`` set again
   * - spare finder, used-spares list, revision ties, floorplan check
     - carry over, and stay in the repository

The steps, in order:

1. Leave ``rtl/``, ``tb/``, ``model/``, ``constraints/`` and ``flow/`` as
   they are, so that ``make final`` still rebuilds release 1.5.
2. Bring the change stage, the configuration and their make rules back
   from commit aaeffb9.
3. Write the RTL and bench change as a patch in ``eco/``, against release
   1.5's RTL and the locked bench, with ``REVISION`` and ``ID_VALUE`` set
   to the new number. ``make eco-source`` applies it to a copy of the
   sources, whose design file names the copy's files, and ``make
   eco-synth`` synthesizes the patched RTL, the golden source of the
   equivalence checks.
4. Once sign-off has passed on the rebuilt release 1.5, write the digest of
   its final DEF and netlist into ``eco/base.sha256`` (``make
   base-digest``).
5. Rewrite the point finding for release 1.5's gates and the edits for your
   change. The stage finds registers by instance name and nets by tracing
   from named registers, picks spares with the spare finder
   (``scripts/spare_cells.tcl``), clears ``dont_touch`` on what it rewires
   (the database refuses otherwise, ODB-0370), starts an incremental global
   route, wires the spares, destroys the wires of each net whose pins
   changed, ends the incremental global route, runs the detailed router,
   and sets ``dont_touch`` again.
6. ``make change`` checks the base against ``eco/base.sha256``, times the
   change's points before and after it in both modes
   (``timing_func.rpt``, ``timing_shift.rpt``), runs the stage, writes the
   GDS, and fails unless the stage's used spares equal
   ``eco/used_spares.txt``.
7. Sign the change off with its own configuration, which includes the same
   locked limits, names the patched copy's design and synthesis netlist and
   the change's layout, and has a ``[frozen]`` table that starts from
   release 1.5's final DEF::

      [frozen]
      start = "build/meshlet_decoder/final/meshlet_decoder.def"
      keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
      layers = ["M8", "M9"]

   with goals of at most 0 on ``cells_added``, ``cells_removed``,
   ``cells_moved`` and ``cells_resized``. At commit aaeffb9, ``make
   signoff`` runs the base's sign-off and the change's side by side, then
   both sets of own checks.
8. ``make views`` writes the views from the changed database.

Spare cells
~~~~~~~~~~~

The spares stand in 61 clusters on a regular pattern of 11 columns and 7
lines over both arms of the L, about 24.7 um apart across and 24.3 um up, each within 12 um of
its point and clear of the macros, the edges and the notch. A cluster lies
on two adjacent rows and holds two NAND2, two NOR2, three INVx2, an AOI21,
an OAI21, an AO22, an XOR2, a BUFx8 and two SDFHx1 flops, all RVT, with a
tie-low cell that holds their logic inputs low. The *Floorplan note*
(section *Spare cells*) gives the reasons for the mix. The spares are named
``spare_cNN_type_n`` (for example ``spare_c20_nand2_0``), and each
cluster's tie net is ``spare_cNN_tie``. In run 40 all 854 spares are free,
and the functional register farthest from a cluster's centre lies
19.8 um from it, against the limit of 25 um.

To find a free spare, run ``make spares``, which lists the free spares of
each type in each arm, each cluster's centre with its free count, and the
revision ties. ``make spare-nearest SPARE_TYPE=nand2 SPARE_AT="120 40"``
gives up to three free spares of a type nearest a point in um, and
``SPARE_NEAR=instance`` in place of ``SPARE_AT`` gives those nearest an
instance. Both read the final DEF unless you name another with
``SPARES_DEF``.

``eco/used_spares.txt`` lists no spare in release 1.5. Add each spare that
you use to it, one instance name a line. ``make check-floorplan
CHECK_DEF=path/to/layout.def`` then checks the rest: each free spare still
fixed in its cluster, its inputs on the tie net, and its output read by
nothing (a flop's by the scan chain only). Name your layout, because the
check reads the placed design by default. Keep a used spare in the layout
under its own name, since the check still counts the full mix in each
cluster. A used spare may keep inputs on its own cluster's tie net where
your logic needs them low.

The spare flops are clocked on ``clk`` from the clock tree and sit in the
scan chains, with their data input tied low and their scan enable on
``scan_en``. A flop that you use keeps its clock and its place in a chain,
and only its data input and output are rewired. Its only output is
``QN``, which already carries the scan chain, so your logic adds load to
that net and sees the inverted value. Use a spare inverter where you
need the true one.

Release number
~~~~~~~~~~~~~~

The low byte of ``ID`` comes from eight pairs of tie cells,
``u_registers.u_revision.g_bit[i].u_tie_high`` and ``u_tie_low``, which
stand side by side, the tie-high cell on the left. One cell of each pair
drives its bit and the other drives a net that nothing reads. To change a
bit, move its connection from one cell of its pair to the other, a short
wire in metal, and give the first cell the other's unread net, since
sign-off's frozen check counts a cell left with no connection as removed.
``ID`` then reads the new number. Release 1.2 moved bit 0 from its tie-low
cell to its tie-high cell for 0x03. Release 1.3 took 0x04 from its RTL
release 1.4 took 0x05 and release 1.5 takes 0x06, which the floorplan
check reads from the ties in run 40. ``make
check-floorplan`` prints the byte that the ties give, and ``make spares``
names the driving cell of each bit.

The bench's ``ID_VALUE`` (``tb/meshlet_bench_pkg.sv``) must follow the new
number, or every bench run fails on the new netlist, and ``REVISION`` in the
register block's RTL must match it, or the RTL runs fail. Both belong in the
change's patch.

Hold margin
~~~~~~~~~~~

The layout repairs hold on extracted wires to 16.7 ps on every path, a
target set from the flow's correlation with sign-off in run 24 so that
sign-off reads at least 8 ps of hold at FF and SS. A trim stage after
routing then takes out hold cells on paths with less than 80 ps of setup
slack at SS, but only where every hold path through them keeps its group's
target, 17.2 ps on input ports. In run 40 the trim's attempt was taken back
whole, and the least hold that sign-off read was +10.4 ps at FF, on an
input of the fill unit's line register, in the functional and shift modes
alike (+12.0 ps at SS). Release 1.1 read +12.6 ps at FF in run 17, release
1.2 +12.8 ps in run 23, release 1.3 +15.6 ps in run 30 and release 1.4
+13.6 ps in run 36. Your change starts from that margin, so time it at FF
and SS in both modes, as the change stage does at its points. The final
stage also reports scan shift hold on extracted wires
(``build/meshlet_decoder/final/shift_hold.rpt``), because the layout flow
times only the functional constraints.
