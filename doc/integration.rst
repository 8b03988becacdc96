Integration notes
=================

The decoder is one flat hard block, ``meshlet_decoder``, that sits in the L
left by primitive setup. This note gives what the chip level must provide
and what it can rely on. Ports, registers and cycle counts are in the
interface document (*Meshlet index decoder interface*).

Outline and pins
----------------

The block's box is 272.16 x 170.10 um. The notch, from (163.30, 85.05) to
(272.16, 170.10), is primitive setup's, and the block puts nothing in it on
any layer. Pins sit on three edges:

================== ================================================ ========
Edge               Ports                                            Layers
================== ================================================ ========
left (x = 0)       ``l2_req_*``, ``l2_rsp_*``                       M4, M6
bottom (y = 0)     ``desc_*``, ``s_axi_*``, ``scan_*``, ``clk``,    M5, M7
                   ``axi_clk``, ``rst_n``, ``axi_rst_n``
notch (x = 163.30) ``tri_*``, from y = 89.05 upwards                M4, M6
================== ================================================ ========

Signals use M1 to M7. The supply pins are the M8 and M9 straps of the
block's grid, which the chip's grid continues.

Clocks and resets
-----------------

Drive ``clk`` at 1.125 GHz and ``axi_clk`` at half that from the same root,
so that every ``axi_clk`` rise coincides with a ``clk`` rise. The two pins
may differ by at most 30 ps; the block's constraints already add that skew
to every path between the domains. The block balances both trees to a
common insertion delay, about 300 ps at the slow corner.

Each reset is synchronized inside the block, and either may be asserted
alone at any time. Hold each low for at least four clocks of its domain.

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

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers,
with a BUFx4 driver and a 4 fF load. Every input and output meets a
register inside the block, so the budgets hold at any frequency up to the
target.

============ ====== ===========
Ports        Delay  Clock
============ ====== ===========
``l2_rsp_*`` 480 ps ``clk``
``l2_req_*`` 445 ps ``clk``
``desc_*``   400 ps ``clk``
``tri_*``    320 ps ``clk``
``s_axi_*``  800 ps ``axi_clk``
============ ====== ===========

Power
-----

The grid is fed from the chip's bumps through M9, one pair of VDD and VSS
bumps every 50 um in both directions, the VSS bump 25 um right of the VDD
bump (the first pair at (25, 25) and (50, 25) um). M8 and M9 carry straps
of 1.96 um for each net at an 8 um pitch, and they are the block's supply
pins, so the chip's grid lands on them. The macros are taken at 2.5 mW per
connectivity macro and 1.5 mW per position bank. Sign-off adds those
figures to the macros' own Liberty power, 146 mW of the block's 180.5 mW at
the workload, and reads a static drop of 2.29% on VDD and 2.42% on VSS in
run 7, against the 3% limit. The drop of the chip's grid above M9 adds to
this.

Hand-off views
--------------

``make final`` builds the GDS, the routed DEF and the netlist. ``make views``
then writes the hand-off set into ``build/meshlet_decoder/views/``:

=================================== ===============================================
File                                Contents
=================================== ===============================================
``meshlet_decoder.gds``             stream of the final layout
``meshlet_decoder.lef``             abstract with every pin, the outline's box and
                                    the obstructions of the L on M1 to M9
``meshlet_decoder_slow.lib``        timing model at SS, 0.63 V, 100 C
``meshlet_decoder_typical.lib``     timing model at TT
``meshlet_decoder_fast.lib``        timing model at FF
``meshlet_decoder_CORNER.spef``     extracted parasitics, one file for each corner
``meshlet_decoder.sdc``             constraints of the functional mode, with the
                                    clock trees built
``meshlet_decoder.v``               netlist of the final layout
=================================== ===============================================

LEF cannot draw an L, so the abstract's size is the bounding box, 272.16 x
170.10 um. The notch carries no obstruction in the abstract, so that
primitive setup can be placed in it and reach the ``tri_*`` pins on its
edge. The timing models are written from extracted parasitics, one corner
for each session, and without the driving cells of the block's own
constraints, so the chip level applies its own drivers. The extraction
rules have one corner, so the SPEF files differ only in the order of their
lines. The SDC's input delays refer to register clock pins inside the block
(``-reference_pin``), so it serves with the full netlist, not with the timing
model.
