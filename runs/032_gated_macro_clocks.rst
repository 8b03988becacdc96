Run 32: first layout with gated macro clocks
============================================

Run 32 laid out the RTL of commit 371aefa, in which every SRAM port's clock
passes a clock gate of its own, with the clock stage's new way of hanging
the macros on the trees. The stage takes each gate off the tree nets before
the trees are built, then puts the gate beside the driver of the tree net
that clocks the macro 40 ps ahead of the registers that feed it, and a
BUFx12 after the gate for the wire to the pin. It ran at 8 layout threads
in a copy of the working tree, with the stage delay to the macro at 60 ps,
and sign-off's parasitics, slack, clocks, power and drop checks judged it
(``--only``, 22 minutes).

=================================== ================ ================
Figure                              Run 30 (1.3)     Run 32
=================================== ================ ================
Power at the workload               180.8 mW         95.9 mW
Macro power                         146.4 mW         62.4 mW
Clock power                         6.34 mW          5.57 mW
Setup at SS, sign-off, func         +32.1 ps         +37.8 ps
Setup at SS, shift                  +6.18 ns         +6.21 ns
Hold at FF, SS                      +15.6, +31.9 ps  +13.9, +27.7 ps
Static drop                         2.04%            0.93%
Clock slew at TT, registers         40.5 ps          58.0 ps (limit 60)
Port registers' offset at SS        17.9 ps          32.7 ps (limit 44.4)
Hold cells in the final netlist     7,383            6,840
=================================== ================ ================

Power fell to the estimate of run 31 (96.6 mW). The gate enables have room
at SS: the banks' worst enable path starts at the core reset synchronizer
and keeps at least +121.8 ps, and the connectivity macros' enable, decoded
from the decoder's and the fill unit's registers, keeps +88.0 ps (``make
worst-paths``). The port registers stood 22.3 ps from the clock's mean at
the first tree (limit 34).

The gate and its buffer took 72 to 103 ps from the tree net at SS on global
routes, where the stage had counted 60 ps and 0.3 ps a micron. The stage's
second pick then moved some gates to other tree nets and missed their
targets: the connectivity macros 0 and 1 were clocked 70 ps early (237 ps
against 307 ps) and 2 and 3 65 ps late (373 ps). Near the connectivity
macros no tree net lies at the arrival that a gate and buffer need. The
macro clock pins' slew at TT fell from up to 137.3 ps in run 30, where one
buffer drove both pins of a bank, to 69.5 ps, within the macros' Liberty
limit of 227 ps. Sign-off's clock slew check reads the registers' clock
pins, where the worst was 58.0 ps on a gated leaf of the output unit.

Not kept as it stands: the stage delay is set to 72 ps from these figures
(run 33), and the stage may pad a gate's feed with delay buffers (run 34).
