Meshlet index decoder specification
===================================

The meshlet index decoder expands compressed meshlet connectivity into
triangles for one geometry engine of a GPU. A GPU carries eight of them. You
give it 128-bit meshlet descriptors. It fetches each meshlet's code stream,
byte stream and quantized positions from the L2 as 64-byte lines, decodes up
to eight triangles per clock, and sends the triangles, with the positions of
the vertices that they use for the first time, to primitive setup over a
credit-based link.

The block is built in ASAP7 at 1.2 GHz as one flat level named
``meshlet_decoder``, with about 50,000 standard cells and 20 SRAM macros in an
L-shaped outline. Port and register details are in the interface document
(*Meshlet index decoder interface*).

Data formats
------------

Descriptor
~~~~~~~~~~

========== ======================= ==========================================
Bits       Field                   Meaning
========== ======================= ==========================================
33:0       ``position_base``       line address of vertex 0's position line
67:34      ``connectivity_base``   line address of the code line
77:68      ``byte_length``         length of the byte stream in bytes
85:78      ``vertex_last``         vertex count minus one
93:86      ``triangle_last``       triangle count minus one
109:94     ``meshlet_tag``         returned with every beat of the meshlet
127:110    reserved                must be zero
========== ======================= ==========================================

A line address counts 64-byte lines, so byte address ``A`` lies in line
``A / 64``. A meshlet has 1 to 256 vertices and 1 to 256 triangles.

Code stream
~~~~~~~~~~~

The code line is the line at ``connectivity_base``. Triangle ``t`` has the
two-bit code in bits ``2t+1:2t``. Bits beyond the last triangle are ignored.

==== ================ ===================== =========================
Code Bytes taken      Triangle              New strip state
==== ================ ===================== =========================
0    three, absolute  ``(b0, b1, b2)``      ``(b0, b1, b2)``
1    one, delta       ``(c, b, n)``         ``(c, b, n)``
2    one, delta       ``(a, c, n)``         ``(a, c, n)``
3    one, delta       ``(b, a, n)``         ``(b, a, n)``
==== ================ ===================== =========================

``(a, b, c)`` is the previous triangle of the meshlet, and code 1, 2 and 3
reuse its edges ``bc``, ``ca`` and ``ab``, each in the opposite direction,
so that neighbours keep the same winding. Code 0 is a restart. A delta byte
``d`` is a signed 8-bit value, and its index is ``n = p + d`` modulo 256,
where ``p`` is the index of the meshlet's previous byte (the last byte of a
restart counts). The first byte of a meshlet has no previous byte and is
always the first byte of a restart.

Byte stream
~~~~~~~~~~~

The byte stream starts at line ``connectivity_base + 1``. Byte ``k`` is bits
``8(k mod 64)+7 : 8(k mod 64)`` of line ``connectivity_base + 1 + k / 64``.
A meshlet takes ``byte_length`` bytes. Its connectivity is therefore
``1 + ceil(byte_length / 64)`` lines, at most 17.

Positions
~~~~~~~~~

Vertex ``v`` has a 64-bit position word, bits ``64(v mod 8)+63 : 64(v mod 8)``
of line ``position_base + v / 8``. Bits 20:0, 41:21 and 62:42 are the x, y
and z coordinates, and bit 63 is stored but never sent. A meshlet takes
``vertex_last / 8 + 1`` position lines.

New vertices
~~~~~~~~~~~~

A vertex is new at the first byte of the meshlet's byte stream whose index
equals it. Every index of every triangle is either a byte of that triangle or
an index of the previous triangle, so every vertex that a triangle uses has
been new at that triangle or earlier. The position of a new vertex is sent
once per meshlet, in the beat that carries the first triangle that uses it,
or in an earlier beat of the same meshlet.

Malformed input
~~~~~~~~~~~~~~~

The block never hangs and never drops a meshlet on malformed input. It sets a
sticky bit in ``ERROR`` and carries on as follows.

======================== ===================================== ==============
Case                     What the block does                   ``ERROR`` bit
======================== ===================================== ==============
reserved bits set        ignores them                          0
first code not 0         decodes the first triangle as code 0  1
index >= vertex count    sends the triangle, never marks that  2
                         index new and reads no position
byte stream too short    reads every byte at or past           3
                         ``byte_length`` as 0 and takes each
                         such byte as a byte of the stream, so
                         a vertex that it names first is new
byte stream too long     ignores the bytes that no code takes  3
======================== ===================================== ==============

