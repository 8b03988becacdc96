Run 25: clock cells moved before the trees are balanced, and renewed hold targets
=================================================================================

Run 25 took every cause that run 24 showed into one layout, at 8 layout
threads, from the working tree after commit c835492:

- The constraints drop the handshake registers' hold check from the start
  (the pattern that matches all 47 registers).
- The clock stage moves its cells back over the straps right after the tree
  builder, before the trees are balanced against each other, the macros
  are hung on them and the port registers trimmed, and once more for the
  cells that those steps add.
- The clock stage repairs hold only where it misses on its own reading
  (target 0, no extra at the macros); the repair on global routes keeps 18
  ps with 6 ps more at the macros; the repair on extracted wires aims at
  16.7 ps everywhere, from run 24's table (8 ps, 6.7 ps and 2 ps).

The first try stopped in the clock stage on its own port register bound:

::

   clock: slow clk port registers within 34.9 ps of the mean 346.7 ps, limit 34.0
          (u_output.output_tri_index[65]$_SDFF_PP0_/CLK)

The trim had put that register within 13.3 ps. The scan chains, reordered
after it, changed the global routes of the output unit's clock leaves, as
in run 18. The stage now reorders the chains first and trims the port
registers on the routes that the new chains give, and it keeps the trees
through the repairs that follow (the repair may otherwise change a tree
that it takes for the tree builder's own). The second try passed at 21.8 ps.

=================================== ================ ================
Figure                              Run 24           Run 25
=================================== ================ ================
Clock cells moved over the straps   153 of 967,      144 of 937,
                                    after balancing  before
Spread of ``clk`` at SS, tree stage 52.4 ps          64.3 ps
Hold cells, clock stage             4,658            3,687
Hold cells, global-route repair     2,497            3,717
Hold cells in the final netlist     7,031            7,250
Setup at SS, flow                   +30.1 ps         +26.3 ps
Setup at SS, sign-off               +38.5 ps         +33.2 ps
Hold at FF, sign-off                +13.7 ps         +14.9 ps
=================================== ================ ================

The lower clock-stage target moved hold cells to the repair on global
routes rather than saving them. The worst setup path is now an input port,
``l2_req_ready`` into ``u_fetch.slots_waiting[3]`` (+33.2 ps), whose hold
cells the input's zero minimum delay asks for; the worst register path is
in the issue unit (+39.1 ps). The late end of the ``clk`` tree is the
gated branch of ``u_gather.g_stage[5]``, 248 registers about 45 ps after
the mean, which the move of its cells left unbalanced. Run 26 evens out
the trees after the move.
