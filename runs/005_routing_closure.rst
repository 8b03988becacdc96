Run 5: routing closure and the grid's drop
==========================================

Run 4 left 2,718 router markers, 103 shorts and a static drop of 8.19%.
Run 5 is a set of full passes of the flow, from the frozen netlist of commit
fa0d819 to the final database, each with one change to the layout settings,
run side by side at five threads in build folders outside the repository.
The settings that won were committed as 9aedfbe.

Drop of the grid
----------------

Sign-off's drop check takes each macro at its Liberty power plus the
specification's estimate, 7.7 mW for a position bank and 5.7 mW for a
connectivity macro in run 4, so the macros drew 146 of the block's 180 mW.
The worst node in run 4 was bank 5's supply pin, and the average cell
already saw 3.5%. The grid was therefore solved on the floorplan's database
for each candidate (OpenROAD's ``analyze_power_grid``, with the layer and via
resistances that sign-off uses, the feed points under each bump's pad, the
macro loads above and the cells' 33.5 mW spread evenly over the taps).

================================================ ============= =============
Grid                                             Sign-off's    Specification's
                                                 macro power   macro power
================================================ ============= =============
Run 4: M8 and M9 straps 1.6 um at 25 um          7.30 / 7.93 % 2.48 / 3.10 %
M8 and M9 straps 1.96 um at 8 um                 3.76 / 3.70 % 1.10 / 1.23 %
the same, and M5 at 2.7 um everywhere            2.57 / 2.59 % 0.88 / 0.99 %
the same, and M5 at 1.62 um over macros only     2.44 / 2.64 % 1.11 / 1.23 %
================================================ ============= =============

Figures are VDD / VSS. M8 and M9 allow 2 um at most, so their straps were
made denser rather than wider. The macro straps were chosen over denser M5
everywhere, which would have taken a tenth of M5's tracks in the whole core.

Routing
-------

============= ================================= ======== ========= ========= ====== ========
Run           Change                            Overflow Markers,  Markers,  Setup  Hold
                                                         first     after     SS     FF
                                                         route     repair    (ps)   (ps)
============= ================================= ======== ========= ========= ====== ========
5a            lower banks 4.3 um below the      0        1,758     754       +12.3  +6.1
              notch, dense M8/M9, macro M5
              straps, routing in two sessions
5b            5a without the macro M5 straps    0        1,566     468       +0.5   +6.5
5c            5a with global-route capacity     576      stopped   stopped
              cut by 20% on M2 to M7            edges
5d            5a, macro pins kept off the       0        131       79        +0.6   +5.2
              middle between M5 tracks, cells
              at the inner corner at 40%
5e            5d without the corner limit       0        142       98        +16.7  +5.7
============= ================================= ======== ========= ========= ====== ========

Setup and hold are the flow's own figures on extracted wires after the
repair; hold is the worse of the two clocks. A sign-off of 5a limited to
slack, electrical, drop and clocks passed every item of them: setup +30.7 ps
at SS and hold +6.5 ps at FF (the flow read +12.3 and +6.1), no slew or port
buffer miss, and a drop of 2.26% on VDD and 2.28% on VSS. Its only failures
were the pending rows of run 4 for these items, which then covered nothing.

Diagnosis
---------

In 5a, 407 of the 754 markers sat at the pin edge of bank 5, and few at any
other bank. That bank's pins, 24 nm wide on the macro's edge, had their
nearest M5 track 12 nm inside the pin's centre, so the router's vias from
the pins landed beside the macro's own M4 supply bars. The other banks had a
track on or outside the pin's centre. The macro script now moves each macro
right by whole sites, at most seven, until the nearest track is no more than
6 nm inside its pins, and in 5d the markers at the bank pins were gone.

The inner corner was the second cluster: in run 4 the strip between the
lower banks and the notch was 1.8 um high and held more nets than tracks.
Leaving 4.3 um there (5a) moved the crowding to the corner itself, and a
40% density limit on the cells within 12 um of it while placing (5d)
removed it, at 16 ps of setup against 5e.

After 5d, 104 of the 106 markers in the final report sat at ports beside a
supply strap on the port's own layer: ``l2_*`` pins on M6 on the left edge
and bottom-edge pins on M5 and M7. A pin there can only be left along the
strap. The pin script now keeps every pin 0.3 um clear of the straps on its
layer. This change was made after run 5 and first runs in run 6.

Cutting global-route capacity by 20% everywhere (5c) overflowed on 576
gcell edges, most of them under the lower row of banks, so the cut was
not used.

Not checked
-----------

The drop figures in the first table come from the floorplan's grid with
the loads spread as described, not from sign-off. Run 5's layouts got no
whole sign-off; only 5a's slack, electrical, drop and clocks were judged.
