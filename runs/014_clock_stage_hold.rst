Run 14: a lower hold target in the clock stage
===================================== ====================== ======================
Figure                                Run 12                 Run 14
===================================== ====================== ======================
Hold cells, clock stage               5,667                  3,726
Hold cells, after global route        1,328                  3,164
Setup at SS after global route (flow) -7.1 ps                +7.3 ps
Setup at SS, final (flow)             +0.6 ps                +7.9 ps
Hold at FF, final (flow)              +14.1 ps               +14.2 ps
Setup at SS, TT, FF (sign-off)        +18.6, +147, +209 ps   +20.3, +154, +208 ps
Hold at SS, TT, FF (sign-off)         +24.6, +23.3, +14.0 ps +23.1, +22.5, +13.4 ps
===================================== ====================== ======================

The worst setup path is again an index register of the issue unit,
``u_issue.current_index[97]`` to ``u_issue.current_index[118]``, with two
hold cells of 118 ps at its data input, inserted by the clock stage. Setup
stays below run 11's +28.2 ps for that reason. Commit c44df7f, with these
settings, is the release candidate of release 1.1.
