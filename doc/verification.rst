Verification
============

The block is verified by a self-checking bench written from the
specification, against a reference model (``model/meshlet_model_pkg.sv``)
that decodes each meshlet and predicts every beat: the triangles of each
lane, the positions that each beat carries, ``tri_last`` and the ``ERROR``
bits. The bench checks every beat and every register read against the
model, and the link's rules on every clock (fields zero outside their
masks and while ``tri_valid`` is low, at most 12 beats held by primitive
setup). The bench (``tb/``) and the model (``model/``) are locked files,
equal to those of the specification, and the bench's list of open items
(``tb/pending``) is empty. The RTL holds release 1.2's counter change.

Runs
----

The bench has twelve runs, named by their plusargs. In run 40, at 833 ps,
all twelve
passed on the RTL in the sign-off command's bench check (16 of 16 items),
and on the synthesized and routed netlists in its gate-level check (24 of
24 items), each from three random start states and from all ones.

=================== ==========================================================
Run                 What it drives and checks
=================== ==========================================================
``workload``        64 strip meshlets (16 x 8 grid, 7 strips of 30 triangles,
                    vertices in first-use order), L2 latency 100 clocks then
                    a line per clock, a credit per clock; throughput figure
``gather_latency``  one-triangle meshlets covering every bank, block idle;
                    latency of each bank and its spread
``core_reset``      core reset alone in mid-traffic, with a register access
                    pending across the domains, an AXI write in the clock the
                    reset is first sampled, and a descriptor offered from the
                    first clock after it
``axi_reset``       AXI reset alone in mid-traffic; core traffic undisturbed,
                    no false register access, AXI accepted at the stated clock
``idle_reset``      a core reset while each unit is idle in turn
``conflicts``       restarts whose new vertices share a bank, in lane 0 and in
                    the last lane, conflicts across lanes, and restart
                    (0, 16, 1) followed by a triangle that adds vertex 2
``credits``         credits withheld, returned late and with idle gaps
``codes``           every code, and a restart in every lane
``slot_reuse``      a slot freed and refilled while credits are withheld for
                    300 clocks with a meshlet's last group in the issue queue
``random``          random meshlets and out-of-order L2 returns with random
                    latency
``malformed``       each case of the specification's malformed-input table,
                    with its ``ERROR`` bit
``registers``       every register, strobes, W1C, counter clears, unaligned
                    and unmapped addresses (every neighbour address of each
                    register), simultaneous read and write, 64 accesses
                    offered in the clock after the last response, and then
                    the counter-clear test
=================== ==========================================================

Counter clears
~~~~~~~~~~~~~~

The counter-clear test checks release 1.2's change, which release 1.3 holds
in its RTL. It runs at the end of the ``registers`` run, and alone with
``+test=counter_clear``. While short meshlets flow, it clears
``MESHLETS``, ``TRIANGLES`` and ``BEATS`` by AXI writes, reads each one
back at once, and compares the value exactly with what the beats seen on
``tri_valid`` give, counted from the clock of the clear to the read. It finds both clocks from the edges that accept the
write and the read, by the register access interval in the interface's
cycle counts. The test clears until three clears of ``MESHLETS`` and three
of ``BEATS`` have met a count, and until clears of ``TRIANGLES`` have met
beats of every triangle count from 1 to 7, so that each bit of the restart
value is checked. It fails after 300 clears that do not get there. The L2
model's latency is spread over 5 to 8 clocks in this test, because beats
otherwise fall into step with the AXI clock and never meet a clear.
``CREDIT_WAIT`` is cleared three times during a credit stall, in which it
counts every clock.

The test then starts a core reset at nine offsets around a clear of each
counter in traffic (in a stall for ``CREDIT_WAIT``), with ``rst_n`` first
sampled low from four clocks before the edge that accepts the write to four
clocks after it. The clock in which the block's reset meets the clear cannot
be seen at the ports, so the sweep covers every offset near it. In every
case the four counters must read 0 after the reset, and the write must be
answered with SLVERR if it was accepted at or after the first edge that
samples ``rst_n`` low, and with OKAY otherwise.

