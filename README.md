# Meshlet index decoder

The meshlet index decoder expands compressed meshlet connectivity into
triangles for one geometry engine of a GPU. It takes 128-bit meshlet
descriptors, fetches each meshlet's code stream, byte stream and quantized
positions from the L2 as 64-byte lines, decodes seven triangles per clock
and sends them, with the positions of their new vertices, to primitive setup
over a credit-based link. It is built in ASAP7 at 1.125 GHz as one flat
block of 51,484 cells at synthesis and 20 SRAM macros in an L-shaped
outline whose notch belongs to primitive setup.

![Routed layout of release 1.1, run 17](doc/images/layout.png)

The picture is the final layout of run 17, drawn by the final stage
(`flow/image.tcl`) and copied here by `make readme-picture`.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 1cde82b | 11 | SIGNOFF PASS (29 checks), and SIGNOFF PASS under the release bars (30 checks) |
| 1.1 | 09dff14 | 17 | SIGNOFF PASS (29 checks), and SIGNOFF PASS under the release bars (30 checks) |

A release is named by its commit. The repository holds no tags. The rest
of this README describes release 1.1.

## Release 1.1

Release 1.1 readies the block for a later release that changes its
function in the metal and via layers alone. Against release 1.0 it adds:

- 854 spare cells in 61 clusters over both arms of the L (two NAND2, two
  NOR2, three inverters, an AOI21, an OAI21, an AO22, an XOR2, a strong
  buffer and two scan flops each, held by a tie-low cell), 122 um2 or
  1.1% of the cell area. Every functional register lies within
  18.9 um of a cluster's centre, against the aim of 25 um.
- A release number that metal can change: the low byte of `ID` comes from
  eight kept tie-high and tie-low pairs beside the register block's read
  path, and reads 0x02, so `ID` reads 0x4D494402.
- Hold targets set for each path group from what the flow reads above
  sign-off, so that a metal change starts from at least 8 ps of hold at FF
  and SS. The final stage also reports scan shift hold.
- Clock cells kept over the M5 straps, and the macros' clock buffers
  spread over rows, which brought the static drop back under the limit
  (run 15 failed it with 3.31% on VSS).

