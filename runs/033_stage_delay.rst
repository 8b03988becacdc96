Run 33: the macro stage delay from run 32
=========================================

Run 33 ran run 32's flow with the clock stage's delay to the macro at
72 ps, the offset that run 32's gates and buffers showed (72 to 103 ps
from the tree net, about 73 ps plus 0.3 ps a micron of wire). It ran to the
final layout at 8 layout threads. Sign-off did not judge it.

The banks came within 35 ps of their targets, but the connectivity macros
did not move: 0 and 1 at 239 and 238 ps, 2 and 3 at 382 and 378 ps, against
targets near 307 ps. The tree nets within the stage's reach of those
macros arrive at about 155 ps and 288 ps, and none lies in between, so no
offset can pick a better net. The flow read +20.0 ps of setup at SS and
6,818 hold cells.