On release 1.1's RTL the test fails, as it must. In release 1.2's work
(run 23), the test run alone (``+test=counter_clear``) failed on release
1.1's RTL and on its routed netlist with::

    BENCH FAIL: MESHLETS reads 0x00000001 after a clear in a counting clock, expected 0x00000002 (write taken at cycle 148, read at 156)

On release 1.5's RTL all twelve runs pass, the ``registers`` run with this
test among them (run 40).

Request registers
~~~~~~~~~~~~~~~~~

An assertion in the AXI slave (``rtl/axi_lite_slave.sv``) checks in every
bench run that the request's address, write flag, write data and strobes
stay unchanged while the request or its acknowledge is high. Otherwise it
fails with ``request address or data changed during an access``. This is
the premise of the hold exception on these 47 registers in both modes'
constraints (the integration notes, section *Constraints*).

Register access interval
~~~~~~~~~~~~~~~~~~~~~~~~

A register write takes effect at the first ``clk`` edge after the core
side accepts it (specification, section *Register crossing*), and
the locked bench reads the counters only within a window. Assertions in
``rtl/control_registers.sv`` therefore check, in every bench run, that
each write to ``CONTROL``, ``ERROR``, ``SCRATCH`` or a counter shows its
value at the next ``clk`` edge, a counter restarting at that clock's
count. A stage added on the access path fails them with ``register write
to TRIANGLES did not take effect in the clock after its access`` (or the
register's own name). The planted fault ``register_write_late`` delays the
``TRIANGLES`` clear by a clock. It failed the ``registers`` run so in the
simulator, and the ``axi_reset`` run, the first to fail, in sign-off's
faults check in run 40.

Gated macro clocks
~~~~~~~~~~~~~~~~~~

Each SRAM wrapper (``rtl/sram_1r1w_128x64.sv``, ``rtl/sram_sp_256x128.sv``)
checks its gated clocks both ways in every bench run. A rising edge of a
gated clock must come with the port's enable, the core reset or the test
enable standing just before it, or the run fails with ``position bank read
clock pulsed without an access`` (or the write clock's or the connectivity
macro's message). A clock whose enable stood must show its pulse in the
high phase that follows, or the run fails with ``... missed an access``.
Unknown enables before reset has acted are not judged there, and are left
to the four-state reset check. A gate held open fails the first check and
a gate held shut the second: both were tried by editing the wrapper, and
both failed the bench with their messages. The first is the planted fault
``bank_read_gate_open`` below.

``make access-count`` counts, on the RTL in the ``workload`` run, the clocks
in which each macro port is accessed and the rising edges of its gated
clock. In 2,323 clocks of 0.888 ns every bank port is accessed in 512, and
every connectivity macro in 640, and each gated clock rises in those clocks
and in the 13 clocks of reset (run 31).

Figures
-------

=============================== ============ ==============================
Figure                          Value        Run
=============================== ============ ==============================
triangles per lane per clock    0.968        ``workload``, RTL and routed
                                             netlist of run 40
gather latency, worst bank      6 clocks     ``gather_latency``, RTL and
                                             routed netlist of run 40
gather latency spread           0 clocks     same
=============================== ============ ==============================

Coverage and mutants
--------------------

The sign-off command's coverage check measured 100% of lines (943 of 943)
and 100% of branches (254 of 254) over the twelve runs in run 17, against
its floor of 90% for each. It does not count three points in constant
functions or in code that constants switch off. It read 100% of lines and
of branches again on release 1.2's sources in run 23, on release 1.3's RTL
in run 30, on release 1.4's in run 36 and on release 1.5's in run 40 (943
and 254 points). ``make ci`` runs this
check with the bench and mutant checks, and it passed in runs 7 and 8.

In run 17 the sign-off command's mutant check caught 29 of the 30 mutants
drawn over all modules (at least 85% must be caught) and 18 of the 20 drawn
from control logic (at least 70%), and the same counts on release 1.2's
sources in run 23 and on release 1.3's RTL in run 30. The same three as in
run 11 survived in runs 17 and 30. On release 1.4's RTL in run 36 it
caught 28 of 30 and 19 of 20: the new wrappers changed the draw, the
prefetch term below was not drawn, and a clock gate held open (below)
joined the other two survivors. On release 1.5's RTL in run 40 it caught
29 of 30 and 19 of 20 with the extra bench in all twelve runs, and 28 of
30 and 19 of 20 with the locked bench alone, which is what binds at a
release. Each survivor was examined:

- The AXI slave's wait for the core's acknowledge to fall (``settle_q``)
  stuck at 0. With ``axi_clk`` at half of ``clk`` and in phase, the
  acknowledge has always fallen half an AXI clock after the request falls,
  so this wait never decides anything under the specified clocking. It
  guards against a faster AXI clock, which the specification does not
  allow. No bench run can catch it.
- The duplicate-byte compare of the issue stage with byte 0 taken as always
  valid. Lane 0 of every group is valid, and when its byte is not a new
  index it names a vertex of the previous triangle, which the meshlet's
  seen map already holds, so the compare cannot change which vertices are
  new. No bench run can catch it.
- A term of the decoder's prefetch bookkeeping (``!read_ahead``) stuck at 1.
  The condition it guards cannot arise: the next code line is read only
  after the byte-line reads of the current meshlet have caught up, which
  rules out the state in which the term matters. No bench run can catch it.

These are left as redundant logic in the RTL and listed here as a known
weakness of the bench's reach. The RTL was not changed to remove them.

The mutant check simulates the RTL flat and without its assertions, so a
macro clock gate held open changes no output there. An extra bench
(``[[extra_bench]]`` in the configuration) therefore runs all twelve runs
of the locked bench with ``tests/macro_gates/macro_gate_check.sv``, which
binds a check into every instance of the two macro models (32 bank ports
and 4 connectivity macros). From the fourth clock on, each gated clock
must rise at the clock edge when its port's enable, the core reset
(``rst_n`` delayed by the three synchronizer stages) or ``scan_en`` stood
before the edge, and must stay low otherwise. The synchronizer has no
asynchronous set, so the modelled reset also rises three edges after
``rst_n`` falls in traffic. The check holds in all twelve runs, the core
resets of ``core_reset``, ``idle_reset`` and ``registers`` included. Only
the ``workload`` run requires every port to be accessed, and every run
fails if the number of checked ports is not 36. A gate held open and a
gate held shut, edited into a copy of the wrappers without their
assertions, each fail it.

You can take this check as the form for the locked bench itself. It is
bound into the macro models and reads only their pins and the bench's
clock, resets and ``scan_en``, so it joins the bench as one more file and
changes none of the bench's own files.

With the extra bench in all twelve runs, sign-off's mutant check caught
29 of 30 mutants over all modules and 19 of 20 in control logic, as with
the ``workload`` run alone, against 28 and 19 for the locked bench alone,
which misses the read gate of bank 8 held open. The duplicate-byte compare
and ``settle_q`` survive, and coverage stays at 943 of 943 lines and 254
of 254 branches (sign-off's coverage and mutants checks, commit 2b1109b
with the extra bench's twelve runs). Note that
the sign-off command does not count extra benches at a release, so a
release's mutant figures are those of the locked bench alone. The
gate-level check runs the locked bench only.

The ``registers`` run writes every unmapped neighbour address of each
register and checks that all registers keep their values, so that a stuck
address bit in the ``SCRATCH`` write decode is caught.

Identifier
----------

The bench expects ``ID`` to read ``ID_VALUE`` and compares each read of it
in full. ``ID_VALUE`` is 0x4D494406 in release 1.5 and 0x4D494407 on the
main line, whose release 1.6 has not been made (0x4D494405 in release 1.4, 0x4D494404 in release 1.3, 0x4D494403 in
release 1.2 and 0x4D494402 in release 1.1). Every run ends by reading all the
registers, ``ID`` among them. The ``registers`` run also reads it at reset,
after a write that it must ignore and among the 64 chained accesses, and
checks that it keeps its value through the writes to its unmapped
neighbours. ``core_reset`` reads it across a core reset, ``axi_reset`` after
an AXI reset, and ``idle_reset`` with the reset values after each reset.

On the RTL the low byte is the register block's ``REVISION`` value, so the
RTL runs check the value that the RTL selects. On a netlist it comes from
whichever tie cell of each pair is wired to the read data, so only the
netlist runs test the layout's ties. The sign-off command's gate-level
check runs the bench on the routed netlist (see Runs), and ``make
bench-netlist`` runs ``gather_latency``, ``workload`` and ``registers`` on
it in four states, as ``NETLIST_BENCH_RUNS`` names them. The floorplan
check reads the same byte from the layout's ties without simulation (see
below).

Own checks
----------

=================== ===========================================================
Check               Result
=================== ===========================================================
``reset-x``         no control output unknown after reset, RTL, four states
``scan-shift``      all 32 chains shift intact on the routed netlist (14,215
                    flops in run 17, 14,093 functional and 122 spare
                    flops, in 31 chains on ``clk`` and one on ``axi_clk``);
                    a broken chain fails it
``check-floorplan`` 13 items: outline, utilization over the L, empty notch,
                    metal pulled back from the notch edges, keep-outs, pin
                    sides, the pin list, macro orientation, routing layers,
                    chains, spare cells, revision ties and the SLVT share.
                    13 of 13 passed in run 40. Each of fourteen bad layouts
                    fails it
``bench-netlist``   ``gather_latency`` (6 for every bank, spread 0),
                    ``workload`` (0.968) and ``registers`` on the routed
                    netlist, the runs that ``NETLIST_BENCH_RUNS`` names. All
                    three passed in run 40, at 833 ps, with these figures
``reset-x`` netlist the same reset check on the routed netlist of run 40
=================== ===========================================================

Release 1.2's own checks of its change (``make change-own-checks``, with
``make counter-clear-1-1``) ran on release 1.2's changed layout and passed
in runs 22 and 23. Their rules are at commit aaeffb9, since the repository
now builds release 1.5 alone.

``make signoff`` runs all of them after the sign-off command, and every one
passed in run 40, as in runs 9, 11, 17, 27, 30 and 36 (run 10 stopped before its
own checks ran). Runs 9 and 11 predate release 1.1, so they had no spare or
revision items and no ``registers`` run on the netlist. ``make signoff`` then
reports the ten worst setup paths at SS, each position bank's worst paths
and each macro clock gate's enable slack (``make worst-paths``), whose three
bad inputs each fail it.

Planted faults
~~~~~~~~~~~~~~

The sign-off command's faults check applies each planted fault that the
configuration names (``[[fault]]`` in ``signoff/meshlet_decoder.toml``),
runs the fault's check, and passes only if that check fails with the
fault's message. It caught 4 of 4 faults in the release run of release
1.5 (run 40):

.. list-table::
   :header-rows: 1

   * - Fault
     - Edit
     - Check
     - Message it must fail with
   * - ``bvalid_reset_lost``
     - the AXI write response valid loses its reset
     - ``make reset-x``
     - ``unknown control output``
   * - ``request_reloaded``
     - the request register reloaded while its request is pending
     - the bench
     - ``request address or data changed during an access``
   * - ``bank_read_gate_open``
     - the position banks' read clock gate held open
     - the bench
     - ``position bank read clock pulsed without an access``
   * - ``register_write_late``
     - a clear of ``TRIANGLES`` taking effect a clock late
     - the bench
     - ``did not take effect in the clock after its access``

Spares and revision ties
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan check's ``spares`` item counts the spare cells by type against
the mix, 14 cells and a tie-low cell in each of the 61 clusters (854 spares
in all), and reports how many of each type are free once the spares in
``eco/used_spares.txt`` are taken out. A name in that list must be a spare
of the layout, listed once. Each free spare must be fixed in its cluster,
which lies on two adjacent rows. A free gate must have all its inputs on its
cluster's tie net and drive nothing. A free spare flop must have its data
input on the tie net, its clock from ``clk`` and its scan enable from
``scan_en`` through buffers and inverters only, and its output may reach
only scan inputs and ``scan_out``. The item also reports the functional
register farthest from a cluster's centre and fails if it lies more than
25 um away.

The ``revision`` item checks that each of the eight bits has one tie-high
and one tie-low cell, fixed and abutting in one row, and that exactly one
of them drives loads. It prints the byte that they give (0x02 in release
1.1, 0x03 on release 1.2's changed layout, 0x04 in release 1.3 in run 30,
0x05 in release 1.4 in run 36, 0x06 in release 1.5 in run 40, 0x07 on
the main line in run 44).

The ``pin-list`` item compares every signal pin of the layout with
``flow/pins.tsv``, the list that the floorplan writes the pins from, by
layer and box in database units. It fails, naming the port, on a pin that
differs, a port that the list lacks or a listed port that the layout
lacks.

``make check-floorplan-cases`` runs the check on copies of the placed
layout, each edited by one of the fourteen cases in
``tests/cases/floorplan_*``, and passes only if each fails with its own
message. Eight of them put a cell, a strap or a rail in or against the
notch, open its cover on M5, move a pin, turn a macro, cut a chain or raise
the SLVT share. ``make synth-cases`` synthesizes an edited copy of the RTL
and passes only if synthesis stops with the case's message. ``make ci`` runs
both, the floorplan cases on its placed layout. The cases added in
releases 1.1 and 1.3 are:

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Message it must fail with
   * - ``floorplan_spare_driven``
     - input A of ``spare_c20_nand2_0`` moved from the tie net to a
       functional net
     - ``spare_c20_nand2_0/A is on net ..., not on its tie net
       spare_c20_tie``
   * - ``floorplan_spare_missing``
     - ``spare_c12_xor2_0`` deleted
     - ``spare_c12_xor2_0 is missing``
   * - ``floorplan_spare_moved``
     - ``spare_c40_buf_0`` moved 10.044 um to the right
     - ``spare_c40 spans ... um, over ... spare_c40_buf_0 farthest out``
   * - ``floorplan_spare_read``
     - output Y of ``spare_c30_inv_0`` wired to an input of a functional
       gate
     - ``spare_c30_inv_0/Y is read by ...``
   * - ``floorplan_revision_split``
     - the tie-low cell of one revision bit moved 5.4 um away from its
       partner
     - ``the tie cells of bit N do not abut``
   * - ``floorplan_pin_listed``
     - ``axi_rst_n`` made 1 nm taller than the list has it
     - ``port axi_rst_n has {{M7 149248 0 149280 70}}, the list has ...``
   * - ``synth_revision_renamed``
     - every revision bit's tie-low cell renamed from ``u_tie_low`` to
       ``u_tie_zero`` in the RTL
     - ``synth: expected 16 revision tie cells, found 8``

Three more checks run inside the flow and the views:

- The floorplan stage stops, naming the port, on any pin whose box, layer
  or port differs from ``flow/pins.tsv``.
- The clock-tree stage stops when a register on a port path has its clock
  more than 34 ps from its clock's mean arrival at SS or FF, as the stage
  reads it on global routes. ``make check-clock-ports`` runs the same check
  on a stage database, and its bad case, a port register clocked straight
  from the ``clk`` pin, fails it (``make check-clock-ports-cases``).
- ``make views`` ends with the views check, which compares the abstract,
  netlists and timing models with the final layout (see the integration
  notes). Its three bad copies (a pin moved, an arc cut, a hole in the
  abstract's cover) each fail it (``make check-views-cases``).

The clock gates' test enable is ``scan_en``, which every bench run holds at
0, so their test path is exercised only by the scan shift test.
