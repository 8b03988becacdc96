Run 8: the recorded sign-off reproduced
=======================================

Run 8 was ``make signoff`` from a clean checkout of commit ecb6547, in an
empty build folder, after ``make signoff`` had stopped passing
``--record``. The flow's scripts and settings are those of run 7, and the
layout came out the same: the placement and clock-tree reports of both runs
are equal line for line, as the flow's thread count is pinned at eight.
Sign-off therefore compared the run's figures with ``runs/signoff.csv``.

Report lines
------------

::

   PASS  record       19 of 19 items passed
   figures: setup_slack_ns=0.036834 hold_slack_ns=0.008276 cell_area_um2=10648
            power_mw=180.53 wire_length_um=8.768e+05 bench_gather_latency_cycles=6
   SIGNOFF PASS meshlet_decoder: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels
   own checks: 0 failed

Beside run 8, the DRC deck ran again on run 7's GDS with ``--seed 2``, 3
and 4, each on another draw of 101 of the die's 504 windows, and passed
each time. How much the four draws overlap was not worked out.