Run 17 built it from a clean checkout of commit 09dff14 in an empty build
folder with `make signoff SIGNOFF_FLAGS=--record` and `make views`. The
sign-off command gave SIGNOFF PASS (29 checks passed, with the outline goal
of at most 46,294.5 um2 among the goals), every own check passed (the
floorplan check's spare and revision items among them), and the views
check passed. The sign-off command then ran again on the same build with
`--release`, the release bars under which nothing may be open, and gave
SIGNOFF PASS with 30 checks, its figures compared with the record among
them. `runs/signoff.csv` is that run's record, and the
figures in this README, the floorplan note's bank table, the pin order and
the integration notes come from it. The run's record, with its figures
against run 11, is in `runs/`. Nothing is pending in `signoff/pending`.

`make views` writes the hand-off set into `build/meshlet_decoder/views/`
from the final database: the merged GDS, the LEF abstract, timing models
and parasitics for SS, TT and FF, the netlist with and without supplies,
and the constraints of the functional and scan shift modes. The
integration notes (*Meshlet index decoder integration notes*) say how
chip integration uses each of them, and how to make a metal-only change.

Still open, and worth knowing before you change the layout:

- Setup at SS is +17.0 ps, below the +28.2 ps of release 1.0. The worst
  path, a crossing from `axi_clk` into the register block's read data,
  carries four hold cells of 105 ps that the crossing's hold target put at
  its data input. In runs 12 and 14 the worst paths were the issue unit's
  index registers, behind hold cells of 118 to 141 ps from the clock
  stage. Three attempts to keep the margin (runs 12, 13 and 14: targets per
  path group, a setup guard during hold repair, a lower target in the
  clock stage) did not restore it.
- Release 1.1 moves 842 of the 1,571 pins against release 1.0, by up to
  66.8 um, because the pin placer assigns the side pins from the netlist,
  which the revision byte changed. Take release 1.1's abstract and pin
  order. Run 18 placed release 1.0's pins from a list, and its clock stage
  then stopped with the output unit's port registers 40 to 45 ps from the
  clock's mean (limit 34 ps), so that was not pursued for this release. A
  metal-only release keeps every pin.
- The DRC deck ran on sign-off's sample of the die's windows, and it
  leaves 105,486 markers in rules that stock blocks also break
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
  sensitivity, which covers the 7.83 ps measured in run 17 but was not
  derived in full.
- The abstract's M8 and M9 cover over the supply straps has not been tried
  in a parent design.
- No metal-only change has been released. Two trials on run 17's final
  database (run 19), one revision bit moved to its tie-high cell and two
  spare inverters put into a register's data input, passed sign-off's
  frozen and routing checks, the floorplan check with the inverters listed
  as used, and the bench on their netlists. The rest of sign-off was not
  run on them.
- Three mutants survive as redundant logic, and the clock gates' test
  enable is exercised only by the scan shift test (see the verification
  document).

### RTL freeze and outline

RTL freeze is declared at commit fa0d819; from then on an RTL change needs a
reason from a report, a review or a failing test. Release 1.1 changed the RTL
once since, to take the low byte of `ID` from kept tie cells so that metal
can change it (specification, section *Layout release*). At 50% utilization over
the L (8,264 um2 of cells at synthesis of the frozen RTL, and 10,112 um2 of
macros), the outline is a box of W = 272.16 um by H = 170.10 um,
46,294.4 um2, with the notch from (163.30, 85.05) to (272.16, 170.10).
Since the outline was frozen, the specification's limits hold it as a goal
of at most 46,294.5 um2.

## Targets and results

The figures come from run 17, the release run of release 1.1. Figures
marked *estimate* rest on the SRAMs' typical-only timing views or on power figures that the
specification gives as estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Cells | about 50,000 | 51,484 at 7 lanes (71,068 placed, with scan, tree, buffers, spares and fill) | synthesis and sign-off |
| Outline | at most 46,294.5 um2 | 46,294.4 um2 | sign-off goal |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 0.888 ns, slack >= 0 | +17.0 ps | sign-off (*estimate*) |
| AXI4-Lite clock | 1.776 ns, slack >= 0 | met | sign-off |
| Hold at SS and FF | slack >= 0, aim 8 ps for a metal change | +30.9 ps at SS, +12.6 ps at FF, in both modes | sign-off |
| Scan shift clock | 10 ns | +6.26 ns setup, hold as above, and +14.1 ps hold in the final stage | sign-off and the final stage |
| Port registers' clock arrival | within 44.4 ps of the mean at every corner | 13.0 ps at SS, 7.8 ps at FF | sign-off |
| Uncertainty, port delays, derates | 27/8 ps, locked budgets, 5% | in the constraints of both modes | sign-off and early sign-off |
| Full scan, clock gating | all flops in 32 chains | 14,215 flops (122 of them spare) in 32 chains, shift test passes; 55 clock gates | `make scan-shift`; gates counted in the final netlist |
| Utilization over the L | 50% at the start | 56.4% routed | final stage and `make check-floorplan` |
| Signal layers | M1 to M7 | M1 to M7 | sign-off and `make check-floorplan` |
| SLVT share | at most 28% | 3.5% (2,697 of 77,607 cells) | `make check-floorplan` |
| Spare cells | about 1% of the cell area, every register within about 25 um of a cluster | 854 in 61 clusters, 122 um2 (1.1%), farthest register 18.9 um | `make check-floorplan` |
| Release number in metal | `ID` reads 0x4D494402 from tie cells | 0x4D494402 on the RTL and the routed netlist, ties found in the layout | bench and `make check-floorplan` |
| Static IR drop | at most 3% per rail | 2.04% VDD, 1.94% VSS | sign-off (*estimate*) |
| Gather latency | at most 6, same for every bank | 6 for all 16 banks, spread 0 | bench, RTL and routed netlist |
| Throughput, strip workload | at least 0.75 triangle per lane per clock | 0.968 | bench, RTL and routed netlist |
| DRC, LVS, routing | clean | clean: no router marker, short or open, and an empty DRC report from the final stage | sign-off and the final stage |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `make signoff` |

Sign-off takes each macro at its Liberty power plus the specification's
estimate (146 mW of the block's 181.1 mW at the workload),
more than the specification's 34 mW, so its drop figure is the higher of
the two.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs the sign-off command's bench, coverage and mutant checks on the
RTL, the four-state reset check, the synthesis bad case, synthesis, floorplan and placement, the
equivalence of the placed netlist with the RTL, the early sign-off of the
placed layout in both modes, and the floorplan and scan checks with their
bad-input cases.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `make place` | the L floorplan, macros, pins, grid, scan and placement |
| `make cts`, `make route`, `make final` | clock trees, routing, and the final database, DEF and GDS |
| `make views` | the hand-off views of the final database (abstract, timing models and parasitics by corner, SDC of both modes, netlists, GDS), then their check against the layout |
| `make check-views-cases` | the views check on bad copies of the abstract and the slow model, each of which must fail it |
| `make pin-order PIN_ORDER_RUN=N` | the pin order table of the integration notes, from the final layout of run N |
| `make equivalence EQ_NETLIST=...` | proves a netlist equal to the RTL |
| `make bench` | the bench's twelve runs, as the sign-off command runs them |
| `make reset-x`, `make scan-shift` | four-state reset check and scan shift through every chain |
| `make check-floorplan` | utilization over the L, empty notch, pull-back from the notch edges, pins, macros, layers, chains, spare cells against `eco/used_spares.txt`, revision ties, SLVT share |
| `make check-floorplan-cases`, `make synth-cases` | the floorplan check on thirteen bad layouts and synthesis on a bad copy of the RTL, each of which must fail |
| `make spares`, `make spare-nearest SPARE_TYPE=nand2 SPARE_AT="120 40"` | the spares by type and arm with the revision ties, and the free spares of a type nearest a point or an instance (`SPARE_NEAR=`) |
| `make readme-picture` | copies the final stage's small layout picture to `doc/images/layout.png` |
| `make check-clock-ports`, `make check-clock-ports-cases` | the clock stage's bound on port registers, on a stage database and on its bad case |
| `make worst-paths-cases` | the worst-path report on two bad inputs, each of which must fail it |
| `make worst-paths` | the ten worst setup paths at SS in functional mode, grouped, and the decode loop's worst path, from the final DEF and sign-off's SS parasitics (`WORST_LAYOUT`, `WORST_SPEF`) |
| `make signoff` | the whole flow from RTL to GDS, then the full sign-off, compared with `runs/signoff.csv`, the own checks and the worst setup paths |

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
| [signoff/pending](signoff/pending) | every open sign-off item with its figure |
