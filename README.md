# Meshlet index decoder

The meshlet index decoder expands compressed meshlet connectivity into
triangles for one geometry engine of a GPU. It takes 128-bit meshlet
descriptors, fetches each meshlet's code stream, byte stream and quantized
positions from the L2 as 64-byte lines, decodes seven triangles per clock
and sends them, with the positions of their new vertices, to primitive setup
over a credit-based link. It is built in ASAP7 at 1.2 GHz as one flat
block of 51,633 cells at synthesis and 20 SRAM macros in an L-shaped
outline whose notch belongs to primitive setup.

![Floorplan of release 1.5, run 40](doc/images/layout.png)

The picture is the floorplan of release 1.5's final layout in run 40: the
four connectivity buffers (CONN 0 to 3), the sixteen position banks (0 to
15), the 61 spare clusters and the placed cells as a grey density. No spare
is used. `make readme-picture` draws it with `scripts/layout_picture.py`
from the final DEF and `eco/used_spares.txt`.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 1cde82b | 11 | SIGNOFF PASS (29 checks), and SIGNOFF PASS under the release bars (30 checks) |
| 1.1 | 09dff14 | 17 | SIGNOFF PASS (29 checks), and SIGNOFF PASS under the release bars (30 checks) |
| 1.2 | aaeffb9 | 23 | release 1.1 rebuilt: SIGNOFF PASS (29 checks, its record rows unchanged); the metal change: SIGNOFF PASS (29 checks), and SIGNOFF PASS under the release bars (30 checks, record 19 of 19) |
| 1.3 | 8b6dae2 | 30 | SIGNOFF PASS (29 checks, with the setup and hold goals), and SIGNOFF PASS under the release bars (30 checks, record 19 of 19) |
| 1.4 | 1e9eccd | 36 | SIGNOFF PASS (29 checks, with the power, setup and hold goals), and SIGNOFF PASS under the release bars (30 checks, record 19 of 19) |
| 1.5 | 10a9358 | 40 | 1.2 GHz grade: SIGNOFF PASS (29 checks, with the period, setup, hold and power goals), and SIGNOFF PASS under the release bars (30 checks, record 19 of 19) |

A release is named by its commit. The repository holds no tags. Commit
aaeffb9 builds release 1.2, with its patch, change stage and sign-off
configuration, commit 1e9eccd builds release 1.4, and commit 10a9358
builds release 1.5, the last release. The main line holds the work toward
release 1.6, which was not made (next section). The rest of this README
describes release 1.5, the block to integrate.

## Release 1.6, not made