Each of a meshlet's bits is set no later than the clock in which the
meshlet's last beat is on ``tri_valid``.

Operation
---------

Meshlets are decoded and sent in descriptor order. The block holds up to
eight meshlets at once, one in each slot.

Fetch
~~~~~

A descriptor takes the next slot in order (slot 0 after reset, then 1, 2 and
so on, modulo 8). ``desc_ready`` is high while a slot is free. The fetch unit
then requests the slot's lines, one request per clock, in this order: the
code line, the byte lines in order, and the position lines in order. It
finishes one slot's requests before it starts the next slot's.

The L2 tag names the destination of the line:

======= ================================================
Bits    Meaning
======= ================================================
8       kind: 0 connectivity, 1 positions
7:5     slot
4:0     line within the slot (0 is the code line)
======= ================================================

Lines return in any order. The L2 returns only lines that were requested,
each exactly once.

Fill
~~~~

A connectivity line of slot ``s``, line ``l`` is written to row
``{s, l}`` of the connectivity buffer, 128 bits in each of its four macros
(macro ``m`` takes bits ``128m+127 : 128m``). A position line ``l`` of slot
``s`` writes position word ``j`` to bank ``8(l mod 2) + j``, row
``{s, l / 2}``, so that vertex ``v`` lies in bank ``v mod 16``, row
``{s, v / 16}``. Position writes never wait. The connectivity buffer has one
port, and a decode read takes it first, so a connectivity line that meets a
decode read waits in a one-line buffer for the next free clock; while that
buffer is full ``l2_rsp_ready`` is low.

A slot becomes ready for decode when its last line has been written into
the macros.

Decode
~~~~~~

The decoder works on one meshlet at a time, in slot order. Each clock it
takes the next ``LANES`` triangles of the meshlet (fewer at the meshlet's
end), one per lane, and rebuilds their indices. ``LANES`` is 7. A clock stops
short at the lane that would bring the clock's byte count above 29, which
cannot happen at 7 lanes, where a clock takes at most 21 bytes.

``LANES`` was set after the first synthesis of the whole block, which in
run 1 gave 56,944 cells at 8 lanes, 50,834 at 7 and 44,543 at 6, so that the
cell count comes nearest the planned 50,000.

The decoder keeps the current code line, three lines of the byte stream and,
for the next meshlet, its code line and first byte line. A line crossing
costs no clock while the next slot is ready, and neither does a change of
meshlet after a meshlet of two or more decode groups. After a meshlet of one
group the next one starts a clock later, because its code line and first
byte line take two reads of the connectivity buffer's single port. The
loop that carries the byte pointer, the delta base and the strip state from
one clock to the next depends on the codes alone; the byte offsets, byte
roles, delta sums and window positions are predecoded a clock ahead.

Decode stops as a whole while the issue queue is almost full.

Issue
~~~~~

Decoded groups wait in a queue of four. For the group at the head, the issue
stage marks the new vertices in byte order. Each clock with a credit in hand,
it sends one beat. The beat reads the longest run of pending new vertices,
in byte order, that has at most ``LANES`` entries and no two in one bank
(the first pending read always goes), and it releases, in lane order, every
triangle of the group up to the first one that still has an unread new
vertex. A beat carries triangles and positions of one meshlet only, and may
carry positions alone (``tri_mask`` zero). The beat that releases the
meshlet's last triangle has ``tri_last`` set.

Gather
~~~~~~

A read leaves the issue stage as a lane request at edge 0 and reaches the
output register at edge 6, for every bank. The pipeline never waits inside,
because the beat's credit was taken at issue.

==== ============================== =====================
Edge Register                       Placed near
==== ============================== =====================
0    lane request                   issue
1    bank address                   each bank
2    SRAM read                      bank
3    read data                      each bank
4    crossbar first stage           its bank group
5    crossbar second stage          inner corner
6    output register                notch edge
==== ============================== =====================

Output and slot release
~~~~~~~~~~~~~~~~~~~~~~~

The link uses credit-based flow control, as the accelerator shell of
*Low-Cost Heterogeneous Embedded Multiprocessor Architecture for Real-Time
Stream Processing Applications* (section Ring Shell) does, so that a beat is
never sent without room for it at primitive setup.
``tri_valid`` is high for one clock for each beat. The credit counter starts
at ``TRI_CREDITS`` (12) after reset, loses one at each issued beat and gains
one for each clock in which ``tri_credit`` is high. The counter and the
credit input run on the free-running clock.

