Run 37: release 1.4's layout timed at 833 ps
============================================

Run 37 changed nothing in the layout. It timed release 1.4's routed layout
(run 36, commit 1e9eccd) with the core clock at 833 ps and the AXI4-Lite
clock at 1.666 ns, to see which paths the 1.2 GHz grade needs changed and
how. Sign-off's parasitics and slack checks ran on a copy of that checkout
with only the period changed in the functional constraints and the design
description, in an output folder of their own. ``make setup-classes``
(``scripts/setup_classes.py``) split sign-off's SS timing table by path
class, and ``make worst-paths`` listed the ten worst paths on the same
parasitics.

Setup at SS was -9.7 ps, with a TNS of -93.2 ps over 22 of 30,960
endpoints. Hold did not change (+13.6 ps at FF, +20.8 ps at SS), and
shift-mode setup stayed at +6.19 ns.

====================================== ======== ======== ======= ==========================================================
Class                                  WNS (ps) TNS (ps) Failing Worst path
====================================== ======== ======== ======= ==========================================================
AXI crossings into the register block  -9.7     -9.7     1       ``u_axi.write_strobe[0]`` to ``u_registers.triangles[15]``
decode loop                            -9.2     -9.2     1       ``u_decode.front_end[0]`` to ``u_decode.window_keep[19]``
fill and fetch units                   -9.1     -9.1     1       ``u_fetch.request_active`` to ``u_fetch.request_line_last[3]``
decode unit, other paths               -8.2     -27.4    6       ``u_decode.predecode_rows[137]`` to ``u_decode.group_lane_index[52]``
issue unit                             -8.2     -27.6    8       ``u_issue.current_index[146]`` to ``u_issue.beat_read_index[17]``
register block and AXI slave           -5.9     -7.7     2       ``u_registers.beats[2]`` to ``u_registers.beats[29]``
ports, L2 return                       -1.3     -1.3     1       ``l2_rsp_valid`` to the fill unit's line gate enable
ports, L2 request                      -0.9     -0.9     1       ``l2_req_ready`` to ``u_fetch.slots_waiting[2]``
position banks and return crossbar     -0.2     -0.2     1       ``u_gather.g_stage[3].held[35]`` to the crossbar
ports, descriptors                     +26.0    0        0       ``desc_valid`` to the fetch unit's pending gate enable
connectivity macros                    +32.0    0        0       ``u_fill.slot_ready_q[1]`` to connectivity macro 0's gate
ports, AXI4-Lite                       +59.7    0        0       ``s_axi_wvalid`` to ``u_axi.read_data[12]``
ports, triangle output                 +61.4    0        0       ``u_output.output_tri_index[56]`` to ``tri_index[56]``
====================================== ======== ======== ======= ==========================================================

Scan ports, resets, spares and the reset synchronizers had over 190 ps to
spare.

The AXI crossing's launch comes late. The ``axi_clk`` tree's ten delay
buffers put the launching register at 359.6 ps, where the capturing
register is clocked at 279.4 ps, and the crossing takes 57 ps of
uncertainty:

::

   0.3596 ^ u_axi.write_strobe[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.4797 ^ u_axi.write_strobe[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   0.6176 v _077351_/Y (OR4x1_ASAP7_75t_L)
   0.8717 ^ rebuffer18659/Y (BUFx3_ASAP7_75t_R)
   1.0386 ^ u_registers.triangles[15]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
   1.1124 ^ u_registers.triangles[15]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0570    inter-clock uncertainty
  -0.0097    slack (VIOLATED)

The decode loop's worst path is the subtraction of the front group's end
from the stream length, a ripple of seven full adders, ahead of the window's
keep flags:

::

   0.4649 v u_decode.front_end[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   0.5580 ^ _089875_/CON (FAx1_ASAP7_75t_L)
   0.8214 ^ _089881_/CON (FAx1_ASAP7_75t_L)
   1.0082 v _089918_/Y (OR3x1_ASAP7_75t_R)
   1.1344 v u_decode.window_keep[19]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
  -0.0092    slack (VIOLATED)

The other classes miss by less than 10 ps on paths that had over 45 ps
at 888 ps, and the layout was repaired for 888 ps. No class misses by more
than the repair can recover with cells: the next run lays the block out
again at 833 ps, and the AXI crossing also gets its ``axi_clk`` tree aimed
below ``clk``'s rather than above it. RTL changes wait for a class that
the repair at 833 ps cannot close.

Not run: every other sign-off check. The layout's clock trees, hold cells
and power are release 1.4's.
