Run 18: the pins of release 1.0 (not committed)
===============================================

Release 1.1 places 842 of its 1,571 pins elsewhere than release 1.0, by up
to 66.8 um, because the pin placer assigns the side pins from the netlist,
which the revision byte changed. Run 18 tried to keep release 1.0's pins. A
script wrote every signal pin's layer and box from the floorplan of commit
1cde82b, whose pins matched release 1.0's pin order document in layer and
offset for all 1,571 pins, and the floorplan stage placed each pin from that
list and stopped on any pin that did not land exactly on its box. That
check stopped the first try on ``axi_rst_n``, whose M7 box is 69 nm tall
and came out 70 nm through the pin placement command, so the pins were then
written into the database directly.

The clock stage then stopped:

::

   clock: slow clk port registers within 24.9 ps of the mean 350.1 ps, limit 34.0
   clock: slow clk port registers within 44.8 ps of the mean 354.2 ps, limit 34.0
          (u_output.output_tri_index[76]$_SDFF_PP0_/CLK)
   FAIL: port registers beyond 34 ps of the mean: slow clk 44.8 ps, fast clk 37.8 ps

The trees were 28 ps slower at SS than in run 17 (mean 354 ps against
326 ps). After the chains were reordered, the global routes of the output
unit's clock leaves came out about 20 ps later than before. A second
trimming of the port registers at that point moved 88 of them onto six new
buffers, but the only tree nets within reach were as late, and the stage
still read 40.4 ps. The run was stopped there and none of its changes was
committed. Release 1.1 keeps the pins that its own pin placement gives, and
the integration notes say so.
