# Meshlet index decoder

The meshlet index decoder expands compressed meshlet connectivity into
triangles for one geometry engine of a GPU. It takes 128-bit meshlet
descriptors, fetches each meshlet's code stream, byte stream and quantized
positions from the L2 as 64-byte lines, decodes seven triangles per clock
and sends them, with the positions of their new vertices, to primitive setup
over a credit-based link. It is built in ASAP7 at 1.125 GHz as one flat
block of 51,779 cells at synthesis and 20 SRAM macros in an L-shaped
outline whose notch belongs to primitive setup.

![Floorplan of release 1.3, run 30](doc/images/layout.png)

The picture is the floorplan of release 1.3's final layout in run 30: the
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

A release is named by its commit. The repository holds no tags. Commit
aaeffb9 builds release 1.2, with its patch, change stage and sign-off
configuration; the main line builds release 1.3 alone. The rest of this
README describes release 1.3.

## Release 1.3

Release 1.3 lays the block out again. Its RTL holds release 1.2's counter
change, so a counter that is cleared in a clock in which it counts restarts
at that clock's count, and `ID` reads 0x4D494404. The chip keeps release
1.1's abstract: every pin, the pin order and the outline are release 1.1's.
The release brings setup at SS back to release 1.0's margin.

- The bench (`tb/`) and the reference model (`model/`) are the
  specification's locked copies. Open items stand in `tb/pending`, which
  is empty.
- Every signal pin is written into the floorplan from `flow/pins.tsv`, a
  list that `make pin-list` wrote from release 1.2's final layout. The
  floorplan stage stops, naming the port, on any box, layer or port that
  differs from the list, and the floorplan check compares every pin of a
  layout with it.
- The AXI side loads the register request's address and data only while
  request and acknowledge are both low, so the core's access is low at the
  clock edge where both clocks rise. Both modes' constraints drop that
  edge's hold check from those 47 registers into the `clk` registers, and
  an assertion in the AXI slave checks the premise in every bench run.
  Setup on the handshake stays single-cycle.
- The clock stage moves its cells over the power straps before it balances
  the trees, evens the trees out after the move, and repairs hold only
  where it misses. The repair on extracted wires aims at the target that
  the renewed comparison with sign-off gives (runs 24 to 27).
- A stage on the routed layout (`make trim`) takes hold cells off paths
  short of setup slack where every hold path through them keeps its
  target, and reads shift-mode hold before and after.
- The sign-off configuration has goals of +28.2 ps of setup at SS in both
  modes and 8 ps of hold, so sign-off judges the release's targets.

Run 30 built it from a clean checkout of commit 8b6dae2 in an empty build
folder. `make signoff SIGNOFF_FLAGS=--record` laid the block out, gave
SIGNOFF PASS with 29 checks, the setup and hold goals among them, and ran
the own checks, all of which passed. `make views` wrote the hand-off views
and their check passed. The sign-off command then ran again on the same
build with `--release`, the release bars under which nothing may be open,
gave SIGNOFF PASS with 30 checks, its figures compared with the record
(19 of 19). `runs/signoff.csv` is that run's record, and the figures in
this README come from it. The run took 64 minutes, 38 of them for `make
signoff`.
Nothing is listed in `tb/pending`.

Against release 1.2 (run 23) and release 1.0 (run 11):

| Figure | Run 11 (1.0) | Run 23 (1.2) | Run 30 (1.3) |
|---|---|---|---|
| Setup at SS, both modes | +28.2 ps | +17.2 ps | +32.1 ps |
| Hold at FF, SS | +3.2, +17.9 ps | +12.8, +30.4 ps | +15.6, +31.9 ps |
| Clock skew (sign-off) | 22.9 ps | 45.3 ps | 47.4 ps |
| Launch to capture skew, 100 worst paths, median after reconvergence | -22.2 ps | -20.0 ps | -36.8 ps |
| Hold cells on the 100 worst paths | 17 | 41 | 1 |
| Hold cells in the layout, area | 5,213, 333 um2 | 6,182, 390 um2 (run 17) | 7,383, 471 um2 |
| Placed cells | 69,191 | 71,068 (run 17) | 73,729 |
| Power at the workload | 180.8 mW | 181.1 mW | 180.8 mW |
| Static drop VDD, VSS | 2.03%, 1.94% | 2.04%, 1.94% | 2.04%, 1.94% |

Run 11's skew and hold-cell figures come from a rebuild of commit 1cde82b
whose sign-off slack equals run 11's.

Still open, and worth knowing before you change the layout:

