Meshlet index decoder interface
===============================

This is what you see at the block's ports and registers. Formats and the
decoding rules are in the specification (*Meshlet index decoder
specification*, sections Data formats and Operation). ``LANES`` is 7, and
bus widths below are given at that value.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====================================================
Port               Dir   Meaning
================== ===== ====================================================
``clk``            in    core clock, 1.2 GHz (1.125 GHz in the slower grade)
``axi_clk``        in    AXI4-Lite clock, ``clk`` divided by two, in phase
``rst_n``          in    core reset, active low, asynchronous to nothing
``axi_rst_n``      in    AXI reset, active low
``scan_en``        in    scan shift enable, 0 in functional mode
``scan_in[31:0]``  in    scan chain inputs
``scan_out[31:0]`` out   scan chain outputs
================== ===== ====================================================

Both resets are sampled by their own clock. Hold each low for at least four
clocks of its domain.

Descriptors
~~~~~~~~~~~

==================== ===== ===============================================
Port                 Dir   Meaning
==================== ===== ===============================================
``desc_valid``       in    a descriptor is offered
``desc_ready``       out   a slot is free
``desc_data[127:0]`` in    the descriptor
==================== ===== ===============================================

A descriptor is accepted at each rising edge of ``clk`` at which
``desc_valid`` and ``desc_ready`` are both high. ``desc_ready`` is low while
all eight slots are occupied, while ``CONTROL.ENABLE`` is 0 and during a
core reset.

L2 request and return
~~~~~~~~~~~~~~~~~~~~~

======================= ===== ============================================
Port                    Dir   Meaning
======================= ===== ============================================
``l2_req_valid``        out   a line request is offered
``l2_req_ready``        in    the L2 takes the request
``l2_req_addr[33:0]``   out   line address
``l2_req_tag[8:0]``     out   destination of the line
``l2_rsp_valid``        in    a line is offered
``l2_rsp_ready``        out   the block takes the line
``l2_rsp_data[511:0]``  in    the line, byte 0 in bits 7:0
``l2_rsp_tag[8:0]``     in    the request's tag
======================= ===== ============================================

A request holds its address and tag while ``l2_req_valid`` is high and
``l2_req_ready`` low. The address and tag are undefined while
``l2_req_valid`` is low. The L2 may return lines in any order and at most one
per clock. ``l2_rsp_ready`` is low only while a connectivity line waits for
the connectivity buffer, and during a core reset.

Triangle output
~~~~~~~~~~~~~~~

=========================== ===== ========================================
Port                        Dir   Meaning
=========================== ===== ========================================
``tri_valid``               out   a beat, high for one clock per beat
``tri_last``                out   the meshlet's last beat
``tri_meshlet[15:0]``       out   the descriptor's ``meshlet_tag``
``tri_mask[6:0]``           out   lane ``i`` carries a triangle
``tri_index[167:0]``        out   lane ``i``: bits ``24i+23 : 24i``
``tri_pos_mask[6:0]``       out   position slot ``j`` carries a position
``tri_pos_index[55:0]``     out   slot ``j``: local index, bits ``8j+7 : 8j``
``tri_pos_data[440:0]``     out   slot ``j``: bits ``63j+62 : 63j``
``tri_credit``              in    primitive setup frees one beat
=========================== ===== ========================================

Lane ``i``'s triangle ``(v0, v1, v2)`` has ``v0`` in bits ``24i+7 : 24i``,
``v1`` in the next byte and ``v2`` in the top byte. Lane ``i`` carries triangle
``i`` of its decode group (at 7 lanes, the meshlet's triangle ``7g + i`` in
group ``g``), so the triangles of a beat are consecutive in the meshlet, in lane
order, and ``tri_mask`` is one contiguous run of lanes that need not start at
lane 0. The positions of
a beat fill slots from 0 upwards in byte order, and each position word holds
x, y and z in bits 20:0, 41:21 and 62:42. Fields of lanes and slots that
their mask leaves out are zero. While ``tri_valid`` is low every other
output of the link is zero.

