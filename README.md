# Meshlet index decoder

The meshlet index decoder expands compressed meshlet connectivity into
triangles for one geometry engine of a GPU. It takes 128-bit meshlet
descriptors, fetches each meshlet's code stream, byte stream and quantized
positions from the L2 as 64-byte lines, decodes seven triangles per clock
and sends them, with the positions of their new vertices, to primitive setup
over a credit-based link. It is built in ASAP7 at 1.125 GHz as one flat
block of about 51,000 cells and 20 SRAM macros in an L-shaped outline whose
notch belongs to primitive setup.

![Routed layout of run 4](doc/images/layout.png)

**Status: not signed off.** The RTL is frozen at commit fa0d819 and the
outline with it (see below). Two full passes reached a routed GDS, and the
whole sign-off ran on each. On run 4, the frozen RTL's layout, the bench,
coverage, mutants, gate-level runs, equivalence, the RTL check, crossings,
structure, placement, grid, macros, corners and power pass; routing, DRC
and LVS, the static drop, slew and port buffers, 17 ps of setup on one
endpoint and 2 ps of hold are open, as `signoff/pending` lists with each
figure. The bench figures come from the RTL of commit fa0d819 and from the
routed netlist of run 4; the layout figures from runs 3 and 4, as
[runs/runs.rst](runs/runs.rst) records. The flow's latest changes (port
buffers, slew margin, rows between the lower banks) are committed but not
yet run past placement.

### RTL freeze and outline

RTL freeze is declared at commit fa0d819; from then on an RTL change needs a
reason from a report, a review or a failing test. At 50% utilization over
the L (8,264 um2 of cells and 10,112 um2 of macros at synthesis), the
outline is a box of W = 272.16 um by H = 170.10 um, 46,294.4 um2, with the
notch from (163.30, 85.05) to (272.16, 170.10).

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only timing views or
on power figures that the specification gives as estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Cells | about 50,000 | 51,416 at 7 lanes | synthesis, commit fa0d819 |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 0.888 ns, slack >= 0 | -17.0 ps on 1 endpoint; outputs met | sign-off, run 4 (*estimate*) |
| AXI4-Lite clock | 1.776 ns, slack >= 0 | met | sign-off, run 4 |
| Hold at SS and FF | slack >= 0 | -2.2 ps at FF on 3 endpoints, SS met | sign-off, run 4 |
| Scan shift clock | 10 ns | setup met, hold as above | sign-off, run 4 |
| Uncertainty, port delays, derates | 27/8 ps, locked budgets, 5% | in the constraints of both modes | early sign-off, CI |
| Full scan, clock gating | all flops in 32 chains | 14,093 flops in 32 chains, shift test passes; 55 clock gates | `make scan-shift`, run 4 netlist |
| Utilization over the L | 50% at the start | 49.6% at synthesis, 56.1% routed | floorplan, run 4 |
| Signal layers | M1 to M7 | M1 to M7 | `make check-floorplan`, run 4 |
| SLVT share | at most 28% | 1.8% | `make check-floorplan`, run 4 |
| Static IR drop | at most 3% per rail | 6.39% VDD, 8.19% VSS | sign-off, run 4 (*estimate*) |
| Gather latency | at most 6, same for every bank | 6 for all 16 banks, spread 0 | bench, RTL and routed netlists of runs 3 and 4 |
| Throughput, strip workload | at least 0.75 triangle per lane per clock | 0.968 | bench, RTL and routed netlists of runs 3 and 4 |
| DRC, LVS, routing | clean | open: 2,718 router markers, 103 shorts, 5 opens | sign-off, run 4 |
| Sign-off | SIGNOFF PASS | not reached | `signoff/pending` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs the sign-off command's bench and mutant checks on the RTL, the
four-state reset check, synthesis, floorplan and placement, the
equivalence of the placed netlist with the RTL, the early sign-off of the
placed layout in both modes, and the floorplan and scan checks with their
bad-input cases.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `make place` | the L floorplan, macros, pins, grid, scan and placement |
| `make cts`, `make route`, `make final` | clock trees, routing, and the final database, DEF and GDS |
| `make equivalence EQ_NETLIST=...` | proves a netlist equal to the RTL |
| `make bench` | the bench's twelve runs, as the sign-off command runs them |
| `make reset-x`, `make scan-shift` | four-state reset check and scan shift through every chain |
| `make check-floorplan` | utilization over the L, empty notch, pins, macros, layers, chains |
| `make signoff` | the whole flow from RTL to GDS, then the full sign-off and the own checks |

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
| [doc/integration.rst](doc/integration.rst) | outline, pins, clocks, resets and rules for the neighbours |
| [doc/verification.rst](doc/verification.rst) | bench runs, figures, coverage, mutants and own checks |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each |
| [signoff/pending](signoff/pending) | every open sign-off item with its figure |
