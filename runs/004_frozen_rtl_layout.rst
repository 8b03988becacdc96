Run 4: the frozen RTL routed, and its sign-off
==============================================

The frozen RTL (commit fa0d819) was synthesized, placed on the frozen
outline and routed with the flow of commit 40e478f, which routes without
holding tracks over the banks. The final stage, the stream and the whole
sign-off then ran on that routed database. One difference from the
committed flow remains: the lower-arm macro script of that run did not yet
cut the short rows between the two rows of banks, which the floorplan
check flags (five rows of 5.2 um); the committed script cuts them.

=============================== =========== ===========
Figure                          Run 3       Run 4
=============================== =========== ===========
Global-route overflow           0           0
Router markers after routing    4,097       2,718
WNS ``clk`` setup, SS, sign-off -20.1 ps    -17.0 ps
Outputs setup, SS, sign-off     -47.2 ps    met
Hold, FF, sign-off              -5.4 ps     -2.2 ps
Pins over the slew limit, SS    49          47
Ports without a buffer          768         764
LVS shorts / opens              116 / 4     103 / 5
Reset synchronizer crossings    fail        pass
Static drop VDD / VSS           6.69 / 8.59 6.39 / 8.19 %
DRC markers judged              not counted 290 in 8 rules
=============================== =========== ===========

Report lines
------------

::

   PASS  crossings    (the pending row for reset/rst_n now covers nothing)
   PASS  rtl          6 of 6 items passed
   FAIL  slack        setup/func/SS: -0.017023 ns, u_gather.g_stage[3].held[48]
                      to u_gather.u_crossbar.g_group[0].selected[424]
   FAIL  slack        hold/func/FF: -0.00224 ns, u_registers.register_read_data[17]
                      to u_axi.read_data[17]
   OPEN  electrical   slew/func/SS: 47 pins over; port_buffers: 764 ports
   OPEN  lvs          103 shorts, 5 opens

Diagnosis
---------

The reset change removed the synchronizer's first stage from every port
path, so the crossing check and the output budgets now pass. Routing
without held tracks over the banks cut the router's markers by a third,
but the shorts still sit at the notch edge's pins and in the lower-arm bank
channels. The single setup miss is a wire from a bank's read-data register
to the first crossbar stage of banks 0 to 7, and the hold misses are the
register crossing from ``clk`` to ``axi_clk``, with the 30 ps pin skew
counted. The flow now buffers every port and repairs slew with a margin
after global routing (commit after this run), which is not yet run past
placement.