A slot is freed when the beat with ``tri_last`` of its meshlet is loaded into
the output register. All of the meshlet's reads have then left the gather
pipeline, and no decode or issue work of the meshlet is left.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With the block idle, the first lane request of a meshlet is registered 9
clocks after the edge at which its last line is accepted on ``l2_rsp``, and
its first beat is loaded into the output register 6 clocks after that, 15 in
all. The intervals are:

===================================== =======
Step                                  Clocks
===================================== =======
line accepted to write register       1
write register to macro write         1
macro write to code line read         1
code line read to byte line read      1
byte line read to byte line loaded    1
byte line loaded to predecode         1
predecode to decoded group            1
decoded group to marked group         1
marked group to lane request          1
lane request to output register       6
===================================== =======

At 7 lanes a strip meshlet of 210 triangles takes 30 decode clocks and about
31 beats.

Resets
------

Each reset is synchronized to its own clock by three stages. The first two
form the synchronizer proper, and the first stage feeds nothing but the
second, because it samples an asynchronous pin and may still be settling.
The second stage gives the early reset that blocks the ports, and the third
the reset of the logic. Every register other than the
synchronizers uses a synchronous reset, and every clock gate is open while
its domain's synchronized reset is asserted.

Core reset alone
~~~~~~~~~~~~~~~~

Every resident meshlet and queued triangle is dropped, and every register
that software sees, the counters and ``SCRATCH`` included, returns to its
reset value. ``desc_ready``, ``l2_rsp_ready``, ``l2_req_valid`` and
``tri_valid`` are low from the clock after the second edge of ``clk`` that
samples ``rst_n`` low, one clock before the logic's reset, until the
synchronized reset ends. The credit counter restarts at ``TRI_CREDITS``,
because primitive setup shares ``rst_n`` and empties its buffer. The L2
cancels this engine's outstanding requests on the same reset and returns
nothing for them afterwards.

The AXI slave keeps answering. A core-in-reset flag on ``axi_clk`` is set
from the second stage of the core synchronizer and cleared from its last
stage, so it rises no later than the core's reset and falls no earlier.
While it is set, ``s_axi_awready`` and ``s_axi_arready`` are low. An
access accepted before the first edge of ``clk`` that samples ``rst_n`` low
completes as usual if no other access is outstanding. One that waits behind
another access completes either as usual or with SLVERR and no effect. One
accepted at that edge or later, until the readies fall, completes with
SLVERR and no effect.

AXI reset alone
~~~~~~~~~~~~~~~

The AXI slave returns to idle, its request level falls, and a transaction
in flight is dropped. The core and its registers are not disturbed. A core
access that the request level had already started completes in the core.

Register crossing
~~~~~~~~~~~~~~~~~

``axi_clk`` is ``clk`` divided by two outside the block, from the same root,
rising with every second rise of ``clk``. Paths between the two domains are
ordinary synchronous paths. A register access crosses by a four-phase
handshake of levels: the AXI side raises ``request`` with the access, the
core side performs it and raises ``acknowledge`` with the read data, the AXI
side answers the master and lowers ``request``, and the core side lowers
``acknowledge``. Both levels reset to low, so a reset of either side alone
returns both to idle without a false access.

The two clock pins may differ by at most 30 ps at the block's boundary. That
skew is added to the uncertainty of every path between the two domains.

The AXI side loads the request's address, write flag, write data and strobes
at the ``axi_clk`` edge that raises ``request``, and only at an edge before
which ``request`` and ``acknowledge`` are both low. The core acts on an
access when ``request`` is high and ``acknowledge`` low, so at the ``clk``
edge that rises with that ``axi_clk`` edge no core register takes these
values, and the hold check of these 47 registers into the ``clk``
registers at that edge can never fail in operation. Both modes' constraints
drop it, and keep it on the output ports, where a scan chain may end on one
of these registers. Setup from
them to the next ``clk`` edge stays a single-cycle check with the crossing's
uncertainty. An assertion in the AXI slave checks in every bench run that
these registers change only while both levels are low.

Scan and clock gating
---------------------

The modes are ``func`` and ``shift``. In ``shift`` the tester's 100 MHz
clock arrives on both clock pins, ``scan_en`` is 1 and both resets are held
inactive. Scan is full scan with 32 chains, each within one clock domain,
stitched by location after global placement. Every clock gate has its test
enable on ``scan_en``.

