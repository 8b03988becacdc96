Run 44: the release 1.6 candidate on release 1.6's netlist
==========================================================

Run 44 built the release 1.6 candidate from a clean checkout in an empty
build folder at 8 layout threads, with the release script's ``make signoff
SIGNOFF_FLAGS=--record``. The first nine starts stopped in the clock stage,
each on a fault that release 1.5's netlist had not shown, or were
stopped by hand; the tenth, from commit f4112e8, reached the final layout
and sign-off.

Starts that stopped
-------------------

Release 1.6's netlist differs from release 1.5's in one tie connection of
the revision byte, and its placement and clock routes come out different.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stop
     - Change for the next start
   * - 623b52f
     - stopped by hand once trial 4a's sign-off showed an L2 return input at +7.96 ps of hold at FF
     - the routed repair gives input port registers 3 ps more (8c0360c)
   * - 8c0360c
     - the chain reorder found no flop behind ``scan_in[28]``, where the placement's repair had put a ``CKINVDCx20`` and ``INVx11`` pair
     - the chain walk passes clock inverters (b3ea6a6)
   * - b3ea6a6
     - a clock cell kept coming back beyond the last strap after the leaf resize, whose round widened the spread from 58.3 to 63.4 ps
     - the resize tried once more at a wider window, five rounds to keep cells fed (12e870c)
   * - 12e870c
     - the same, after the resize took both tries back (58.3 to 63.6 ps, 56.8 to 84.6 ps)
     - the leaf resize taken out (87bfff8)
   * - 87bfff8
     - a clock cell kept coming back beyond the strap after the scan reorder, five rounds
     - 2 um further in at each later round (76ebc43)
   * - 76ebc43
     - ``clkbuf_leaf_12__015635_`` kept coming back right after the tree was built
     - a row up or down from the third round (ba3a5b5)
   * - ba3a5b5
     - port registers 36.5 ps off the mean at SS and 49.5 ps at FF (``u_fetch.committed[3]``) after the last estimate
     - the trim repeated while the bound is missed (aaeb9a6)
   * - aaeb9a6
     - after the repair, 40.7 ps at FF and 26.6 ps at SS (``u_fetch.committed[1]``)
     - the trim also at FF, and after the repair (0336b58)
   * - 0336b58
     - the trim at FF put ``u_fetch.committed[2]`` 60.5 ps off the mean at SS
     - the trim reads SS and also takes a register over the bound at FF alone that leans the same way at SS (f4112e8)

Every stop came from the clock routes that the stage's global-route
estimate gives, which move by 15 ps and more when a few cells move, and
the fetch unit's gated branch was the one that crossed the bound.

The layout of commit f4112e8
----------------------------

========================================= ================ ================
Figure                                    Run 40 (1.5)     Run 44
========================================= ================ ================
Hold cells in the clock stage             3,583            0
Hold cells after the repair on global     6,661            4,550
routes
Hold cells in the final layout            6,705            5,112
Flow's setup at SS, routed                +0.3 ps          -3.2 ps
Flow's hold at FF, routed                 +16.7 ps         +16.8 ps
Flow's `clk` spread at SS, FF, routed     44.9, 30.5 ps    74.0, 32.9 ps
`axi_clk` chain                           336.6 ps, aim    305.8 ps, aim
                                          326.1 ps         309.1 ps
Connectivity macro 0's clock against its  +6.6 ps late     +90.1 ps late
feeding registers, clock stage
========================================= ================ ================

At the end of the clock stage the `clk` arrivals spanned 312.7 to 372.4 ps
at SS, against 320.8 to 373.3 ps in run 40, and connectivity macro 0's gate
found no tree net early enough within its reach. The hold cells fell by a
quarter, as runs 42 and 43 led to expect, but the spread at SS, which is
sign-off's skew, widened.

Sign-off
--------

``make signoff`` gave SIGNOFF FAIL with 26 checks passing and three
failing; the record's figures were written to the clone's ``signoff.csv``
and not taken into the main line, whose record stays run 40's.

::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.007446 ns (at least 0), l2_rsp_valid to u_fill.u_line_gate.u_icg/ENA; 1 of 30144 endpoints miss
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.048903 ns (at most 0.04165), u_output.credit_returned$_SDFF_PP0_/CLK at 0.2584, mean 0.3073; 2 of 1477 port registers over
   FAIL  goals        8 of 9 items passed
           fail setup_slack_func_SS_ns: -0.007446 (at least 0)
   SIGNOFF FAIL meshlet_decoder (not signed off): 26 passed; failed: slack, clocks, goals

================================ ============== ==============
Figure                           Run 40 (1.5)   Run 44
================================ ============== ==============
Setup at SS, functional          +13.6 ps       -7.4 ps
Setup at SS, shift               +6.31 ns       +6.42 ns
Hold at FF, SS                   +10.4, +12.0   +13.2, +38.7
Clock skew (SS spread)           48.7 ps        73.4 ps
Clock latency, sign-off          320.3 ps       307.3 ps
Port register offset at SS       14.6 ps        48.9 ps
Clock slew                       40.2 ps        40.9 ps
Power at the workload            99.7 mW        99.9 mW
Hold cells                       6,705          5,112
Cell area                        10,868 um2     10,827 um2
Cells at synthesis               51,633         51,642
================================ ============== ==============

Bench, coverage, mutants, faults, equivalence, gate-level simulation, DRC,
LVS, drop and power passed. The clock stage had read every port register
within 25.9 ps at SS at its end; sign-off found ``u_output.credit_returned``
48.9 ps early, and where its clock came from was not read. The own checks,
``make views`` and the release bars were not run, since the layout fails
sign-off.
