Run 27: the hold-cell trim, and the whole sign-off of release 1.3's candidate
=============================================================================

Run 27 is run 26's layout with a new stage between the route and final
stages, ``flow/hold_trim.tcl``, and the whole of ``make signoff`` on it, at
8 layout threads in the main build from the working tree after commit
c5f2490.

The trim takes the hold cells on paths with less than 80 ps of setup slack
at SS on the flow's extracted wires, worst first. It removes each one in a
trial and keeps the removal where every hold path through it keeps its
group's target at FF and SS with 2 ps of guard: 16.7 ps on register paths,
16.3 ps into the macros, 14.3 ps between the clocks, 12.7 ps from input
ports, 16.4 ps at scan inputs and enables and 10 ps to output ports, the
routed repair's targets from run 24's table. Where a removal fails, it tries
the smaller hold cells of the same threshold voltage. It then reroutes the
changes in one trial, checks the router's markers, the wiring and legality,
extracts again and compares every endpoint's hold with its target, and
takes the trial back if any check fails. Shift-mode hold is read in
sessions of its own before and after.

::

   trim_examined 39
   trim_removed 14
   trim_resized 2
   trim_kept_hold 7
   trim_kept_refused 16
   drc_violations 0
   trim: shift hold after the trim ... every endpoint keeps its margin

The 16 refused cells are hold cells that the removal command keeps (it
removed none of them). Setup at SS on the flow's reading stayed at +14.6
ps and hold at FF at +16.8 ps, because the worst setup paths carry no hold
cells after run 26's clock stage.

Sign-off
--------

Every check passed but the record, whose figures come from release 1.1
(``make signoff`` compares with it unless ``--record`` is given):

::

   PASS  slack        36 of 36 items passed, 667 s
   PASS  ir           2 of 2 items passed, 1050 s
   PASS  clocks       16 of 16 items passed, 1532 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 160 s
   FAIL  record       16 of 19 items passed, 0 s
           fail excepted_endpoints: 398, recorded as 4 (within 0.02)
           fail exceptions: 9, recorded as 7 (within 0.02)
           fail wire_length_um: 8.9836e+05, recorded as 8.7903e+05 (within 1.76e+04)
   own checks: 0 failed

The goals check judged the new setup goal of +28.2 ps in both modes and
the hold goal of 8 ps. The two new exceptions are the handshake's hold
exception in each mode, which covers 394 endpoints.

The 100 worst setup paths
-------------------------

``make hold-cells`` on run 27 and on release 1.0 rebuilt from commit
1cde82b (whose sign-off slack equals run 11's, +28.2 ps at SS and +3.2 ps
of hold at FF):

=================================== ============ ============ ============
Figure (100 worst paths at SS)      Run 11       Run 23       Run 27
=================================== ============ ============ ============
Worst and 100th setup slack         +28.2, +54.3 +17.2, +54.3 +32.1, +74.8
Paths with hold cells, cells        12, 17       25, 41       1, 1
Launch to capture skew, median      -39.8 ps     -44.8 ps     -54.6 ps
Given back as reconvergence, median 13.1 ps      25.9 ps      17.0 ps
Skew left, median                   -22.2 ps     -20.0 ps     -36.8 ps
Sign-off's clock skew figure        22.9 ps      45.3 ps      47.4 ps
=================================== ============ ============ ============

The skew is the capture clock's early arrival less the launch clock's late
one, both with the 5% derates. The worst paths of run 27 are limited by
logic and by the capture clock arriving early, not by hold cells. The
evened trees spread less at their registers (45.3 ps at SS against 51.4 ps
in run 24), but the registers of these paths sit at the two ends of it.