Clock gates stop a unit's wide registers when it has no data, in the manner
of the data-driven clock stopping of the local clock generator in
*Heterogeneous Multi-Processor for the Management of Real-Time Video &
Graphics Streams* (section on the processor shell): the fill write
register, the decoder's line registers, the issue queue entries, each gather
stage and the output register. The credit input, the credit counter and
``tri_valid`` run on the free-running clock.

Every SRAM port is clocked through a clock gate of its own, enabled by the
port's access. The macro's own enable pin is driven as well, so the gate
only stops the clock pin and its wire in the clocks in which the port is
idle. Each gate is open while the core reset is asserted and while
``scan_en`` is 1.

============================ ========================================= =====================
Port                         Gate enable                               Comes from
============================ ========================================= =====================
position bank read clock     the bank's read enable                    ``bank_read``, registered from the lane request a clock ahead
position bank write clock    the bank's write enable                   the fill unit's ``position_enable`` register
connectivity macro clock     the macro enable (read or write request)  the decoder's read request, decoded from its registers, or the fill unit's connectivity write register
============================ ========================================= =====================

The gates were added in release 1.4 to recover power. The macros' Liberty
charges the same energy on every clock edge whatever the enable, and at
the workload a bank port is accessed in 22.6% of the clocks and a
connectivity macro in 28.1%.

Physical plan
-------------

Clocks and budgets
~~~~~~~~~~~~~~~~~~

=========== ============ ============ =====================================
Clock       ``func``     ``shift``    Source
=========== ============ ============ =====================================
``clk``     0.833 ns     10 ns        core clock pin
``axi_clk`` 1.666 ns     10 ns        AXI4-Lite clock pin, in phase
=========== ============ ============ =====================================

The setup corner is SS at 0.63 V and 100 C with 5% OCV derates, and hold is
checked at SS and FF. Uncertainty is 27 ps for setup and 8 ps for hold.

The block comes in two speed grades, laid out alike. The core clock follows
the L2's return rate of one 64-byte line per clock, and ``axi_clk`` is
always ``clk`` divided by two from the same root.

======= ============ ============ =============== =========================
Grade   ``clk``      ``axi_clk``  L2 return rate  Releases
======= ============ ============ =============== =========================
1.125   0.888 ns     1.776 ns     72 GB/s         1.0 to 1.4
1.2     0.833 ns     1.666 ns     76.8 GB/s       from 1.5
======= ============ ============ =============== =========================

The port delays below are absolute times that the neighbouring units take,
so they do not change with the grade. The scan ports' and the resets'
budgets are shares of their clock's period and scale with it. A stage
between two scan flops at SS has about 630 ps for logic and wire at 833 ps:
833 ps less 27 ps of uncertainty, about 35 ps of setup and 15 ps of skew,
divided by 1.05 for the derate, less 92 ps of clock-to-output (680 ps at
888 ps). An L2 return input has 833 - 480 = 353 ps less the same margins,
about 275 ps (330 ps at 888 ps), so ``l2_rsp_data``, ``l2_rsp_tag`` and
``desc_data`` are registered at the pin. The two valids pass through logic
first and have less than that: ``l2_rsp_valid`` is ANDed with the ready
into the enable of the fill unit's line register clock gate and into its
line-valid register, and ``desc_valid`` drives the enable of the descriptor
register's clock gate, the committed slot count and the next
``desc_ready``. The path from ``l2_rsp_valid`` to the line gate's enable is
the tightest input path. Each output leaves a register, the valids, the
readies and every ``tri_*`` output through one AND with the early reset of
their clock domain.

Sign-off holds the registers on port paths within 5% of the period of
their clock's mean arrival, which is 41.7 ps for ``clk`` at 833 ps. Hold
does not depend on the period, and both clocks scale together, so a
layout that meets the 1.2 GHz grade also meets the 1.125 GHz one. There,
every path between registers and every port path with an absolute budget
gains 55 ps of setup, and the scan and reset ports, whose budgets scale,
gain 70% of that, 38.5 ps.

The macros have only a typical timing view. They take a 10% derate, and
every figure that rests on them is an estimate.

Port budgets
~~~~~~~~~~~~

============ ======================= ===========
Ports        Delay                   Clock
============ ======================= ===========
``l2_rsp_*`` 480 ps                  ``clk``
``l2_req_*`` 445 ps                  ``clk``
``desc_*``   400 ps                  ``clk``
``tri_*``    320 ps                  ``clk``
``s_axi_*``  800 ps                  ``axi_clk``
``scan_*``   30% of the shift period
============ ======================= ===========

Delays count from the mean clock arrival at the block's registers, with a
BUFx4 driver and a 4 fF load on every port.

