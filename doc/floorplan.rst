Floorplan note
==============

The block is an L inside a box of 272.16 x 170.10 um (``H = W / 1.6``, 50%
utilization over the L at synthesis). The notch, from (163.30, 85.05) to the
top right corner, belongs to primitive setup and holds nothing of this
block on any layer. The inner corner is at (163.30, 85.05), and the
triangle output pins sit on the notch's vertical edge above it.

Macros
------

The four connectivity macros (``fakeram_256x128``) stand in the upper left
of the left arm as two mirrored pairs. In runs 17 and 30, macros 0 and 1
face one channel, at x = 16.7 to 32.9 um, and macros 2 and 3 the next, at
x = 66.9 to 83.3 um, so that the decoder's reads and the fill's writes reach
every macro's pins from a channel.

The sixteen position banks (``fakeregfile_128x64``) are placed so that each
lies close to the inner corner, where the return crossbar's second stage
sits. Banks 0 to 7 stand in the lower arm under the notch, in two rows that
leave a strip below the notch (6.1 um in runs 17 and 30) for the wires that
turn at the inner corner. Banks 8 to 15 stand in a column of mirrored pairs
in the left arm, right of the connectivity macros. Every bank's pin edge
faces a channel shared with its mirrored neighbour. The macros' pins are
24 nm wide on their edge, so each macro is moved right by up to seven sites
until the nearest M5 track lies no more than 6 nm inside its pins, which
keeps the router's vias off the macro's own supply bars.

The table gives each bank's lower left corner and orientation, the
Manhattan distance from the middle of its pin edge to the inner corner, and
its gather latency from the lane request to the output register. The
corners are those of the final layouts of runs 17, 30, 36 and 40. Releases
1.3 to 1.5 place every macro exactly where release 1.1 placed it, and release
1.1 kept the places of runs 7 to 11. The latencies were measured in run
40, at 833 ps, by the bench's ``gather_latency`` run on the routed netlist
(four-state simulation, cell models, no delays) and on the RTL in
sign-off's bench check. Every bank is read by three one-triangle meshlets, and the bench
prints the worst bank's latency and the spread over the banks, 6 and 0
clocks, so every bank takes 6 clocks.

.. list-table::
   :header-rows: 1

   * - Bank
     - Corner (um)
     - Orientation
     - To the inner corner (um)
     - Gather latency (clocks)
   * - 0
     - (163.30, 45.36)
     - FN, pins on the right
     - 31
     - 6
   * - 1
     - (187.87, 45.36)
     - N, pins on the left
     - 47
     - 6
   * - 2
     - (196.94, 45.36)
     - FN, pins on the right
     - 65
     - 6
   * - 3
     - (221.56, 45.36)
     - N, pins on the left
     - 81
     - 6
   * - 4
     - (187.87, 10.80)
     - FN, pins on the right
     - 90
     - 6
   * - 5
     - (212.49, 10.80)
     - N, pins on the left
     - 107
     - 6
   * - 6
     - (221.56, 10.80)
     - FN, pins on the right
     - 124
     - 6
   * - 7
     - (246.19, 10.80)
     - N, pins on the left
     - 140
     - 6
   * - 8
     - (100.60, 136.08)
     - FN, pins on the right
     - 122
     - 6
   * - 9
     - (125.23, 136.08)
     - N, pins on the left
     - 106
     - 6
   * - 10
     - (100.60, 101.52)
     - FN, pins on the right
     - 88
     - 6
   * - 11
     - (125.23, 101.52)
     - N, pins on the left
     - 71
     - 6
   * - 12
     - (100.60, 66.96)
     - FN, pins on the right
     - 56
     - 6
   * - 13
     - (125.23, 66.96)
     - N, pins on the left
     - 39
     - 6
   * - 14
     - (100.60, 32.40)
     - FN, pins on the right
     - 90
     - 6
   * - 15
     - (125.23, 32.40)
     - N, pins on the left
     - 74
     - 6

The farthest bank, bank 7 in the lower right of the lower arm, is 140 um
from the inner corner in runs 17, 30, 36 and 40. Its read data passes the bank's own
data register (edge 3) and the first crossbar stage of its group (edge 4)
before it crosses to the second stage at the corner (edge 5), so no single
stage carries the whole distance. The gather latency is the same for every bank
because every bank has the same register stages; placement changes only the
slack of the stages.

From release 1.4 each macro clock pin is driven through a clock gate and a
clock buffer of its own. Both stand in the logic beside the driver of the
clock tree net that feeds the gate, not at the macro, so that the long wire
to the pin hangs on the buffer alone and stops with it. In run 40 the
36 buffers lie 4 to 79 um from their pins.

Pins
----

============ =========================================== ============
Edge         Ports                                       Layers
============ =========================================== ============
left         ``l2_req_*``, ``l2_rsp_*``                  M4, M6
bottom       ``desc_*``, ``s_axi_*``, ``scan_*``, clocks  M5, M7
notch edge   ``tri_*``                                   M4, M6
============ =========================================== ============