- Sign-off does not hold the pins. Its frozen check stopped on a start
  layout of the outline, rows and pins alone ("start.v holds no cell in
  meshlet_decoder"), so the configuration has no frozen table, and the
  floorplan check's comparison with the pin list stands in.
- The worst setup paths are limited by clock skew, not by hold cells: on
  the 100 worst, the capture clock arrives a median 36.8 ps before the
  launch clock after reconvergence, against 22.2 ps in release 1.0. The
  worst path joins two gated branches of the return crossbar, whose cells
  below their common buffer add 171 ps on the launch side against 137 ps
  on the capture side. Sign-off's clock skew figure is 47.4 ps.
- The layout has 7,383 hold cells, 1,201 more than release 1.1. The clock
  stage's lower target moved cells to the repair on global routes, whose
  estimates scatter by up to 37 ps from sign-off's. Run 28 lowered that
  repair's target too and saved 923 cells, but setup fell to +25.8 ps, and
  run 29 restored release 1.1's target at the clock stage and saved 505
  cells for 1.5 ps of setup. Neither was kept.
- The trim stage examined 39 hold cells and took off 14; the removal
  command keeps 16 others that the stage would have removed.
- A metal change on release 1.3 must redo release 1.2's patch, base digest,
  point finding, change script and configuration, which are at commit
  aaeffb9 (integration notes, section *Metal-only changes*).
- The bench cannot make a core reset, a clear and a count meet in one
  clock at the ports, because the register request is held off from the
  second reset stage. The equivalence checks cover that case, from any
  state.
- The DRC deck ran on sign-off's sample of the die's windows, and it
  leaves 105,136 markers in rules that stock blocks also break
  unjudged. LVS is a trace of the GDS's metal to the cells' pins, because
  the kit has no LVS deck, and the SRAMs are black boxes taken as their LEF
  pins.
- Timing, power and drop figures that touch the SRAMs are estimates, from
  typical-only timing views and the specification's macro power.
- The M1 and M2 rails and a few supply shapes stand up to 23 nm outside the
  outer edges. The integration notes ask the chip for a 1.08 um halo there.
- The timing models leave the 5% late derate out of their clock-to-output
  arcs, so the chip must apply it. The views check's 15 ps allowance for
  the missing port drivers is derived from the clock root's slew
  sensitivity, which covers the differences measured, but was not derived
  in full.
- The abstract's M8 and M9 cover over the supply straps has not been tried
  in a parent design.
- Three mutants survive as redundant logic, and the clock gates' test
  enable is exercised only by the scan shift test (see the verification
  document).

### RTL freeze and outline

RTL freeze is declared at commit fa0d819; from then on an RTL change needs a
reason from a report, a review or a failing test. Release 1.1 changed the RTL
once since, to take the low byte of `ID` from kept tie cells so that metal
can change it (specification, section *Layout release*). Release 1.3 takes
release 1.2's change of the counters into the RTL, and adds an assertion on
the AXI request registers that the handshake's hold exception rests on. At
50% utilization over
the L (8,264 um2 of cells at synthesis of the frozen RTL, and 10,112 um2 of
macros), the outline is a box of W = 272.16 um by H = 170.10 um,
46,294.4 um2, with the notch from (163.30, 85.05) to (272.16, 170.10).
Since the outline was frozen, the specification's limits hold it as a goal
of at most 46,294.5 um2.

## Targets and results

The figures come from run 30, the release run of release 1.3. Figures
marked *estimate* rest on the SRAMs' typical-only timing views or on power
figures that the specification gives as estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Cells | about 50,000 | 51,779 at 7 lanes at synthesis; 73,729 placed, with scan, tree, buffers, spares and fill | synthesis and sign-off |
| Outline | at most 46,294.5 um2 | 46,294.4 um2 | sign-off goal |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 0.888 ns, slack >= 0; release 1.3 at least +28.2 ps in both modes | +32.1 ps | sign-off goal (*estimate*) |
| AXI4-Lite clock | 1.776 ns, slack >= 0 | met | sign-off |
| Hold at SS and FF | slack >= 0; release 1.3 at least 8 ps | +31.9 ps at SS, +15.6 ps at FF, in both modes | sign-off goal |
| Scan shift clock | 10 ns | +6.18 ns setup, hold as above | sign-off |
| Port registers' clock arrival | within 44.4 ps of the mean at every corner | 17.9 ps at SS, 13.5 ps at FF | sign-off |
| Uncertainty, port delays, derates | 27/8 ps, locked budgets, 5% | in the constraints of both modes | sign-off and early sign-off |
| Full scan, clock gating | all flops in 32 chains | 14,215 flops (122 of them spare) in 32 chains, shift test passes; 55 clock gates | `make scan-shift`; gates counted in the final netlist |
| Utilization over the L | 50% at the start | 56.7% routed | `make check-floorplan` |
| Signal layers | M1 to M7 | M1 to M7, M8 and M9 for the grid | sign-off and `make check-floorplan` |
| SLVT share | at most 28% | 3.7% (2,988 of 80,268 cells) | `make check-floorplan` |
| Spare cells | about 1% of the cell area, every register within about 25 um of a cluster | 854 in 61 clusters, 122 um2 (1.1%), farthest register 18.8 um; none used | `make check-floorplan` |
| Pins, pin order, outline | release 1.1's | every pin equal to the list from release 1.2's final layout; abstract's pins equal to release 1.2's | `make check-floorplan` and the views |
| Release number in metal | `ID` reads the release from tie cells | 0x4D494404 on the RTL and the routed netlist | bench and `make check-floorplan` |
| Counter clear in a counting clock | restarts at that clock's count | passes on the RTL and the routed netlist | bench |
| Static IR drop | at most 3% per rail | 2.04% VDD, 1.94% VSS | sign-off (*estimate*) |
| Gather latency | at most 6, same for every bank | 6 for all 16 banks, spread 0 | bench, RTL and routed netlist |
| Throughput, strip workload | at least 0.75 triangle per lane per clock | 0.968 | bench, RTL and routed netlist |
| Power at the workload | at most release 1.2's 181.1 mW plus 1% | 180.8 mW | sign-off (*estimate*) |
| DRC, LVS, routing | clean | clean: no router marker, short or open | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under the release bars, 30 checks | `make signoff` and `--release` |

Sign-off takes each macro at its Liberty power plus the specification's
estimate (146.4 mW of the block's 180.8 mW at the workload in run 30),
more than the specification's 34 mW, so its drop figure is the higher of
the two.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs the sign-off command's bench, coverage and mutant checks on the
RTL, the four-state reset check, the synthesis bad case, synthesis,
floorplan and placement, the equivalence of the placed netlist with the
RTL, the early sign-off of the placed layout in both modes, and the
floorplan and scan checks with their bad-input cases. From a clean checkout of commit 8b6dae2 with an empty
`HOME`, `.ci/run` passed in 8.5 minutes here (CI aims at 20).

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `make place` | the L floorplan, macros, pins, grid, scan and placement |
| `make cts`, `make route`, `make trim`, `make final` | clock trees, routing, the hold-cell trim, and the final database, DEF and GDS |
| `make pin-list PIN_LIST_DEF=... PIN_LIST_RELEASE=...` | writes `flow/pins.tsv`, the pin list that the floorplan places, from a released final DEF |
| `make views` | the hand-off views of the final database (abstract, timing models and parasitics by corner, SDC of both modes, netlists, GDS), then their check against the layout |
| `make check-views-cases` | the views check on bad copies of the abstract and the slow model, each of which must fail it |
| `make pin-order PIN_ORDER_RUN=N` | the pin order table of the integration notes, from the final layout of run N |
| `make equivalence EQ_NETLIST=...` | proves a netlist equal to the RTL |
| `make bench` | the bench's twelve runs, as the sign-off command runs them |
| `make reset-x`, `make scan-shift` | four-state reset check and scan shift through every chain |
| `make check-floorplan` | utilization over the L, empty notch, pull-back from the notch edges, pin sides, pins against `flow/pins.tsv`, macros, layers, chains, spare cells against `eco/used_spares.txt`, revision ties, SLVT share |
| `make check-floorplan-cases`, `make synth-cases` | the floorplan check on fourteen bad layouts and synthesis on a bad copy of the RTL, each of which must fail |
| `make spares`, `make spare-nearest SPARE_TYPE=nand2 SPARE_AT="120 40"` | the spares by type and arm with the revision ties, and the free spares of a type nearest a point or an instance (`SPARE_NEAR=`) |
| `make readme-picture` | draws the floorplan of the final layout, with the spare clusters and any used spares, into `doc/images/layout.png` |
| `make check-clock-ports`, `make check-clock-ports-cases` | the clock stage's bound on port registers, on a stage database and on its bad case |
| `make worst-paths-cases` | the worst-path report on two bad inputs, each of which must fail it |
| `make worst-paths` | the ten worst setup paths at SS in functional mode, grouped, and the decode loop's worst path, from the final DEF and sign-off's SS parasitics (`WORST_LAYOUT`, `WORST_SPEF`) |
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
