# Meshlet index decoder

The meshlet index decoder expands compressed meshlet connectivity into
triangles for one geometry engine of a GPU. It takes 128-bit meshlet
descriptors, fetches each meshlet's code stream, byte stream and quantized
positions from the L2 as 64-byte lines, decodes seven triangles per clock
and sends them, with the positions of their new vertices, to primitive setup
over a credit-based link. It is built in ASAP7 at 1.125 GHz as one flat
block of 51,484 cells at synthesis and 20 SRAM macros in an L-shaped
outline whose notch belongs to primitive setup.

![Floorplan of release 1.2, run 23](doc/images/layout.png)

The picture is the floorplan of release 1.2's final layout in run 23: the
four connectivity buffers (CONN 0 to 3), the sixteen position banks (0 to
15), the 61 spare clusters, the spares that release 1.2 uses (red), and the
placed cells as a grey density. `make readme-picture` draws it with
`scripts/layout_picture.py` from the final DEF and `eco/used_spares.txt`.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 1cde82b | 11 | SIGNOFF PASS (29 checks), and SIGNOFF PASS under the release bars (30 checks) |
| 1.1 | 09dff14 | 17 | SIGNOFF PASS (29 checks), and SIGNOFF PASS under the release bars (30 checks) |
| 1.2 | aaeffb9 | 23 | release 1.1 rebuilt: SIGNOFF PASS (29 checks, its record rows unchanged); the metal change: SIGNOFF PASS (29 checks), and SIGNOFF PASS under the release bars (30 checks, record 19 of 19) |

A release is named by its commit. The repository holds no tags. The rest
of this README describes release 1.2.

## Release 1.2

Release 1.2 changes the block's function in the metal and via layers of
release 1.1 alone. A counter that is cleared in a clock in which it counts
now restarts at that clock's count (1 for `MESHLETS`, `BEATS` and
`CREDIT_WAIT`, 0 to 7 for `TRIANGLES`), where release 1.1 lost that
clock's events. A core reset still wins over both, and `ID` reads
0x4D494403. Every pin, the outline, every base-layer cell in its place and
the clock trees are release 1.1's.

- `rtl/`, `tb/`, `model/`, `constraints/` and `flow/` hold release 1.1,
  so that `make final` rebuilds its database. `eco/base.sha256` holds the
  digest of that database's final DEF and netlist, from a rebuild whose
  sign-off figures equal run 17's record (run 20).
- The RTL and bench change is the patch `eco/release_1_2.patch`, which
  `make eco-source` applies to a copy in `build/meshlet_decoder/eco/source/`.
  The patched RTL, synthesized by `make eco-synth`, is the golden source of
  the change's equivalence checks. Its bench has a new test that clears
  each counter in a counting clock and checks the value read exactly; it
  fails by its own check on release 1.1's RTL and routed netlist
  (`make counter-clear-1-1`).
- The change stage (`make change`, scripts in `eco/`) finds its points by
  query, times them before and after the change in both modes, and uses 13
  spares in three clusters beside the register block. It rewires the
  AO32 that selects bit 0 of each single-bit counter with one OAI21, adds
  the restart count to bits 0 to 3 of `TRIANGLES`, moves release bit 0 to
  its tie-high cell, and reroutes the changed nets with the detailed
  router.
- `signoff/meshlet_decoder_1_2.toml` signs the change off with the same
  locked limits, the patched copy's design and netlist, and a frozen table
  against release 1.1's final DEF: ports, placement, base layers, clock
  trees, pins, pin order, outline, and the M8 and M9 supply layers, with
  goals of no cell added, removed, moved or resized.