Credit link
~~~~~~~~~~~

A beat's credit is taken at edge 0, the beat is in the output register at
edge 6, and primitive setup samples it at edge 7. A receiver that frees the
entry at once returns the credit at edge 8, the block registers it at edge 9
and can spend it in the following clock. With two clocks of slack for the
receiver, 12 credits keep the link at one beat per clock.

L2 bandwidth
~~~~~~~~~~~~

A strip meshlet of the workload (a 16 x 8 vertex grid, 7 strips of 30
triangles) takes one code line, 4 byte lines (224 bytes) and 16 position
lines: 21 lines for 210 triangles, or 10 triangles per line. At one line
per clock the L2 therefore allows 10 triangles per clock, against the 6 that
three quarters of a triangle per lane needs at 7 lanes (5.25).

Outline
~~~~~~~

The outline is an L inside a box of width ``W`` and height ``H = W / 1.6``.
The notch, from ``0.6W`` to ``W`` in x and from ``0.5H`` to ``H`` in y,
belongs to primitive setup and holds no cell, wire, via or strap of this
block. The L's area is ``0.8 W H``. At 50% utilization over the L with
about 9,000 um2 of standard cells and 10,112 um2 of macros, the L needs
about 38,000 um2, so ``H`` is about 173 um and ``W`` about 276 um. The
outline is fixed at RTL freeze from the synthesized area.

============ ======================================================= ========
Edge         Pins                                                    Layers
============ ======================================================= ========
left         ``l2_req_*``, ``l2_rsp_*``                              M4, M6
bottom       ``desc_*``, ``s_axi_*``, ``scan_*``, clocks, resets     M5, M7
notch edge   ``tri_*``, on the vertical edge at ``x = 0.6W``         M4, M6
============ ======================================================= ========

The L2 port registers sit in a band along the left edge, with fetch and
fill behind them. The four connectivity macros sit in the upper left of the
left arm, in two mirrored pairs whose pins face a shared channel, with the
decoder below them. Position banks 0 to 7 sit in the lower arm below the
notch and banks 8 to 15 in the upper right of the left arm, in mirrored
pairs, so that every bank lies within about 145 um of the inner corner at
``(0.6W, 0.5H)``. The crossbar's second stage sits at the inner corner and
the output register along the notch edge. The clock pins sit on the bottom
edge below the L's centroid, near ``(0.42W, 0.44H)``.

Power
~~~~~

M1 and M2 carry the rails, M5 and M6 the straps, and M7 reaches M8 and M9,
which carry the top level's grid and are the supply pins. Signals use M1 to
M7. The grid is fed at points on M9 that stand for the chip's bumps, one
pair of VDD and VSS bumps every 50 um in both directions, the VSS bump 25 um
right of the VDD bump. M8 and M9 carry straps of 1.96 um for each net at an
8 um pitch, so that two straps of each net run under every 16 um bump pad.
M5 straps cross every macro at a 1.62 um pitch, because the macros draw most
of the current through their M4 supply bars. Macro power is taken as 2.5 mW
per connectivity macro and 1.5 mW per position bank, 34 mW in all. The
static drop is at most 3% of 0.7 V (21 mV) on each rail. From release 1.4
the block draws at most 140 mW at the workload, macro estimates included. SLVT cells are at
most 28% of all cells.

Layout release
~~~~~~~~~~~~~~

The low byte of ``ID`` counts layout releases and is the only part of
``ID`` that changes between them. Every bit of it has a tie-high and a
tie-low cell of its own, and only the one that gives the bit's value is
connected. Both cells of every bit must be kept through synthesis and
layout, the open one too, so that a release that changes only metal layers
can set its number by rewiring them.

Release 1.2 changed the metal layers of release 1.1 so that a counter
cleared in a clock in which it counts restarts at that clock's count, and
set the release byte to 0x03. Release 1.3 lays the block out again with
that change in the RTL and the release byte at 0x04, and keeps release
1.1's pins, pin order and outline. Commit aaeffb9 builds release 1.2. Release 1.4 gates every SRAM port's clock by its
access, sets the release byte to 0x05, and keeps release 1.1's pins, pin
order and outline. Release 1.5 is the 1.2 GHz grade of release 1.4's
design. It sets the release byte to 0x06, lays the block out again at
833 ps, and keeps the same pins, pin order, outline and abstract. The main
line's RTL sets the release byte to 0x07 for release 1.6, which was to lay
release 1.5's design out again with its clock trees and hold repair built
anew and has not been made.
