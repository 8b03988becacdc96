Run 43: clock and hold stage trials against the rebuilt release 1.5
===================================================================

Run 43 tried each idea from run 42's measurement on release 1.5's netlist
and placement, copied from run 42's build, at 8 layout threads. Each trial
ran the clock stage and then ``make global-route``, which stops the routing
stage after the repair on global routes, and was judged there by its hold
cells and the flow's slack and spread at SS and FF. Trials that looked
better were routed, and some were timed by sign-off's parasitics, slack and
clocks checks in an output folder of their own.

On global routes
----------------

Hold cells are counted after the repair on global routes, whose target was
18 ps (6 ps more at the macros) unless the row says otherwise. Spread is
that of the `clk` register arrivals.

===== ================================================= =========== ============ ======== ======= =====================================
Trial Change against run 42                             Clock stage Global route Setup SS Hold FF Spread SS, FF
===== ================================================= =========== ============ ======== ======= =====================================
42    none (release 1.5)                                3,583       6,661        -17.1    +18.1   50.6, 38.1
1a    scan chains ordered by leaf arrival in 8 ps steps stopped                                   port registers 44.3 ps off at FF
1b    SLVT tree buffers                                 stopped                                   gate move, port register 143.5 ps off
2a    no hold repair in the clock stage                 0           5,689        -14.9    +18.0   48.7, 46.3
2b    SLVT tree buffers, gate move out                  4,701       7,664        +2.3     +18.0   79.8, 85.3
3     2a, leaves resized at 20 ps before balancing      0           5,574        -15.2    +18.0   48.3, 43.9
3s    3 with SLVT tree buffers                          0           6,768        +7.0     +18.0   84.0, 86.8
4a    2a, leaves resized at 20 ps after the scan order  0           5,367        -14.2    +18.1   43.5, 32.8
4b    4a with scan chains ordered by leaf arrival       stopped                                   port registers 41.2 ps off at SS
6a    4a at 15 ps, chain sized at the port              0           5,714        -15.5    +18.1   45.6, 45.3
6b    4a at 12 ps, chain sized at the port              0           5,643        -9.7     +18.0   39.4, 36.8
7a    4a, repair on global routes aimed at 8 ps         0           3,738        -14.2    +10.7   43.5, 32.8
8     6b and one buffer at a time, repair at 8 ps       0           3,995        -11.4    +9.1    50.3, 54.4
===== ================================================= =========== ============ ======== ======= =====================================

- Hold repair in the clock stage (trial 2a) was the largest single step:
  the one repair on global routes needs 970 cells fewer for the same
  targets than the two repairs together.
- SLVT tree buffers cut the `clk` insertion delay from 345 to 260 ps at SS
  on the stage's estimate, but the tree builder then hung some clock
  gates, which are RVT cells, at leaf level. A bank data gate's branch came
  46 ps after the mean, and the spread rose to 80 ps (trials 2b, 3s). Not
  kept.
- Ordering the scan chains by the arrival of their leaves moved the chains'
  wires through the output unit's region, whose clock routes then came out
  up to 20 ps later on global routes. The port register trim cannot bring
  registers behind a clock gate earlier than the gate, so the stage stopped
  at its port-register bound both times (trials 1a, 4b). Not kept.
- The gate move acted once (trial 1b): it hung the output unit's gate on a
  leaf net and put its port registers up to 143 ps late. It was taken out.
- Resizing the buffers above registers beyond a window around the mean
  narrowed the spread at both corners. Before the macros and the scan order
  (trial 3), their later changes undid most of it; after them (4a), it
  held. A window of 12 ps (6b) reached 39.4 ps at SS.
- The `axi_clk` chain's buffer at the port, tried in every size from BUFx2
  to BUFx12 and the hold buffers, brought the chain to 329.0 ps against its
  aim of 326.1 ps (6b); the eight equal buffers had given 336.6 ps. The
  removal of a buffer did not act, since the chain came within half a stage
  of its aim.

Routed, and timed by sign-off
-----------------------------

===== ============ ============== ============ ========================== ========= ================
Trial Hold cells   Flow setup SS, Sign-off     Sign-off hold FF, SS       Sign-off  Flow spread
      routed       hold FF        setup SS                                skew      SS, FF
===== ============ ============== ============ ========================== ========= ================
42    6,705        +0.3, +16.7    +13.6        +10.4, +12.0               48.7      44.9, 30.5
4a    5,423        +3.3, +16.3    +16.4        +7.96, +12.6               46.7      44.5, 28.4
7a    4,075        +4.8, +16.3    not run      not run                    not run   45.4, 29.1
8     4,542        +13.0, +16.8   not run      not run                    not run   52.9, 28.5
===== ============ ============== ============ ========================== ========= ================

Trial 4a missed sign-off's 8 ps hold goal by 0.04 ps at FF, on the fill
unit's line register ``u_fill.line_data[396]`` from ``l2_rsp_data[396]``,
which the flow read at 16.7 ps. With the hold-cell trim out, nothing gave
the input ports the 17.2 ps that release 1.5's trim kept for them. The
routed repair now raises the hold target of the 797 registers behind input
ports by 3 ps.

The repair on global routes aimed at 8 ps (trial 7a) left 3,738 cells, and
the routed repair added 320 more where it read under 16.7 ps, 4,075 in
all, against 5,423 with the 18 ps target. The repair also kept some
endpoints at 12.2 ps where more hold would have cost the setup margin,
which it reported.

Trial 8 added a step after the resize: the buffer above the register
farthest from the mean at SS went one size toward the mean, one at a time,
kept where the spread at SS narrowed without widening it at FF. Of 25
tries one moved the spread from 50.9 to 41.2 ps and 23 were taken back,
many of them with the spread 5 to 27 ps wider: a single resize rerouted the
clock nets around it on global routes, and the readings of the extremes
moved by more than the step. The clock stage ended at 53.0 ps, and the
routed layout read 52.9 ps at SS. Not kept. The spread at the extremes is
set by how the global router takes the clock nets, which this stage reroutes
from scratch at every estimate, more than by the buffers' sizes.

Laid out again on the routed design, the tree builder's own evening step
(trials 5a, 5b, judged by skew and by worst slack) widened the skew by its
own measure from 91.5 to 106.6 ps and took its round back. Not kept.

Not run: sign-off on trials other than 4a, because its clocks check took
34 to 45 minutes a layout beside the other runs.
