Run 16: clock cells kept over the straps
========================================

Run 16 ran the flow at 8 threads with the clock stage of commit 09dff14,
then sign-off's slack and drop checks on its final layout. The clock stage
now places the k-th macro buffer on one tree buffer 2, 2, 4, 4 and so on
rows above and below it, and, after the trees are finished, moves every
clock cell whose centre lies more than 1.35 um (a quarter of the 5.4 um M5
pitch) beyond the last strap pair crossing its row back over the straps.
Fed from one side within a quarter pitch, a rail has no more resistance to
the cell than midway between two straps. It moved 128 of 987 clock cells in
one round; a second round found none.

=================================== ================= =================
Figure                              Run 15            Run 16
=================================== ================= =================
Static drop VDD, VSS                2.86%, 3.31%      2.04%, 1.94%
Worst drop at                       clkbuf_leaf_27    bank 1 (VDD),
                                                      bank 8 (VSS)
Setup at SS, TT, FF (sign-off)      +20.3, +154, +208 +17.0, +154, +208
Hold at SS, TT, FF (sign-off)       +23.1, +22.5,     +30.9, +20.7,
                                    +13.4             +12.6
Setup at SS, final (flow)           +7.9              +7.5
Hold at FF, final (flow)            +14.2             +14.1
Cell area (flow, um2)               10,836            10,774
=================================== ================= =================

The worst drop is now at the macros' own pins, as in run 11. The worst
setup path at SS is a crossing from ``axi_clk`` into the register block,
``u_axi.request_address_q[6]`` to ``u_registers.register_read_data[7]``,
with four hold cells of 105 ps at its data input, which the crossing hold
target put there; the issue unit's index registers follow. Hold and shift
hold are the same figures in both modes. Commit 09dff14 is the release
candidate of release 1.1.