Every pin keeps 0.6 um clear of the supply straps on its own layer (M6 on
the left and notch edges, M5 and M7 on the bottom edge), because a pin
beside a strap can only be left along the strap.

Releases 1.3 to 1.5 keep release 1.1's pins. The floorplan writes every pin from
``flow/pins.tsv``, which was written from release 1.2's final layout of run
23, and stops on any pin that differs from it (the integration notes,
section *Pins*).

Spare cells
-----------

The block carries spare cells in its base layers so that a later release
can change its function in the metal and via layers alone. They stand in 61
clusters on a regular pattern of 11 columns and 7 lines over the box, about
24.7 um apart across and 24.3 um up, with the points in the notch left out.
Each cluster is placed, fixed, at the free place nearest its point (within
12 um), before global placement, clear of the macros and 3 um around them,
the outer and notch edges by 6 um, the wire strips beside the lower banks
and the inner corner. A cluster holds the cells below on two adjacent rows,
with a tie-low cell that holds every logic input low. Outputs are left
open, and the gates and the tie cell are dont_touch.

=========== ========================= ===== ==========================================
Type        Cell (RVT)                Count Use
=========== ========================= ===== ==========================================
``nand2``   ``NAND2x1``               2     any two-input function with the inverters
``nor2``    ``NOR2x1``                2     the same, for active-low terms
``inv``     ``INVx2``                 3     polarity, and the select of a multiplexer
``aoi21``   ``AOI21x1``               1     an and-or term in one stage
``oai21``   ``OAI21x1``               1     its dual
``ao22``    ``AO22x1``                1     a two-input multiplexer with an inverter
``xor2``    ``XOR2x2``                1     a compare or a parity bit
``buf``     ``BUFx8``                 1     a strong driver for a long or loaded net
``sdfh``    ``SDFHx1``                2     a register, as the functional logic uses
``tielo``   ``TIELOx1``               1     holds the cluster's inputs
=========== ========================= ===== ==========================================

The kit's libraries hold no multiplexer cell, so the AO22 and an inverter
make one. The mix follows the cells that synthesis uses most (NAND2x1,
NOR2x1 and INVx2 at RVT), and two flops per cluster allow a small state
machine or a pipeline stage. A cluster takes 2.0 um2, and the 61 clusters
take 122 um2, 1.1% of the 10,868 um2 of cells that sign-off read in run 40.

The spare flops are clocked by ``clk``, join the clock tree like every
other register and are stitched into the scan chains, with their data
input tied low and the scan enable on ``scan_en``. A spare flop that a
later change uses then keeps its clock and its place in a chain, and only
its data input and output are rewired. The clock tree builder stops on a
flop that it may not change, so the spare flops become dont_touch only
once the trees are built and the chains reordered. The other choice, tied
clock pins, would leave unclocked registers that the flow's constraint gate
refuses and that the scan stitching and the scan checks would need to skip
by name. No spare is on the core clock's gated branches, so none depends on
a unit's clock enable.

``eco/used_spares.txt`` lists the spares that a metal change has used.
Releases 1.3 to 1.5 are laid out again and use none, so the list is empty
and all 854 spares are free. Release 1.2 used 13 spares in clusters 8, 9 and 20,
beside the register block: three OAI21 for the single-bit counters'
restarts, two AO22 and two AOI21 for ``TRIANGLES`` bits 0 to 3, five
inverters and a NOR2. Those were its own metal change on release 1.1's
layout, and releases 1.3 to 1.5 hold the same change in their RTL. ``make
check-floorplan`` counts the spares by type, checks every cluster for the
full mix, and checks that every spare not in the list is fixed in its
cluster, tied to its cluster's tie cell, unread (a flop read only by the
scan chain), and, for a flop, clocked and on the scan enable. It also
reports the functional register farthest from a cluster's centre, and fails
if that is more than 25 um (19.8 um in run 40). ``make spares``
lists the spares by type and arm, and ``make spare-nearest SPARE_TYPE=nand2
SPARE_AT="120 40"`` (or ``SPARE_NEAR=instance``) gives the nearest free
spares of a type.

Revision ties
-------------

The low byte of the ``ID`` register comes from eight pairs of tie cells
(``u_registers.u_revision.g_bit[i].u_tie_high`` and ``u_tie_low``), one
pair per bit, of which one cell drives the bit and the other stays open.
After the first global placement each pair is placed and fixed side by side,
the tie-high cell on the left, at the free place nearest the logic that
reads the bit. To change the release number, move the bit's connection
from one cell of its pair to the other, a change of one short wire in metal.
``make check-floorplan`` checks the pairs and prints the byte that they
give (0x06 in run 40), and ``make spares`` lists them.
