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
notch (x = 163.30) ``tri_*``, from y = 85.05 upwards                M4, M6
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

The grid is meant to be fed from the chip's bumps through M9, one VDD and
one VSS bump every 50 um in both directions. The macros are taken at
2.5 mW per connectivity macro and 1.5 mW per position bank. The block's own
share of the static drop is not yet within its 3% limit (see the README).

Hand-off views
--------------

The GDS, the routed DEF and netlist of the latest full pass are built by
``make final``. The LEF abstract, the timing views by corner, the SPEF and
the hand-off SDC are not yet built by the Makefile.
