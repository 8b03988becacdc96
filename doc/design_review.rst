Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again, for the cases marked *second review*,
from the plan and the requirements alone. Each row gives the failing case,
its severity, the fix that the specification now carries, and the bench run
or flow run that covers it. Bench runs are named by their plusargs. Rows marked
*Release 1.1* are the cases of the work that made the block ready for a
change in metal alone, rows marked *Release 1.2* those of that metal
change, rows marked *Release 1.3* those of the layout that took
release 1.2's change into the RTL, rows marked *Release 1.4* those of
the gated SRAM clocks, rows marked *Release 1.5* those of the 1.2 GHz
grade, and rows marked *Release 1.6* those of the clock and hold rework,
which did not make a release, each with the test or run that closes it or
leaves it open.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The decode loop held the new-vertex and bank stops, about 45 gate
       levels against a 680 ps stage.
     - high
     - The loop's next state depends on the codes alone. New vertices, banks
       and credits are handled in the issue stage behind a queue with a
       registered almost-full flag.
     - routed timing at SS, where the loop's worst path has +48.3 ps in
       run 11, and ``test=workload``
   * - A restart whose three new vertices share a bank, such as (0, 16, 32),
       hung decode.
     - high
     - Reads are scheduled per vertex, the first pending read always goes,
       and positions may travel in beats with ``tri_mask`` zero.
     - ``test=conflicts``
   * - A toggle crossing fired falsely after a one-sided reset, and replayed
       the last write after a core reset.
     - high
     - Four-phase level handshake, and a core-in-reset flag on ``axi_clk``
       set from the first stage of the core synchronizer and cleared from
       its last. A caught access completes with SLVERR and no effect.
     - ``test=core_reset``, ``test=axi_reset``
   * - A synchronous reset never reached registers behind a closed clock
       gate, so a slot's line count survived reset.
     - high
     - Every clock gate is open while its domain's synchronized reset is
       asserted.
     - ``test=core_reset``, ``test=idle_reset``, gate-level runs from random
       state
   * - Late credits were lost in a gated output unit, and a held
       ``tri_valid`` repeated a beat.
     - high
     - The credit input, the counter and ``tri_valid`` run on the
       free-running clock. ``tri_valid`` is high one clock per beat.
     - ``test=credits``
   * - A slot was freed while decode still read it, with credits withheld.
     - high
     - A slot is freed when the beat with its last triangle is loaded into
       the output register.
     - ``test=slot_reuse``
   * - A two-line staging buffer cost about 2.5 clocks per byte-line
       crossing and 3 per meshlet, 0.70 triangle per lane per clock.
     - high
     - A 512-bit code register and three byte lines, with the next
       meshlet's code line and first byte line prefetched.
     - ``test=workload``
   * - A slot turned ready while its last line still waited in the fill
       buffer, and decode read the previous occupant's codes.
     - medium
     - A connectivity line counts when it is written into the macros.
     - ``test=random``
   * - The per-stage setup budget was overstated at 740 ps.
     - medium
     - The specification states 680 ps (700 ps with LVT flops).
     - placed timing at SS
   * - A local output queue for reserved beats was not budgeted.
     - medium
     - A beat takes its credit at issue, and no local queue is kept.
       ``TRI_CREDITS`` = 12 covers the round trip.
     - ``test=workload``, ``test=credits``
   * - SRAM input hold repair could run out of buffers.
     - medium
     - The SRAM clock pins hang on the register tree, the write masks are
       tied, and the pin channels leave room for about three buffers per
       input.
     - sign-off hold at SS and FF: every SRAM input meets hold in runs 3
       and 4, and every path in run 11 (+3.2 ps at FF, into the write data
       of bank 15)
   * - *Second review.* A slot was freed while its last reads still waited
       in the issue queue with credits withheld for 300 clocks.
     - high
     - Same fix as the slot release above: the slot stays occupied until
       its last beat has passed the output register.
     - ``test=slot_reuse``
   * - *Second review.* After a bank conflict, a triangle could leave before
       a position that it uses, for restart (0, 16, 1) followed by a
       triangle that adds vertex 2.
     - high
     - Triangles are released strictly in stream order, up to the first one
       with an unread new vertex.
     - ``test=conflicts``
   * - *Second review.* Skew between the ``clk`` and ``axi_clk`` pins was
       neither limited nor in the hold checks.
     - medium
     - The integration notes limit the skew to 30 ps, and the constraints
       add it to the uncertainty of every path between the two clocks.
     - sign-off timing. With the skew in, three crossing paths missed
       hold by up to 2.2 ps at FF in run 4. The route stage now repairs
       these paths with 10 ps more hold margin, and every path meets hold
       at FF by 3.2 ps or more in run 11
   * - *Release 1.1.* A spare flop with a tied clock is an
       unclocked register: the scan stitching stops on it, and the scan
       checks' counts and the constraint gate would have to skip it by name.
     - medium
     - The spare flops are clocked by ``clk`` from the tree like every other
       register and stitched into the chains, with the data input tied low
       and the scan enable on ``scan_en``; they become dont_touch only once
       the trees are built and the chains reordered. A used spare keeps its
       clock and its place in a chain.
     - ``make scan-shift`` on the final netlist of run 17 (every chain
       flushes with the 122 spare flops in it), the floorplan check's
       ``spares`` item (every free spare flop clocked and on the scan
       enable), and sign-off's clocks and structure checks in run 17
   * - *Release 1.1.* Tied clock pins would leave registers that the
       flow's constraint gate refuses as unclocked.
     - medium
     - No spare clock pin is tied (see above), so the gate needs no
       exception and none was added; no sign-off entry names the spares.
     - the constraint gate of every layout stage in run 17 (no unclocked
       register), and sign-off's sdc and clocks checks in run 17
   * - *Release 1.1.* A metal change needs a count of the spares that
       it may still use, and a free spare that logic drives or reads, or one
       that has moved or gone, would go unnoticed.
     - medium
     - ``eco/used_spares.txt`` lists the spares that a change has used
       (empty in release 1.1). ``make check-floorplan`` counts the spares by
       type against the mix, less that list, and checks that each free one
       is fixed in its cluster, tied to its cluster's tie cell and unread.
     - ``make check-floorplan`` on the final layout of run 17 (12 of 12
       items), and its bad cases ``floorplan_spare_driven``,
       ``floorplan_spare_missing``, ``floorplan_spare_moved`` and
       ``floorplan_spare_read``, each failing, in CI; in run 19 a trial
       change failed it on two used spare inverters until they were listed
   * - *Release 1.1.* One hold target for every stage left 3.2 ps at
       FF in sign-off (run 11), where the flow's estimates differ from
       sign-off's by path group, and scan shift hold was not timed by the
       layout flow.
     - high
     - Each repair aims at 8 ps plus the largest difference measured on
       run 11 for its path group and stage (registers, macro inputs, the
       clock crossing). The final stage times scan shift hold on its own
       constraints (``shift_hold.rpt``).
     - sign-off timing of run 17: hold at FF and SS in both modes of at
       least 8 ps, and the final stage's scan shift hold
   * - *Release 1.1.* The kit's libraries hold no multiplexer cell,
       so a spare set without one could not build a two-input choice in one
       cluster.
     - low
     - Each cluster has an ``AO22x1`` and three inverters, which make a
       two-input multiplexer with its select inverted by a spare inverter.
     - the floorplan check's mix per cluster on the final layout of run
       17
   * - *Release 1.2.* The counters' next states are ends of the
       ``axi_clk`` to ``clk`` crossing, and a spare gate in the wrong place
       or on a critical clear term would cost the block's setup, while a
       new branch that skips a hold cell would cost hold.
     - high
     - The change stage times every register input that changes and every
       net that gets a load at SS and FF in both modes before the change,
       puts the most critical signal on the cell's fastest pin, takes the
       nearest spares, and times the same points after the change. The
       single-bit counters rewire their AO32 with one OAI21 each, so their
       old path gains no stage; the critical clear term ``net9616`` gets no
       load. The changed paths carry no hold cell.
     - runs 21 (three forms; the first two missed setup by up to 49.3 ps)
       and 23 (the change stage's timing and sign-off's slack check on the
       changed layout)
   * - *Release 1.2.* A reset, a clear and a count can meet in one clock,
       and a form that is right only outside reset would pass the bench.
     - high
     - Every new term is gated by the core reset (the select form's AO32
       term takes the reset net, the or form's restart is ``clear &
       ~reset``), and the patched RTL, in which the reset branch comes
       first, is the golden source of sign-off's ``equiv`` and ``rtl``
       checks, which compare every register's next state from any state.
       The new bench test sweeps the reset over nine clock offsets around
       a clear; at the ports it cannot make the three meet in one clock,
       since the register request is held off from the second reset stage.
     - sign-off's ``equiv`` and ``rtl`` checks on the changed netlist in
       run 23, and the ``registers`` run on the patched RTL and the changed
       netlist
   * - *Release 1.2.* The change must start from release 1.1's base layers,
       and a base rebuilt from other sources, or at another thread count,
       would differ without notice.
     - high
     - ``eco/base.sha256`` holds the digest of the final DEF and netlist of
       a rebuild whose sign-off figures equal run 17's record; the change
       stage stops, naming the file, when the rebuilt base differs.
     - run 20 (two rebuilds equal byte for byte, record 19 of 19 against
       run 17) and run 23's change stage
   * - *Release 1.2.* A test that passes on both behaviours would not show
       the change.
     - medium
     - The new test checks each read exactly, and ``make
       counter-clear-1-1`` runs it with release 1.1's ``ID_VALUE`` on
       release 1.1's RTL and routed netlist, where it must fail with a
       counter's message and not on ``ID``.
     - ``make counter-clear-1-1`` in release 1.2's own checks of run 23
       (fails on both with ``MESHLETS reads 0x00000001 ... expected
       0x00000002``)
   * - *Release 1.2.* A used spare left off the list, or a free spare that
       the change wires, would go unnoticed on one of the two layouts.
     - medium
     - The change stage writes its used spares and ``make change`` fails
       unless they equal ``eco/used_spares.txt``; the floorplan check runs
       on the changed layout with that list and on release 1.1's with none
       used.
     - ``make check-floorplan`` on both layouts in run 23 (12 of 12 each,
       13 used on the changed layout, byte 0x03 and 0x02)
   * - *Release 1.2.* Sign-off of the change must judge the patched RTL and
       the change's own layout, and rebuilding the block from the patched
       RTL would no longer be a metal change.
     - high
     - ``signoff/meshlet_decoder_1_2.toml`` includes the same locked
       limits, names the patched copy's design file and synthesis netlist
       and the change stage's outputs, and freezes ports, placement, base
       layers, clock trees, pins, pin order, outline and M8 and M9 against
       release 1.1's final DEF, with goals of no cell added, removed,
       moved or resized. ``make signoff`` builds release 1.1 once and runs
       the change stage on it.
     - run 23: both configurations SIGNOFF PASS, the frozen check passed
       with its four cell figures at 0
   * - *Release 1.3.* The bench is locked while the layout pushes timing,
       so a fault of the folded RTL or of the new netlist could only show
       in the specification's own tests.
     - high
     - ``tb/`` and ``model/`` are the specification's copies with
       ``ID_VALUE`` 0x4D494404, and the RTL takes release 1.2's counter
       change with ``REVISION`` 0x04. No bench item is listed open.
     - sign-off's bench check on the RTL (16 of 16 items) and its
       gate-level check on the synthesis and routed netlists (24 of 24) in
       run 30, and ``make bench-netlist`` on the routed netlist
   * - *Release 1.3.* Placed again, pins move with the netlist (842 of
       1,571 in release 1.1), the pin placement command rounded the
       ``axi_rst_n`` box from 69 to 70 nm, and with another netlist under
       the same pins the clock stage left a port register 44.8 ps from its
       clock's mean (run 18).
     - high
     - The floorplan writes every pin's box into the database from a list
       of release 1.2's final layout and stops, naming the port, on any
       difference; the floorplan check compares every pin with the list.
       Sign-off's frozen check could not take a start of the outline and
       pins alone, so the floorplan check stands in for it. The clock stage
       trims the port registers after the scan chains are reordered.
     - run 24 (port registers 16.2 ps from the mean at the first tree);
       run 30 (floorplan check's pin list 13 of 13 items, sign-off's port
       skew 17.9 ps of 44.4 ps, the abstract's 1,573 pins equal to release
       1.2's); the bad case ``floorplan_pin_listed`` fails in CI
   * - *Release 1.3.* Hold cells sat on the worst setup paths: 41 of them
       on the 100 worst in release 1.2, four of 105 ps on the worst path.
     - high
     - Each group's cause was read on release 1.2's layout (run 24). The
       handshake paths carried the crossing's hold target, which the
       handshake exception below removes. The clock stage padded paths on
       its global-route estimates whose endpoints kept 42 ps of hold at FF
       without the cells, so it now repairs only what misses. A trim stage
       on the routed layout takes hold cells off paths short of setup slack
       where every hold path through them keeps its target.
     - runs 24 to 27: one hold cell on the 100 worst paths of run 27 and
       run 30, setup at SS +32.1 ps against the goal of +28.2 ps
   * - *Release 1.3.* A hold exception or a setup multicycle on the
       register handshake would be a false path if the address could change
       while the core acts on it.
     - high
     - Setup from the AXI request registers stays single-cycle with the
       crossing's 57 ps uncertainty. Only the hold check at the edge where
       both clocks rise is dropped, in both modes, because the core's access
       is low at that edge (specification, section *Register crossing*). An
       assertion in the AXI slave checks in every bench run that the
       address, write flag, data and strobes change only while request and
       acknowledge are both low.
     - every bench run; the fault ``request_reloaded`` fails the bench with
       the assertion's message in sign-off's faults check (runs 27 and 30);
       sign-off's exceptions check
   * - *Release 1.3.* Clock cells moved over the straps after the trees are
       balanced shift the arrivals that balancing set, while left on unfed
       rail ends they broke the static drop (3.31% on VSS, run 15).
     - medium
     - The clock stage moves its cells over the straps before it balances
       the trees, evens the trees out after the move by skew alone, and
       moves any cell that this adds over the straps too.
     - runs 26 and 30: spread of ``clk`` at SS 45.3 ps against 51.4 ps in
       run 24, static drop 2.04% on VDD and 1.94% on VSS
   * - *Release 1.3.* Taking a hold cell off a routed layout can break hold
       on another path through it, or in shift mode, where the flow does
       not time the functional constraints.
     - medium
     - The trim stage times every hold path through a candidate at FF and
       SS against its group's target (run 24's renewed table plus 2 ps),
       reroutes in a trial that it takes back if the router, the wiring or
       any endpoint's hold fails, and reads shift-mode hold before and after
       in sessions of their own.
     - run 27 and run 30's trim reports (14 removed, 2 resized, 0 router
       markers, every shift endpoint at its margin), and sign-off's hold at
       FF and SS in both modes
   * - *Release 1.3.* The hold targets rested on run 11's comparison of the
       flow with sign-off, for hold only, and a layout judged on the flow's
       own estimates can miss at sign-off.
     - medium
     - ``make correlation`` compares the flow's reading on extracted wires,
       global routes and placement with sign-off's, endpoint by endpoint,
       for setup and hold. The routed repair aims at 16.7 ps from it. Every
       attempt was judged on its routed layout with sign-off's parasitics
       and slack checks.
     - runs 24 to 29, each with sign-off's slack on its routed layout
   * - *Release 1.4.* A bare clock gate cannot drive a macro clock pin: a
       pin of 25 fF gives about 250 ps of slew at TT and 400 ps at SS
       behind an ``ICGx1``, and the gates are barred from repair.
     - high
     - Each macro clock pin has a BUFx12 of its own after its gate, which
       drives the wire to the pin, and gate and buffer stand beside the
       driver of the tree net that feeds the gate, so an idle port's wire
       stays still too. The worst-path report stops on a pin that is not
       behind a gate and a buffer.
     - run 36: slew at the 36 pins at most 80.9 ps at SS (sign-off's SS
       parasitics, ``make worst-paths``) and 73.8 ps at TT, against the
       macros' limit of 227 ps and 137.3 ps at TT in run 30, where one
       buffer drove both pins of a bank; the bad case
       ``worst_paths_gate_bypassed``
   * - *Release 1.4.* A gate in the clock path delays the macro clock, which
       would lose the 40 ps lead over the registers that feed the macro and
       with it the hold it saves on 1,832 macro inputs; hung at the macro,
       its long wire would load a balanced branch (run 8).
     - high
     - The clock stage counts the gate and buffer in the stage delay to the
       macro (72 ps, measured in run 32) and may put up to four delay
       buffers ahead of a gate fed from an early tree net. The gated pins
       are not balanced with the registers.
     - run 36: banks lead their feeding registers by 10.2 to 52.1 ps (mean
       31.3 ps), connectivity macros 0 and 1 by 30 ps; 7,042 hold cells
       against release 1.3's 7,383. Connectivity macros 2 and 3 come 25 ps
       after their registers, since no tree net near them is early enough
       (README, open items).
   * - *Release 1.4.* A gate enable held at 1 would waste the power silently,
       and one held at 0, or shut in reset, would lose accesses or leave a
       macro unclocked while its domain resets.
     - high
     - Every gate is enabled by its port's access or the domain's
       synchronized reset, and its test enable is ``scan_en``. An assertion
       in each wrapper checks both ways in every bench run. A planted
       fault holds a gate open, and an extra bench checks the gated clocks
       from the macro models for the mutant check, which runs without
       assertions.
     - every bench run; the fault ``bank_read_gate_open`` in sign-off's
       faults check (run 36); a gate held shut failed the bench with ``...
       missed an access`` when edited in; the extra bench catches the
       mutant of bank 8's read gate held open (commit 5ec949f)
   * - *Release 1.4.* A gate enable that comes late in the clock, such as the
       connectivity macros' enable decoded from the decoder and the fill
       unit, or the bank write enables from 130 to 250 um away, could miss
       the gate's setup at SS.
     - medium
     - Each enable's source is given in the specification (section *Scan and
       clock gating*). The bank read and write enables are registers a
       clock ahead; the connectivity enable is decoded from registers. The
       worst-path report lists each gate's enable slack and start point at
       SS, and none was short enough to need a register or a move.
     - run 36: at least +87.0 ps for the connectivity macros (from the fill
       unit's ``slot_ready_q``), +157.4 ps for the bank read gates and
       +178.9 ps for the bank write gates (the core reset's path)
   * - *Release 1.4.* The power figure rests on an estimate of how often the
       ports are accessed, and sign-off reads clock-pin activity from the
       final netlist.
     - medium
     - ``make access-count`` counts each port's accesses and gated clock
       edges in the workload run on the RTL, and ``make power-groups``
       splits sign-off's power by cell group. The configuration holds
       power to at most 140 mW.
     - run 31: estimate 96.6 mW from 22.6% of clocks for a bank port and
       28.1% for a connectivity macro; run 36: 95.96 mW at sign-off
       (macros 62.43 mW, against 146.36 mW in run 30)
   * - *Release 1.4.* The handshake's hold exception holds in ``shift`` mode
       only while every scan chain stays in one clock domain; a hop from a
       handshake register into a ``clk`` register would be a real shift
       hold path that the exception cuts.
     - medium
     - The scan stage checks every chain from its input to its output port
       after stitching and after reordering, and stops, naming both flops
       and domains, at a hop between domains or a chain that misses its
       output. The shift constraints' comment says so. From release 1.5
       the walk stops, naming the flop, after as many steps as there are
       scan flops, so a chain wired back on itself ends it.
     - run 36 (32 chains checked at both points); the bad cases
       ``scan_domain_hop``, ``scan_domain_chain_cut`` and (from release
       1.5) ``scan_domain_loop`` fail in CI
   * - *Release 1.5.* The decode loop advances the index-stream pointer and
       the strip and delta state by the sum over all seven lanes' codes, and
       must close in one clock at 833 ps, because a second stage halves the
       decode rate. Release 1.4's layout timed at 833 ps missed it by
       9.2 ps.
     - high
     - The loop stays one clock with its registers and window as they were.
       The layout's timing repair at 833 ps closes it by its choice of
       cells, and the worst-path report gives its worst path in every run.
     - run 40: +81.3 ps at SS, ``u_decode.front_length[0]`` to
       ``u_decode.window_keep[15]`` through the subtraction of the group's
       end from the stream length; run 37: -9.2 ps on release 1.4's layout
   * - *Release 1.5.* The farthest bank, bank 7, must keep the gather
       latency of 6 clocks at 833 ps, or the spread over the banks grows.
     - high
     - No stage is added and no bank moves. The worst-path report lists
       each bank's worst path into its data register and onward into the
       crossbar.
     - run 40: bank 7's read +509.0 ps and onward +182.5 ps at SS, the
       crossbar's worst stage +71.7 ps; latency 6 for every bank, spread
       0, in the ``gather_latency`` run on the RTL and the routed netlist
   * - *Release 1.5.* The AXI crossing into the register block's counters
       has one core period less the 57 ps of crossing uncertainty, and in
       release 1.4 every AXI launch came 24 ps late because ``axi_clk``'s
       tree was slower than ``clk``'s. A stage added there would break the
       one-clock access interval of the interface.
     - high
     - No stage is added. The layout at 833 ps closes the crossing. The
       clock stage aims ``axi_clk``'s delay chain 20 ps below ``clk``'s
       latency, though in run 40 the chain took eight buffers as it would
       have without the aim (README, open items). Assertions in the
       register block check in every bench run that each write takes
       effect at the next ``clk`` edge; the planted fault
       ``register_write_late`` delays a clear by a clock.
     - run 40: the crossing has +115.9 ps at SS; clock latency at SS
       312.4 ps on ``clk`` and 320.3 ps on ``axi_clk`` (run 36: 314.5 and
       338.9 ps); hold between the domains at FF +23.5 ps from ``clk`` into
       ``axi_clk`` (run 36: +13.6 ps) and +56.6 ps from the request into
       ``clk``; the fault fails the bench with ``did not take effect in the
       clock after its access``
   * - *Release 1.5.* Faster cells on the critical classes raise leakage
       and could exceed the SLVT share of 28%.
     - medium
     - The repair chooses the cells; the floorplan check measures the SLVT
       share and sign-off the leakage.
     - run 40: SLVT 7.2% (run 36: 3.8%), leakage 2.67 mW (run 36:
       2.63 mW)
   * - *Release 1.5.* Budgets given as a share of the period would move
       with it, while the neighbours' delays are absolute.
     - medium
     - The port delays of the specification stay absolute (L2 return
       480 ps, L2 request 445 ps, descriptors 400 ps, triangle output
       320 ps, AXI4-Lite 800 ps); the scan ports and resets take 30% of
       their clock's period, 249.9 ps on ``clk`` and 499.8 ps on
       ``axi_clk``.
     - run 40: sign-off's sdc check against the locked limits, and setup
       at SS of at least +13.6 ps on every port class
   * - *Release 1.5.* The port registers must stand within 5% of the
       shorter period of their clock's mean arrival, 41.7 ps at 833 ps
       against 44.4 ps before. The clock stage's own bound of 34 ps was
       crossed at FF (41.8 ps) by the output unit's registers behind their
       gate in the first layout tries.
     - medium
     - The clock stage moves a gate whose port registers stand over 10 ps
       off the mean onto an earlier tree net before trimming single
       registers, and judges the bound at SS and FF.
     - run 40: 14.6 ps at SS, 12.4 ps at TT and 11.7 ps at FF against
       41.65 ps at sign-off; 16.8 ps at SS and 26.5 ps at FF against the
       stage's 34 ps at the first tree; the gate move did not act
   * - *Release 1.5.* A chip at 1.125 GHz should be able to take the same
       layout.
     - low
     - Both clocks scale together and hold does not depend on the period,
       so every setup path gains 55 ps at 888 ps (38.5 ps on the scan and
       reset ports).
     - run 41: sign-off's parasitics and slack checks at 888 ps on run
       40's layout gave +68.6 ps of setup at SS, exactly 55.0 ps more, and
       the same hold (+10.4 ps at FF); no other check ran at 888 ps
   * - *Release 1.6.* The hold need by class: the repairs may add cells
       that sign-off does not need.
     - high
     - Every hold cell is classed by its endpoint with what sets its need
       (clock arrivals, reconvergence credit, derate, library hold, port
       delay, uncertainty). No hold repair in the clock stage; the repair on
       global routes aims at sign-off's 8 ps, the routed repair at 16.7 ps.
     - run 42: 3,432 of 6,705 cells not needed at 8 ps (estimate, functional
       mode); run 43: 4,075 cells routed in trial 7a; run 44: 5,112 on
       release 1.6's netlist
   * - *Release 1.6.* OCV outside the common clock path sets the input
       ports' need, and the flow reads their hold above sign-off.
     - medium
     - Input ports keep their cells; the routed repair gives the 797
       registers behind input ports 3 ps more.
     - run 42: 17.9 ps of derate at FF on input ports, against 10.4 ps on
       register paths, whose pairs share their clock paths to within 2 to
       4 ps of the capture register; run 43: trial 4a's L2 return input at
       +7.96 ps at FF without the extra
   * - *Release 1.6.* Macro clock leads against the macros' 50 ps hold and
       their output setup.
     - medium
     - Open. The clock stage picks among tree nets within reach, and
       connectivity macros 0 and 1 find none early enough.
     - run 42: leads -0.8 and +0.9 ps (connectivity 0 and 1), 22.7 and
       44.3 ps (2 and 3), 23.1 to 58.2 ps (banks); run 44: macro 0 90 ps
       late at the clock stage
   * - *Release 1.6.* A clock gate's enable: the fill unit's line gate is
       clocked 150 ps before the mean, and moving it later moves the L2
       return registers later.
     - medium
     - The gate move step is taken out. The routed ECO stage gives a gate
       whose enable misses the routed setup margin a BUFx6f of its own,
       which sharpens its clock slew from 78 to 20 ps, and the routed repair
       then mends the L2 return registers' hold.
     - run 42: enable +13.64 ps at SS, L2 return inputs +10.4 ps hold at
       FF; run 43: the gate move hung the output unit's gate on a leaf net,
       143.5 ps off (trial 1b); run 46: -7.4 ps at sign-off on release
       1.6's netlist, three buffers tried; run 47: +26.4 ps at sign-off,
       hold at FF +13.9 ps
   * - *Release 1.6.* Routing moves port registers: two output unit
       registers read 31 ps early on global routes stood 50 ps early on
       extracted wires, over sign-off's 41.65 ps.
     - high
     - The routed ECO stage feeds each port register over 25 ps from the
       mean at SS or FF from the tree net that brings it nearest the mean,
       picked twice on extracted wires.
     - run 44: 48.9 ps at sign-off, which failed; run 47: 23.5 ps at SS,
       16.8 ps at TT, 15.9 ps at FF
   * - *Release 1.6.* ``axi_clk``'s tree against ``clk``'s, with the
       crossing's hold at the coincident edge.
     - medium
     - The chain takes buffers off as well as on, and its buffer at the
       port takes the size nearest the aim.
     - run 43: 329.0 ps against an aim of 326.1 ps (trial 6b); run 44:
       305.8 ps against 309.1 ps; removal of a buffer did not act
   * - *Release 1.6.* The skew with the spare flops on the tree and the
       clock cells over the straps.
     - high
     - Open. Resizing the tree buffers toward the mean was tried three ways
       and taken out.
     - run 42: 48.7 ps, gated branches at both ends; run 43: 46.7 ps at
       sign-off (trial 4a), 52.9 ps routed (trial 8); run 44: 73.4 ps at
       sign-off, which failed; run 47: 47.5 ps at sign-off, the two
       earliest registers moved by the routed ECO
   * - *Release 1.6.* Each idea judged against the same baseline.
     - medium
     - A rebuild of 10a9358 to the same stage, judged after the repair on
       global routes (``make global-route``).
     - run 42: every sign-off figure equal to run 40's; run 43's table
   * - *Release 1.6.* Steps that do not act stay in the flow.
     - medium
     - Steps that did not act or made things worse were taken out: the
       clock stage's hold repair, the gate move, the hold-cell trim, the
       leaf resize.
     - runs 43 and 44
