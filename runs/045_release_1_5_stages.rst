Run 45: release 1.5's clock and hold stages on release 1.6's netlist
====================================================================

Run 45 checked the way back that applies when release 1.6 is not made: the
RTL and bench of release 1.6 (revision byte 0x07, the lock's
``ID_VALUE`` 0x4D494407) laid out with release 1.5's clock, routing and
hold-cell trim stages. It ran from a checkout of commit f4112e8 with
``flow/cts.tcl``, ``settings.tcl``, ``route.tcl``, ``route_repair.tcl``,
``setup.tcl``, ``checks.tcl``, ``hold_trim*.tcl`` and ``tools/layout.mk``
taken from commit 10a9358, and the chain walk's fix for clock inverters
kept, since without it the chain reorder stops on ``scan_in[28]`` (run 44).
``make signoff`` ran at 8 layout threads.

The clock stage stopped at its own bound on the port registers:

::

   clock: fast clk port registers within 36.2 ps of the mean 196.1 ps, limit 34.0 (u_fetch.committed[1]$_SDFF_PP0_/CLK)
   FAIL: port registers beyond 34 ps of the mean: fast clk 36.2 ps

It is the fetch unit's gated branch again, which stopped five of run 44's
starts. So release 1.5's stages do not lay out release 1.6's netlist, and
no sign-off of that build exists. The main line keeps release 1.6's stages,
whose build reaches sign-off (run 44).
