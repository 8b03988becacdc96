Run 12: spare cells and hold targets per path group
===================================================

Run 12 is the first layout with the spare clusters, the revision tie pairs
and hold targets set per path group. It ran the flow at 8 threads from
commit 71eec7c and then the whole sign-off on its build, and its own checks
in part.

The hold targets come from run 11. On its final database the flow's own
timing was compared endpoint by endpoint with sign-off's at FF and SS, in
the flow's extraction, its global-route estimates and its placement
estimates. The largest differences, the flow reading more hold slack than
sign-off, were:

===================================== ================= =================== ===============
Path group                            Extracted wires   Global-route est.   Placement est.
===================================== ================= =================== ===============
Register to register                  3.7 ps            5.5 ps              6.2 ps
Into the macros' inputs               6.9 ps            13.8 ps             14.2 ps
Between ``clk`` and ``axi_clk``       4.1 ps (9 at SS)  5.1 ps              8.2 ps
Input ports to registers              1.4 ps            7.4 ps              10.7 ps
Scan inputs (``SI``)                  3.9 ps            7.4 ps              9.7 ps
===================================== ================= =================== ===============

Macro outputs into registers and registers into output ports read less
hold slack in the flow than in sign-off. Sign-off's shift mode gave the
same hold figures as its functional mode at every corner, because both
modes have both clocks rising together with the same uncertainty and
derates, and the flow already times the scan inputs with the scan enable
free. Each repair then aimed at 8 ps, plus the largest difference of its
stage, plus 2 ps: 18 ps on global-route estimates with 6 ps more at the
macros' clock pins (in the clock stage and after global route), 14 ps on
extracted wires with 3 ps more at the macros, and 20 ps above the 38 ps
crossing uncertainty.

Sign-off read hold at FF of +14.0 ps and at SS of +24.6 ps, in both modes,
against +3.2 ps and +17.9 ps in run 11. Setup at SS fell to +18.6 ps from
+28.2 ps. The worst path ends at the issue unit's index register
``u_issue.current_index[142]``, behind two hold cells of 141 ps that the
clock stage inserted at its data input. On the final layout that input has
97 ps of hold slack at FF, so the padding answered a hold miss that the
later clock and setup repairs removed.

::

   func SS setup +0.0186 ns   hold +0.0246 ns
   func FF setup +0.2087 ns   hold +0.0140 ns
   worst setup: u_issue.current_index[72] -> u_issue.current_index[142],
                hold14454 (HB3xp67, 83 ps), hold20364 (HB2xp67, 58 ps)

The clock stage inserted 5,667 hold cells at 18 ps (3,333 at 5 ps in a
trial without the new targets), the repair after global route 1,328 and the
repair on extracted wires 12. Setup after global route fell from +15.4 ps
to -7.1 ps across the hold repair there. The floorplan check passed
(12 of 12) on the final layout, and its 13 bad cases failed as expected.

The whole sign-off of run 12 failed one check, the static drop: VSS
dropped 3.32% (23.2 mV, limit 3%) at the tree buffer
``clkbuf_leaf_27_clk`` at (123.2, 99.9), beside bank 13, against 1.94% in
run 11. Lock, design, size, structure, placement, coverage, grid, bench,
crossings, equivalence, LVS, electrical, parasitics, slack, corners, RTL,
macros, routing, power and gate-level simulation passed; the checks after
the drop were not seen, as the run was cut off. Run 15 found the cause.