The block sends a beat only with a credit in hand. After reset it holds
``TRI_CREDITS`` = 12 credits, the depth of primitive setup's buffer. Each
clock in which ``tri_credit`` is high returns one.

AXI4-Lite
~~~~~~~~~

``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]`` follow the AXI4-Lite
protocol on ``axi_clk``. The slave takes the write address and the write
data independently, each in a clock in which its ready is high, and starts
the write once it holds both. Every ready comes from a register through
one AND with the AXI early reset (specification, section *Resets*) and from
no input, because the 800 ps budgets on both sides leave no time for a path
from a valid to a ready. It serves one access at a time. When a write and a read are both
waiting, the write goes first.

Responses are OKAY (0) or SLVERR (2). ``s_axi_rdata`` is undefined while
``s_axi_rvalid`` is low and in a SLVERR response. An address whose bits 1:0 are not zero
gets SLVERR and has no effect. An address that names no register reads zero
and ignores writes, with OKAY. A write to a read-only register has no effect
and gets OKAY.

Registers
---------

Registers are 32 bits wide, at byte offsets. Write strobes select bytes of
``CONTROL`` and ``SCRATCH``; a write to ``ERROR`` with any strobe set clears
the bits that its data selects.

====== =============== ====== ========== ===================================
Offset Name            Access Reset      Meaning
====== =============== ====== ========== ===================================
0x000  ``ID``          RO     0x4D494407 block identifier and release
0x004  ``CONTROL``     RW     0x00000001 bit 0 ``ENABLE``: accept descriptors;
                                         bits 31:1 read 0 and ignore writes
0x008  ``STATUS``      RO     0x000C0001 see below
0x00C  ``ERROR``       W1C    0          sticky malformed-input bits 3:0
0x010  ``MESHLETS``    RW0    0          meshlets sent
0x014  ``TRIANGLES``   RW0    0          triangles sent
0x018  ``BEATS``       RW0    0          beats sent
0x01C  ``CREDIT_WAIT`` RW0    0          clocks with a beat ready and no credit
0x020  ``SCRATCH``     RW     0          free for software
====== =============== ====== ========== ===================================

RW0 counters count up, wrap at 2^32, and clear on a write with any strobe
set. ``MESHLETS``, ``TRIANGLES`` and ``BEATS`` count a beat in the clock in
which it is on ``tri_valid`` (``MESHLETS`` only a beat with ``tri_last``,
``TRIANGLES`` the lanes set in ``tri_mask``). ``CREDIT_WAIT`` counts every
clock of a stall in which the block holds a beat and no credit, in the clock
after it. A counter cleared in a clock in which it counts restarts at that
clock's count.

``ID`` bits 31:8 are fixed at 0x4D4944. Bits 7:0 count layout releases
(0x01 for release 1.0, 0x02 for release 1.1, 0x03 for release 1.2, 0x04
for release 1.3, 0x05 for release 1.4, 0x06 for release 1.5). The main
line's RTL, which this document and its table describe, carries 0x07 for
release 1.6, which has not been made. They are set by tie cells, which a
change of the metal layers alone can swap. Release 1.2 was such a change of
release 1.1, which changed only what a counter does when a clear meets a
count. Releases 1.3 and 1.4 have the same function at the ports as release
1.2. Release 1.4 gates the SRAM clocks inside the block, which changes no
port, register or cycle count.

``STATUS`` has bit 0 ``IDLE`` (no slot occupied), bits 11:8 the number of
occupied slots and bits 19:16 the credits in hand. It counts each change one
clock after the edge at which it happens, as for a returned credit: a
descriptor accepted, a slot freed by the load of its last beat into the
output register, or a beat's credit taken at issue (six clocks before that
beat's load). A read that the core performs at the second edge after such
an edge, or later, shows the change.

