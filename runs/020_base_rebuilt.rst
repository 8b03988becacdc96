Run 20: release 1.1 rebuilt as the base of the metal change
===========================================================

Release 1.2 changes only the metal and via layers, so its change stage
works on release 1.1's final database as ``make final`` rebuilds it from
the committed RTL, constraints and flow. Run 20 checked that the rebuild is
release 1.1 and wrote the digest that the change stage checks.

Two clean checkouts of commit 0ca1cbb (whose RTL, constraints and flow
equal those of release 1.1's commit 09dff14) ran ``make final`` at eight
threads in empty build folders. Their final DEF and netlist were equal byte
for byte, and ``make base-digest`` wrote their SHA-256 sums to
``eco/base.sha256``:

::

   a03ced558e2d6a13...  build/meshlet_decoder/final/meshlet_decoder.def
   e6d5a5a3ecc09d81...  build/meshlet_decoder/final/meshlet_decoder.v

The GDS carries the time of its writing, so it has no digest. The first
checkout then ran ``make signoff`` without ``--record``, so that the record
check compared every figure with run 17's record:

::

   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=10826 ... power_mw=181.11 ... setup_slack_ns=0.017019
            hold_slack_ns=0.012643 timed_endpoints=61846 ...
   SIGNOFF PASS meshlet_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals run 17's to the last digit that the record holds, and
the own checks passed (the floorplan check 12 of 12, with byte 0x02). The
flow took 10 minutes and the sign-off 31 minutes.