Release 1.6 was to be release 1.5's design at the same grade, pins and
outline, with the clock trees and hold repair rebuilt from their causes:
at most 5,364 hold cells (a fifth under release 1.5's 6,705) and a clock
skew at sign-off of at most 40 ps (48.7 ps). The main line carries its
RTL and bench: `REVISION` 0x07, and the lock's bench with `ID_VALUE`
0x4D494407, which passes on the RTL.

What was measured and changed:

- Run 42 rebuilt release 1.5 and read every hold cell by the class of its
  endpoint and what sets that endpoint's need, on sign-off's parasitics
  (`make hold-need`), and the clock structure (`make clock-structure`). By
  that estimate about half the cells are not needed at sign-off's 8 ps.
  They came from a hold repair in the clock stage on estimates that read
  the tree's spread high, and from the repair on global routes aiming at
  18 ps. Sign-off's skew is the spread of the register arrivals at SS,
  set by a gated branch at each end.
- Run 43 tried each change on release 1.5's netlist and placement, judged
  after the repair on global routes. Taking hold repair out of the clock
  stage and aiming the repair on global routes at 8 ps, with the routed
  repair's 16.7 ps left as it was, brought the cells to 4,075 routed.
  Resizing tree buffers toward the mean narrowed the spread on global
  routes from 50.6 to 39.4 ps in one trial and to 43.5 ps in another, with
  sign-off's skew 46.7 ps, but the readings moved by 5 to 27 ps with each
  rerouting of the clock nets. Ordering the scan chains by clock arrival,
  SLVT tree buffers, evening the routed trees and the gate move each made
  things worse and were not kept.
- The flow now has no hold repair in the clock stage, no gate move and no
  hold-cell trim stage; the repair on global routes aims at 8 ps, the
  routed repair gives the registers behind input ports 3 ps more, the
  `axi_clk` chain takes buffers off and sizes its last one to its aim, the
  port-register trim repeats while its bound is missed, and the scan chain
  walk passes clock inverters.
- On release 1.6's own netlist (run 44, commit f4112e8) the candidate
  reached sign-off with 5,112 hold cells (-24%) and hold at FF of
  +13.2 ps, but the `clk` spread at SS read 74.0 ps in the flow, against
  44.9 ps for release 1.5, and sign-off failed setup at SS by 7.4 ps on
  the fill unit's line gate enable from `l2_rsp_valid`, the path that
  release 1.5 holds at +13.6 ps. Sign-off read a clock skew of 73.4 ps
  (48.7 ps) and a port register 48.9 ps from the mean against its
  41.65 ps: SIGNOFF FAIL on slack, clocks and goals, with the other 26
  checks passing and power at 99.9 mW.
- Both failures are read on the routed layout alone (run 46). The line
  gate hangs on a tree net with a 78 ps slew at SS, at which the gate asks
  78.5 ps of setup on its enable; routing moved two output unit port
  registers from 31 ps early on global routes to 50 ps early. A routed ECO
  stage now runs between routing and the final stage
  (`flow/route_eco.tcl`): a clock gate whose enable misses the routed
  setup margin gets a buffer of its own beside it, port registers over
  25 ps from the mean at SS or FF go on buffers fed from the tree net that
  brings them nearest the mean, and the repair on extracted wires follows.
  Run 47 (commit c696580) gave SIGNOFF PASS with 29 checks: setup at SS
  +17.6 ps (the line gate enable +26.4 ps), hold at FF +13.9 ps, clock
  skew 47.5 ps, port registers within 23.5 ps of the mean, 5,260 hold
  cells and 100.0 mW.

Release 1.6 is not made, because the skew target was missed in three
attempts (runs 43 and 44) and is missed in run 47 too (47.5 ps against
40 ps), so the hold-cell target, which run 47 meets, may not stand in for
it. Release 1.5's clock and hold stages do not lay out
release 1.6's netlist either: they stop at the clock stage's own 34 ps
bound on the port registers, 36.2 ps at FF (run 45), so the main line keeps
release 1.6's stages, whose build with the routed ECO stage passes
sign-off (run 47).

A plain `make signoff` of commit 9a05afa, which holds the renewed record,
gave SIGNOFF PASS with 30 checks, the record 19 of 19 among them, and
every own check passed (run 48). Continuous integration (`.ci/run` from a
clean clone with an empty HOME) passed on commit 9a05afa in 10.7 minutes;
later commits change documents and run records only.

Open, and the next steps:

- The clock stage judges every step on global-route estimates that route
  all clock nets anew, and the fetch unit's gated branch moves by 15 ps
  and more between two estimates. Clock routes that stay put between
  estimates, or steps judged on routed clock nets, come first.
- Connectivity macro 0's gate found no tree net early enough within its
  reach in run 44 and came 90 ps after its feeding registers; macros 0 and
  1 lead by about 0 ps in release 1.5 instead of 40 ps, which costs their
  inputs about 1,000 hold cells.
- The fill unit's line gate enable, release 1.5's worst path (+13.6 ps),
  is mended on the main line only after routing, by the routed ECO's
  buffer, which clocks the L2 return registers 16 ps later at SS and 10 ps
  at FF; the routed repair then restores their hold. The clock stage's
  trim of the port registers still reads global routes, and the routed
  ECO corrects what routing moves.
- The main line's wire length is 898,141 um, 3.0% over release 1.5's
  872,067 um. The placements are equally long (HPWL within 0.2%), and the
  extra wire is in signal nets without hold cells, added in the clock and
  routing stages; which step adds it was not found (run 46).
  `runs/signoff.csv` holds run 47's figures, written anew with `--record`
  after the main line's flow changed.
- The release 1.5 README items below stand for the main line too, except
  the gate move and the hold-cell trim, which are taken out, and the line
  gate enable as the worst path, which on the main line is `l2_req_ready`
  to the fetch unit's `slots_waiting[1]` (+17.6 ps in run 47).

## Release 1.5

Release 1.5 is the 1.2 GHz speed grade of release 1.4's design. The core
clock runs at 833 ps and the AXI4-Lite clock at 1.666 ns, divided by two
from the same root, with scan shift at 10 ns as before, so that a chip
whose L2 returns a line per clock at 1.2 GHz (76.8 GB/s per engine) takes
the block as it is. `ID` reads 0x4D494406. Every pin, the pin order, the
outline and the abstract's pins and header are release 1.4's, and no port,
register or cycle count changes. The same layout serves a chip at
1.125 GHz (specification, section *Clocks and budgets*).

- The bench (`tb/`) and the reference model (`model/`) are the
  specification's locked copies. Open items stand in `tb/pending`, which
  is empty.
- The period is set in the functional constraints and in `design.json`,
  which the synthesis, the layout's timing, the hand-off SDC and the
  netlist bench runs all read. The specification's port delays stay
  absolute, and the scan and reset budgets, 30% of the period, follow it.
- The sign-off configuration holds the period to at most 833 ps,
  functional setup at SS to at least 0, shift-mode setup to +28.2 ps, hold
  to 8 ps and power to 140 mW.
- Release 1.4's layout timed at 833 ps missed by 9.7 ps on 22 endpoints
  (run 37). Laid out again at 833 ps, every class of path meets it, the
  decode loop in one clock with +81.3 ps. No RTL change was needed for
  timing.
- The clock stage moves a clock gate whose port registers stand far from
  the mean onto an earlier tree net, and aims `axi_clk`'s delay chain
  20 ps below `clk`'s latency. The hold-cell trim keeps 17.2 ps on input
  ports, which the flow reads 7.2 ps above sign-off at FF (run 38).
- Assertions in the register block check that every register write takes
  effect at the next `clk` edge, and a planted fault that delays a clear
  by a clock fails the bench.
- The extra bench's macro gate check runs in all twelve bench runs, and the
  scan stage's chain walk stops on a chain that loops back on itself.

Run 40 built it from a clean checkout of commit 10a9358 in an empty build
folder. `make signoff SIGNOFF_FLAGS=--record` laid the block out, gave
SIGNOFF PASS with 29 checks, the period, setup, hold and power goals among
them, and ran the own checks, all of which passed. `make views` wrote the
hand-off views and their check passed. The sign-off command then ran again
on the same build with `--release`, the release bars under which nothing
may be open, and gave SIGNOFF PASS with 30 checks, its figures compared
with the record (19 of 19). That run's record is
`runs/signoff.csv` at commit 10a9358 (the main line's file holds run 47's
figures), and the figures in this README come from it. The run took
73 minutes, 46 of them for `make signoff`. Run 41 timed the same
layout at 888 ps: setup at SS gains exactly 55 ps (+68.6 ps) and hold does
not change, so the layout also serves the 1.125 GHz grade. Nothing is
listed in `tb/pending`.

Against release 1.4 (run 36) and release 1.0 (run 11):

| Figure | Run 11 (1.0) | Run 36 (1.4) | Run 40 (1.5) |
|---|---|---|---|
| Core clock period | 888 ps | 888 ps | 833 ps |
| Setup at SS, functional mode | +28.2 ps | +45.3 ps | +13.6 ps |
| Hold at FF, SS | +3.2, +17.9 ps | +13.6, +20.8 ps | +10.4, +12.0 ps |
| Power at the workload | 180.8 mW | 96.0 mW | 99.7 mW |
| Leakage, SLVT share | | 2.63 mW, 3.8% | 2.67 mW, 7.2% |
| Static drop VDD, VSS | 2.03%, 1.94% | 0.91%, 0.93% | 0.98%, 1.00% |
| Clock latency at SS, `clk` and `axi_clk` (sign-off) | | 314.5, 338.9 ps | 312.4, 320.3 ps |
| Clock skew, clock slew (sign-off) | 22.9, 43.8 ps | 43.9, 46.1 ps | 48.7, 40.2 ps |
| Hold cells in the layout, area | 5,213, 333 um2 | 7,042, 454 um2 | 6,705, 431 um2 |
| Placed cells | 69,191 | 72,719 | 72,748 |

Run 11's skew and hold-cell figures come from a rebuild of commit 1cde82b
whose sign-off slack equals run 11's.

Still open, and worth knowing before you change the layout:

- Sign-off does not hold the pins. Its frozen check stopped on a start
  layout of the outline, rows and pins alone ("start.v holds no cell in
  meshlet_decoder"), so the configuration has no frozen table, and the
  floorplan check's comparison with the pin list stands in.
- The worst setup path is the fill unit's line gate enable from
  `l2_rsp_valid` (+13.6 ps). The gate is clocked 162 ps before the mean to
  balance its branch, so the enable has little time, and the gate stands
  among its registers, 53 um from the logic at the pin. A trial that placed
  it beside that logic before the tree was built changed nothing, because
  the tree builder put it back (run 38).
- The clock stage's move of a clock gate whose port registers stand far
  from the mean has not acted in a kept run: in runs 39 and 40 no gate
  stood more than 10 ps off, and in the run where a gate's branch stood
  about 20 ps late it was not yet written. It is untried on that case.
- The connectivity macros 0 and 1 are clocked 6.6 and 5.0 ps after the
  registers that feed them instead of 40 ps ahead, and the bank clocks
  lead theirs by 15.6 to 56.7 ps around the target of 40 ps, since the
  clock stage picks among a few tree nets. Hold repair covers their
  inputs, and no path of theirs is near failing.
- The aim of `axi_clk`'s delay chain has not acted: the chain's first
  round of buffers overshoots it and the loop only adds, so the chain took
  eight buffers with or without the aim (runs 38 to 40). The AXI launch
  comes 7.9 ps after `clk`'s mean at sign-off, against 24.4 ps in release
  1.4, because the new tree needed two buffers fewer.
- The fixed macro power estimates, 34 mW, are over a third of the block's
  power, and the power figure rests on them.
- The mutant check draws the read gate of bank 8 held open, which changes
  no output. The locked bench misses it, so the figures that bind at a
  release are 28 of 30 and 19 of 20. The extra bench, in all twelve bench
  runs, catches it (29 of 30), but sign-off does not count an extra bench
  at a release.
- The hold-cell trim's attempt was taken back whole in runs 39 and 40, so
  the layout keeps the routed repair's 6,705 hold cells. Taking cells off
  the fill unit's line register inputs together brought some under the
  input ports' new target of 17.2 ps.
- A metal change on release 1.5 must redo release 1.2's patch, base digest,
  point finding, change script and configuration, which are at commit
  aaeffb9 (integration notes, section *Metal-only changes*).
- The bench cannot make a core reset, a clear and a count meet in one
  clock at the ports, because the register request is held off from the
  second reset stage. The equivalence checks cover that case, from any
  state.
- The DRC deck ran on sign-off's sample of the die's windows, and it
  leaves 100,160 markers in rules that stock blocks also break
  unjudged. LVS is a trace of the GDS's metal to the cells' pins, because
  the kit has no LVS deck, and the SRAMs are black boxes taken as their LEF
  pins.
- Timing, power and drop figures that touch the SRAMs are estimates, from
  typical-only timing views and the specification's macro power.
- The 1.125 GHz use of the layout rests on sign-off's slack check at
  888 ps (run 41). No other check ran at that period.
- The M1 and M2 rails and a few supply shapes stand up to 23 nm outside the
  outer edges. The integration notes ask the chip for a 1.08 um halo there.
- The timing models leave the 5% late derate out of their clock-to-output
  arcs, so the chip must apply it. The views check's 15 ps allowance for
  the missing port drivers is derived from the clock root's slew
  sensitivity, which covers the differences measured, but was not derived
  in full.
- The abstract's M8 and M9 cover over the supply straps has not been tried
  in a parent design.
- Two mutants besides the gate survive as redundant logic, and the clock
  gates' test enable is exercised only by the scan shift test (see the
  verification document).

### RTL freeze and outline

RTL freeze is declared at commit fa0d819; from then on an RTL change needs a
reason from a report, a review or a failing test. Release 1.1 changed the RTL
once since, to take the low byte of `ID` from kept tie cells so that metal
can change it (specification, section *Layout release*). Release 1.3 takes
release 1.2's change of the counters into the RTL, and adds an assertion on
the AXI request registers that the handshake's hold exception rests on.
Release 1.4 gates the SRAM clocks, for the power that run 31 estimated
from release 1.3's power table and the workload's accesses (180.8 mW to
96.6 mW), and adds the gates' assertions. Release 1.5 changes no logic for
its faster clock, since the layout at 833 ps closed every class of path
that run 37 had found short. It adds assertions on the register block's
access interval and the revision byte 0x06. At 50% utilization over the L (8,264 um2 of cells at synthesis of the frozen RTL, and 10,112 um2 of
macros), the outline is a box of W = 272.16 um by H = 170.10 um,
46,294.4 um2, with the notch from (163.30, 85.05) to (272.16, 170.10).
Since the outline was frozen, the specification's limits hold it as a goal
of at most 46,294.5 um2.

## Targets and results

The figures come from run 40, the release run of release 1.5. Figures
marked *estimate* rest on the SRAMs' typical-only timing views or on power
figures that the specification gives as estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Cells | about 50,000 | 51,633 at 7 lanes at synthesis; 72,748 placed, with scan, tree, buffers, spares and fill | synthesis and sign-off |
| Outline | at most 46,294.5 um2 | 46,294.4 um2 | sign-off goal |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 0.888 ns, slack >= 0; release 1.5 at 0.833 ns (1.2 GHz), slack >= 0 | +13.6 ps at 0.833 ns; +68.6 ps at 0.888 ns (run 41) | sign-off goal (*estimate*) |
| AXI4-Lite clock | 1.776 ns, slack >= 0; release 1.5 at 1.666 ns | met | sign-off |
| Hold at SS and FF | slack >= 0; from release 1.3 at least 8 ps | +12.0 ps at SS, +10.4 ps at FF, in both modes | sign-off goal |
| Scan shift clock | 10 ns; from release 1.3 setup at least +28.2 ps | +6.31 ns setup, hold as above | sign-off goal |
| Port registers' clock arrival | within 5% of the period of the mean at every corner, 41.65 ps at 833 ps | 14.6 ps at SS, 11.7 ps at FF | sign-off |
| Uncertainty, port delays, derates | 27/8 ps, locked budgets, 5% | in the constraints of both modes | sign-off and early sign-off |
| Full scan, clock gating | all flops in 32 chains | 14,215 flops (122 of them spare) in 32 chains, each in one clock domain, shift test passes; 91 clock gates, 36 of them on the SRAM ports | `make scan-shift`, the scan stage's domain check; gates counted in the final netlist |
| Utilization over the L | 50% at the start | 56.5% routed | `make check-floorplan` |
| Signal layers | M1 to M7 | M1 to M7, M8 and M9 for the grid | sign-off and `make check-floorplan` |
| SLVT share | at most 28% | 7.2% (5,707 of 79,287 cells) | `make check-floorplan` |
| Spare cells | about 1% of the cell area, every register within about 25 um of a cluster | 854 in 61 clusters, 122 um2 (1.1%), farthest register 19.8 um; none used | `make check-floorplan` |
| Pins, pin order, outline | release 1.1's | every pin equal to the list from release 1.2's final layout; abstract's pins and header equal to release 1.4's | `make check-floorplan` and the views |
| Release number in metal | `ID` reads the release from tie cells | 0x4D494406 on the RTL and the routed netlist | bench and `make check-floorplan` |
| SRAM clock gating | every port's clock gated by its access, open in reset and under `scan_en` | 36 gates, each with a buffer of its own to its pin; assertions both ways pass in every bench run, the gate held open fails the bench | bench and sign-off's faults check |
| Register access interval | a write takes effect at the first `clk` edge after its access | assertions pass in every bench run; a clear made a clock late fails the bench | bench and sign-off's faults check |
| Counter clear in a counting clock | restarts at that clock's count | passes on the RTL and the routed netlist | bench |
| Static IR drop | at most 3% per rail | 0.98% VDD, 1.00% VSS | sign-off (*estimate*) |
| Gather latency | at most 6, same for every bank | 6 for all 16 banks, spread 0 | bench, RTL and routed netlist |
| Throughput, strip workload | at least 0.75 triangle per lane per clock | 0.968 | bench, RTL and routed netlist |
| Power at the workload | at most 140 mW from release 1.4 | 99.7 mW | sign-off goal (*estimate*) |
| DRC, LVS, routing | clean | clean: no router marker, short or open | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under the release bars, 30 checks | `make signoff` and `--release` |

Sign-off takes each macro at its Liberty power plus the specification's
estimate (64.1 mW of the block's 99.7 mW at the workload in run 40, of
which the estimates are 34 mW), so its drop figure is the higher of the
two.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs the sign-off command's bench, coverage and mutant checks on the
RTL, the four-state reset check, the synthesis bad case, synthesis,
floorplan and placement, the equivalence of the placed netlist with the
RTL, the early sign-off of the placed layout in both modes, and the
floorplan checks and the scan domain checks with their bad-input cases.
From clean checkouts with an empty `HOME`, `.ci/run` passed here in 9.2
minutes on commit 10a9358, the release, and in 7.0 minutes on commit
66b346c; later commits change documents only (CI aims at 20).

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `make place` | the L floorplan, macros, pins, grid, scan and placement |
| `make cts`, `make route`, `make route-eco`, `make final` | clock trees, routing, the routed ECO (clock gate buffers, port register feeds, repair on extracted wires), and the final database, DEF and GDS |
| `make pin-list PIN_LIST_DEF=... PIN_LIST_RELEASE=...` | writes `flow/pins.tsv`, the pin list that the floorplan places, from a released final DEF |
| `make views` | the hand-off views of the final database (abstract, timing models and parasitics by corner, SDC of both modes, netlists, GDS), then their check against the layout |
| `make check-views-cases` | the views check on bad copies of the abstract and the slow model, each of which must fail it |
| `make pin-order PIN_ORDER_RUN=N` | the pin order table of the integration notes, from the final layout of run N |
| `make equivalence EQ_NETLIST=...` | proves a netlist equal to the RTL |
| `make bench` | the bench's twelve runs, as the sign-off command runs them |
| `make reset-x`, `make scan-shift` | four-state reset check and scan shift through every chain |
| `make check-scan-domains`, `make check-scan-domains-cases` | the scan stage's domain check on a placed layout, and on three bad copies (a hop between domains, a cut chain, a chain wired back on itself), each of which must fail it |
| `make access-count` | each macro port's accesses and gated clock edges in the workload run on the RTL |
| `make power-groups` | sign-off's power of a final layout by cell group, set beside its report |
| `make check-floorplan` | utilization over the L, empty notch, pull-back from the notch edges, pin sides, pins against `flow/pins.tsv`, macros, layers, chains, spare cells against `eco/used_spares.txt`, revision ties, SLVT share |
| `make check-floorplan-cases`, `make synth-cases` | the floorplan check on fourteen bad layouts and synthesis on a bad copy of the RTL, each of which must fail |
| `make spares`, `make spare-nearest SPARE_TYPE=nand2 SPARE_AT="120 40"` | the spares by type and arm with the revision ties, and the free spares of a type nearest a point or an instance (`SPARE_NEAR=`) |
| `make readme-picture` | draws the floorplan of the final layout, with the spare clusters and any used spares, into `doc/images/layout.png` |
| `make check-clock-ports`, `make check-clock-ports-cases` | the clock stage's bound on port registers, on a stage database and on its bad case |
| `make worst-paths-cases` | the worst-path report on three bad inputs, each of which must fail it |
| `make worst-paths` | the ten worst setup paths at SS in functional mode, grouped, the decode loop's worst path, each position bank's worst path into and out of its data register, and each macro clock pin's gate enable slack, clock arrival and slew, from the final DEF and sign-off's SS parasitics (`WORST_LAYOUT`, `WORST_SPEF`) |
| `make setup-classes` | sign-off's setup slack at SS by path class (WNS, TNS, failing endpoints and the worst path of each), from its functional timing table (`CLASSES_TABLE`) |
| `make hold-cells` | the hold cells on the 100 worst setup paths at SS, the stage that put each there, both paths' clock cells, and the hold of their endpoints at SS and FF with and without them, from the final DEF and sign-off's parasitics |
| `make correlation` | the flow's timing of the final database (extracted wires, global routes, placement) against sign-off's, endpoint by endpoint, by path group |
| `make signoff` | the whole flow from RTL to GDS and the sign-off, compared with `runs/signoff.csv`, then the own checks and the worst setup paths |

Results go to `build/`, which you may link to a cache folder.

## What you need

- The `signoff` command, which is the project's sign-off. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools listed in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step.
- OpenROAD, KLayout, Verilator, GNU make, Python 3 and Tcl, and the ASAP7
  platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | formats, operation, resets, clocks, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, cycle counts and integration rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/floorplan.rst](doc/floorplan.rst) | bank placement and the gather latency of each bank |
| [doc/integration.rst](doc/integration.rst) | outline, pins, constraints, power, hand-off views and rules for the neighbours |
| [doc/pin_order.rst](doc/pin_order.rst) | the pins in order along each edge, generated from the final layout |
| [doc/verification.rst](doc/verification.rst) | bench runs, figures, coverage, mutants and own checks |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each |
| [tb/pending](tb/pending) | every open sign-off item with its figure |