``ERROR`` bits: 0 a descriptor had reserved bits set, 1 a meshlet's first
code was not 0, 2 an index was at or beyond the vertex count, 3 the byte
stream was shorter or longer than the codes take.

Cycle counts
------------

=============================================================== ===========
Interval                                                        Clocks
=============================================================== ===========
core reset: first ``clk`` edge that samples ``rst_n`` low, to    2 ``clk``
``desc_ready``, ``l2_rsp_ready``, ``l2_req_valid`` and
``tri_valid`` low
core reset end: first ``clk`` edge that samples ``rst_n`` high,  4 ``clk``
to ``desc_ready`` and ``l2_rsp_ready`` high (a transfer offered
from the start is accepted at the 5th edge)
AXI reset end: first ``axi_clk`` edge that samples               4 ``axi_clk``
``axi_rst_n`` high, to ``s_axi_awready`` and ``s_axi_arready``
high (accepted at the 5th edge)
core reset end to ``s_axi_awready`` and ``s_axi_arready`` high   at most 4
(from the first ``clk`` edge that samples ``rst_n`` high)        ``axi_clk``
register access: address accepted to ``bvalid`` or ``rvalid``    at most 3
                                                                 ``axi_clk``
register access alone: ``axi_clk`` edge that accepts it (a      1 ``clk``
write's last channel), to the ``clk`` edge at which the core
performs it (a write takes effect at that edge, a read returns
the value held before it)
last line of a meshlet accepted, block idle, to its first lane  9 ``clk``
request
lane request to output register (gather latency), every bank    6 ``clk``
the clock in which ``tri_valid`` and ``tri_last`` are high, to   1 ``clk``
``desc_ready`` high again when that beat freed the only free
slot
``tri_credit`` sampled high, to the credit counted in            1 ``clk``
``STATUS``
last line accepted, block idle, to the first beat's             15 ``clk``
``tri_valid`` (the output register loads at that edge)
=============================================================== ===========

Where requests meet
-------------------

=============================================== ===========================
Case                                            Outcome
=============================================== ===========================
fill write and decode read on the connectivity  the read goes first, the
buffer in one clock                             line waits one clock or more
two new vertices of one beat in one bank        the later one waits for the
                                                next beat, with every read
                                                after it
a returned credit and an issued beat in one     the count is unchanged
clock
AXI read and write to one register, both        the write goes first, so the
waiting                                         read returns the new value
counter clear and count in one clock            the counter restarts at the
                                                clock's count: 1, or for
                                                ``TRIANGLES`` the lanes set
                                                in ``tri_mask`` (1 to 7)
core reset, counter clear and count in one      the reset wins, and the
clock                                           counter is 0
``ERROR`` clear and a new error in one clock    the bit stays set
a register access and a core reset              as usual if accepted
                                                before the first ``clk``
                                                edge that samples ``rst_n``
                                                low and no other access is
                                                outstanding; as usual or
                                                SLVERR with no effect if it
                                                waits behind another
                                                access; SLVERR, no effect,
                                                if accepted at that edge or
                                                later, until the readies
                                                fall
a register access and an AXI reset              dropped without a response
an AXI write in the clock that ``rst_n`` is     accepted, then answered with
first sampled low                               SLVERR, and no effect
=============================================== ===========================

Integration rules
-----------------

- The L2 cancels this engine's outstanding requests when ``rst_n`` is
  asserted, and returns nothing for them afterwards.
- Primitive setup shares ``rst_n``. Its buffer holds ``TRI_CREDITS`` = 12
  beats and empties on reset, and it returns a credit for each beat that it
  frees.
- ``clk`` and ``axi_clk`` come from one root. Their edges may differ by at
  most 30 ps at the block's pins.
- The block's supply pins are M8 and M9 straps, fed from the bump pattern
  given in the specification.
