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
of the left arm as two mirrored pairs. Macros 0 and 1 face one channel, at x
= 16.7 to 32.9 um, and macros 2 and 3 the next, at x = 66.9 to 83.2 um, so
that the decoder's reads and the fill's writes reach every macro's pins
from a channel.

The sixteen position banks (``fakeregfile_128x64``) are placed so that each
lies close to the inner corner, where the return crossbar's second stage
sits. Banks 0 to 7 stand in the lower arm under the notch, and banks 8 to
15 in a column of mirrored pairs in the left arm, right of the connectivity
macros. Every bank's pin edge faces a channel shared with its mirrored
neighbour.

The table gives each bank's lower left corner and orientation, the
Manhattan distance from the middle of its pin edge to the inner corner,
and its gather latency from the lane request to the output register as
measured by the bench's ``gather_latency`` run on the routed netlist of run
3 (four-state simulation, cell models, no delays). Every bank was read by
three one-triangle meshlets, and all three gave the same latency.

.. list-table::
   :header-rows: 1

   * - Bank
     - Corner (um)
     - Orientation
     - To the inner corner (um)
     - Gather latency (clocks)
   * - 0
     - (179.33, 49.68)
     - FN, pins on the right
     - 43
     - 6
   * - 1
     - (203.90, 49.68)
     - N, pins on the left
     - 59
     - 6
   * - 2
     - (212.81, 49.68)
     - FN, pins on the right
     - 76
     - 6
   * - 3
     - (237.38, 49.68)
     - N, pins on the left
     - 93
     - 6
   * - 4
     - (179.33, 15.12)
     - FN, pins on the right
     - 78
     - 6
   * - 5
     - (203.90, 15.12)
     - N, pins on the left
     - 94
     - 6
   * - 6
     - (212.81, 15.12)
     - FN, pins on the right
     - 111
     - 6
   * - 7
     - (237.38, 15.12)
     - N, pins on the left
     - 127
     - 6
   * - 8
     - (100.44, 136.08)
     - FN, pins on the right
     - 122
     - 6
   * - 9
     - (125.01, 136.08)
     - N, pins on the left
     - 106
     - 6
   * - 10
     - (100.44, 101.52)
     - FN, pins on the right
     - 88
     - 6
   * - 11
     - (125.01, 101.52)
     - N, pins on the left
     - 72
     - 6
   * - 12
     - (100.44, 66.96)
     - FN, pins on the right
     - 56
     - 6
   * - 13
     - (125.01, 66.96)
     - N, pins on the left
     - 40
     - 6
   * - 14
     - (100.44, 32.40)
     - FN, pins on the right
     - 90
     - 6
   * - 15
     - (125.01, 32.40)
     - N, pins on the left
     - 74
     - 6

The farthest bank, bank 7 in the lower right of the lower arm, is 127 um
from the inner corner. Its read data passes the bank's own data register
(edge 3) and the first crossbar stage of its group (edge 4) before it
crosses to the second stage at the corner (edge 5), so no single stage
carries the whole distance. The gather latency is the same for every bank
because every bank has the same register stages; placement changes only
the slack of the stages.

Pins
----

============ =========================================== ============
Edge         Ports                                       Layers
============ =========================================== ============
left         ``l2_req_*``, ``l2_rsp_*``                  M4, M6
bottom       ``desc_*``, ``s_axi_*``, ``scan_*``, clocks  M5, M7
notch edge   ``tri_*``                                   M4, M6
============ =========================================== ============