Run 23 built it from a clean checkout of commit aaeffb9 in an empty build
folder. `make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.1 and
signed it off with its own configuration (SIGNOFF PASS, 29 checks; its 17
record rows came out unchanged, digit for digit), ran the change stage and
signed the change off beside it (SIGNOFF PASS, 29 checks, the frozen check
among them), and ran both sets of own checks, all of which passed. `make
views` wrote the hand-off views from the changed database and their check
passed. The change's sign-off then ran
again on the same build with `--release`, the release bars under which
nothing may be open, and gave SIGNOFF PASS with 30 checks, its figures
compared with the record. `runs/signoff.csv` is that run's record, with
rows for both configurations, and the figures in this README come from it.
The run took 85 minutes, 52 of them for `make signoff`. Nothing is pending
in `signoff/pending`.

The LEF abstract, the pin order and both constraint files are release
1.1's, byte for byte. Take the GDS, netlists, timing models and parasitics
again (integration notes, section *Metal-only changes*).

Still open, and worth knowing before you change the layout:

- Setup at SS is +17.2 ps, below the +28.2 ps of release 1.0, and the
  clock skew is 45.3 ps, against 22.9 ps in release 1.0. The worst path, a
  crossing from `axi_clk` into the register block's read data, carries four
  hold cells of 105 ps that the crossing's hold target put at its data
  input. Three attempts in release 1.1 (runs 12, 13 and 14) did not restore
  the margin, and a metal change cannot, so both stay for the next release
  that changes the base layers.
- Release 1.1 moved 842 of the 1,571 pins against release 1.0, by up to
  66.8 um, because the pin placer assigns the side pins from the netlist,
  which the revision byte changed (run 18 could not keep release 1.0's
  pins). Release 1.2 keeps release 1.1's pins.
- The change's `TRIANGLES` inputs are now the block's second and fourth
  worst setup paths at SS (+18.95 and +28.50 ps), behind release 1.1's
  worst path. A further metal change near the register block has little
  setup to spend there.
- The change stage finds its points by tracing the gate shapes that
  synthesis gave release 1.1's counters (an AO32 fed by two OA211 enables,
  an OA21 enable for `TRIANGLES`). On another netlist it stops with the
  shape it missed rather than guess. Its router also moved 16 neighbouring
  nets, which the frozen check counts as rerouted (63 in all).
- The change's sign-off configuration lists no planted fault, so its
  faults check is not applicable; release 1.1's configuration keeps its
  fault of the four-state reset check.
- The new test sweeps a core reset over nine clock offsets around a
  counter clear, but at the ports a reset, a clear and a count cannot meet
  in one clock, because the register request is held off from the
  second reset stage. The equivalence checks cover that case, from any
  state.
- The DRC deck ran on sign-off's sample of the die's windows, and it
  leaves 105,501 markers in rules that stock blocks also break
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
can change it (specification, section *Layout release*). Release 1.2's
change of the counters is a patch in `eco/` that leaves `rtl/` as it was. At 50% utilization over
the L (8,264 um2 of cells at synthesis of the frozen RTL, and 10,112 um2 of
macros), the outline is a box of W = 272.16 um by H = 170.10 um,
46,294.4 um2, with the notch from (163.30, 85.05) to (272.16, 170.10).
Since the outline was frozen, the specification's limits hold it as a goal
of at most 46,294.5 um2.

## Targets and results

The figures come from run 23, the release run of release 1.2, on the
changed layout; where release 1.1's figure in run 17 differs, it follows in
parentheses. Figures marked *estimate* rest on the SRAMs' typical-only
timing views or on power figures that the specification gives as
estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Cells | about 50,000 | 51,484 at 7 lanes in release 1.1's synthesis, 51,519 for the patched RTL; 71,068 placed, with scan, tree, buffers, spares and fill | synthesis and sign-off |
| Outline | at most 46,294.5 um2 | 46,294.4 um2 | sign-off goal |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 0.888 ns, slack >= 0 | +17.2 ps (+17.0) | sign-off (*estimate*) |
| AXI4-Lite clock | 1.776 ns, slack >= 0 | met | sign-off |
| Hold at SS and FF | slack >= 0, aim 8 ps for a metal change | +30.4 ps at SS (+30.9), +12.8 ps at FF (+12.6), in both modes | sign-off |
| Scan shift clock | 10 ns | +6.26 ns setup, hold as above | sign-off |
| Port registers' clock arrival | within 44.4 ps of the mean at every corner | 13.0 ps at SS, 7.8 ps at FF | sign-off |
| Uncertainty, port delays, derates | 27/8 ps, locked budgets, 5% | in the constraints of both modes | sign-off and early sign-off |
| Full scan, clock gating | all flops in 32 chains | 14,215 flops (122 of them spare) in 32 chains, shift test passes; 55 clock gates | `make scan-shift`; gates counted in the final netlist |
| Utilization over the L | 50% at the start | 56.4% routed | final stage and `make check-floorplan` |
| Signal layers | M1 to M7 | M1 to M7; M8 and M9 unchanged by the change | sign-off and `make check-floorplan` |
| SLVT share | at most 28% | 3.5% (2,697 of 77,607 cells) | `make check-floorplan` |
| Spare cells | about 1% of the cell area, every register within about 25 um of a cluster | 854 in 61 clusters, 122 um2 (1.1%), farthest register 18.9 um; 13 used by release 1.2 | `make check-floorplan` |
| Metal-only change | no cell added, removed, moved or resized; pins, pin order, outline, clock trees, base layers, M8 and M9 kept | 0 cells added, removed, moved or resized, 63 nets rerouted, every kept item unchanged | sign-off's frozen check |
| Release number in metal | `ID` reads the release from tie cells | 0x4D494403 on the patched RTL and the changed netlist (0x4D494402 in release 1.1) | bench and `make check-floorplan` |
| Counter clear in a counting clock | restarts at that clock's count | passes on the patched RTL and the changed netlist, fails on release 1.1's RTL and netlist | bench and `make counter-clear-1-1` |
| Static IR drop | at most 3% per rail | 2.04% VDD, 1.94% VSS | sign-off (*estimate*) |
| Gather latency | at most 6, same for every bank | 6 for all 16 banks, spread 0 | bench, RTL and routed netlist |
| Throughput, strip workload | at least 0.75 triangle per lane per clock | 0.968 | bench, RTL and routed netlist |
| DRC, LVS, routing | clean | clean: no router marker, short or open | sign-off and the change stage |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release 1.1 and release 1.2 | `make signoff` |

Sign-off takes each macro at its Liberty power plus the specification's
estimate (146 mW of the block's 181.1 mW at the workload in both releases),
more than the specification's 34 mW, so its drop figure is the higher of
the two.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs the sign-off command's bench, coverage and mutant checks on the
RTL, the bench on release 1.2's patched RTL, the four-state reset check, the synthesis bad case, synthesis, floorplan and placement, the
equivalence of the placed netlist with the RTL, the early sign-off of the
placed layout in both modes, and the floorplan and scan checks with their
bad-input cases. From a clean checkout of commit 48ceb99 with an empty
`HOME`, `.ci/run` passed in 12 minutes here (CI aims at 20).

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `make place` | the L floorplan, macros, pins, grid, scan and placement |
| `make cts`, `make route`, `make final` | clock trees, routing, and release 1.1's final database, DEF and GDS |
| `make eco-source`, `make eco-synth` | release 1.2's patch applied to a copy of the sources, and the patched RTL's synthesis |
| `make change` | release 1.2's change stage on release 1.1's final database, after checking it against `eco/base.sha256`, with the timing of its points before and after in both modes |
| `make change-signoff`, `make change-own-checks` | release 1.2's sign-off and own checks alone |
| `make counter-clear-1-1` | the new counter test on release 1.1's RTL and routed netlist, where it must fail by its own check |
| `make base-digest` | writes `eco/base.sha256` from the rebuilt final DEF and netlist |
| `make views` | the hand-off views of release 1.2's changed database (abstract, timing models and parasitics by corner, SDC of both modes, netlists, GDS), then their check against the layout; `VIEWS_STAGE_DIR=build/meshlet_decoder/final` with another `VIEWS_DIR` gives release 1.1's |
| `make check-views-cases` | the views check on bad copies of the abstract and the slow model, each of which must fail it |
| `make pin-order PIN_ORDER_RUN=N` | the pin order table of the integration notes, from the final layout of run N |
| `make equivalence EQ_NETLIST=...` | proves a netlist equal to the RTL |
| `make bench` | the bench's twelve runs, as the sign-off command runs them |
| `make reset-x`, `make scan-shift` | four-state reset check and scan shift through every chain |
| `make check-floorplan` | utilization over the L, empty notch, pull-back from the notch edges, pins, macros, layers, chains, spare cells against `eco/used_spares.txt`, revision ties, SLVT share |
| `make check-floorplan-cases`, `make synth-cases` | the floorplan check on thirteen bad layouts and synthesis on a bad copy of the RTL, each of which must fail |
| `make spares`, `make spare-nearest SPARE_TYPE=nand2 SPARE_AT="120 40"` | the spares by type and arm with the revision ties, and the free spares of a type nearest a point or an instance (`SPARE_NEAR=`) |
| `make readme-picture` | draws the floorplan of the changed layout, with the spare clusters and the used spares, into `doc/images/layout.png` |
| `make check-clock-ports`, `make check-clock-ports-cases` | the clock stage's bound on port registers, on a stage database and on its bad case |
| `make worst-paths-cases` | the worst-path report on two bad inputs, each of which must fail it |
| `make worst-paths` | the ten worst setup paths at SS in functional mode, grouped, and the decode loop's worst path, from the final DEF and sign-off's SS parasitics (`WORST_LAYOUT`, `WORST_SPEF`) |
| `make signoff` | the whole flow from RTL to GDS and release 1.1's sign-off, beside it the change stage and release 1.2's sign-off, each compared with its rows in `runs/signoff.csv`, then both sets of own checks and the worst setup paths of both layouts |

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
