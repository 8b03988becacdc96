Run 21: the form of the counter change
======================================

Run 21 tried three forms of release 1.2's change with the change stage on
run 20's base, each judged on the stage's own timing of the points after
the change (flow extraction, SS and FF, functional mode). The flow reads
setup about 10 ps below sign-off on these paths. The register inputs that
change are bit 0 of ``MESHLETS``, ``BEATS`` and ``CREDIT_WAIT`` and bits 0
to 3 of ``TRIANGLES``. Before the change their setup at SS was +115.5 to
+266.4 ps, and their hold at FF +34.5 to +81.3 ps. The clear terms that the
counters' enable gates take carry +7.5 to +138.0 ps of setup (``net9616``
of ``TRIANGLES`` is on the block's worst paths).

First try
---------

Every changed bit took ``old | (clear & ~reset & count)`` as an inverter of
its old next state and an OAI21 at its register, and each counter a NOR2
for its clear and a NAND2 for the restart: 22 spares in seven clusters, up
to 44.6 um from their registers. The stage rerouted 51 nets with no
violation and 1,115 um of wire, mostly on M6 and M7, but setup fell to
-49.3 ps at ``credit_waits[0]``, -21.0 ps at ``triangles[2]`` and -19.3 ps
at ``triangles[1]``. Each path ran through three RVT x1 spares in
different clusters, and the four NOR2 loads slowed the shared clear term
(``_039693_``) from +69.3 to -49.3 ps.

Second try
----------

The single-bit counters' next state is ``AO32(increment enable, ~q, ~q;
q, hold enable)``. Rewired as ``AO32(restart, reset, count; q, hold
enable)`` with ``restart = OAI21(clear terms; q)``, bit 0 becomes the count
in a clearing clock and ``q ^ count`` otherwise, for one spare per counter
and no added stage on the old path. ``TRIANGLES`` kept an OR form, one
AO22 per bit with a shared restart from a NOR2 of its enable and the
inverted reset. The single-bit counters then read +184.6 to +196.0 ps, but
``triangles[2]`` read -32.8 ps and ``triangles[1]`` -1.6 ps: the four AO22
stood in four clusters up to 28.9 um away, and the NOR2 drove 74 um of
restart wire.

Third try (kept)
----------------

Each ``TRIANGLES`` bit now takes, most critical first, the nearest cluster
that still holds an AO22, or an AOI21 with an inverter after it. All four
bits and the restart fit in clusters 9 and 20, within 15.7 um of their
registers, and 13 spares were used in all:

============================ =========================== ===================
Register input               setup SS before, after (ps) hold FF before, after
============================ =========================== ===================
``meshlets[0]``              +217.9, +196.1              +35.6, +62.8
``triangles[0]``             +266.4, +155.8              +62.3, +84.2
``triangles[1]``             +116.1, +10.6               +53.8, +67.6
``triangles[2]``             +115.5, +14.1               +81.3, +98.1
``triangles[3]``             +265.8, +135.4              +78.6, +80.6
``beats[0]``                 +171.3, +193.8              +34.5, +57.4
``credit_waits[0]``          +219.3, +185.4              +40.7, +72.0
============================ =========================== ===================

The worst clear term, ``net9616``, kept its +7.5 ps, since the new gates
take the enable gate's output and not the term. No new branch skips a hold
cell: the changed paths carry none, and every point's hold rose. The
stage rerouted 47 nets with no violation and added 389 um of wire (M2 2,
M3 71, M4 39, M5 132, M6 68, M7 78). Each try took under a minute: about
10 s for each timing session and 13 s for the change and its routing.
