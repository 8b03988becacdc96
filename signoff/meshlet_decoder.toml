# Meshlet index decoder: sign-off configuration
include = "signoff/meshlet_decoder.limits.toml"
design = "design.json"
patience = 3

# axi_clk is clk divided by two outside the block, from the same root
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/meshlet_decoder/synth/meshlet_decoder.v"
def = "build/meshlet_decoder/final/meshlet_decoder.def"
gds = "build/meshlet_decoder/final/meshlet_decoder.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# the locked bench again, with every macro clock gate checked from the macro models' pins, since
# the mutant runs simulate the flat RTL without the wrappers' assertions
[[extra_bench]]
top = "meshlet_decoder_tb"
files = [
  "tb/models/fakeram_256x128.v",
  "tb/models/fakeregfile_128x64.v",
  "model/meshlet_model_pkg.sv",
  "tb/meshlet_bench_pkg.sv",
  "tb/l2_model.sv",
  "tb/primitive_setup_model.sv",
  "tb/axi_lite_master.sv",
  "tb/descriptor_driver.sv",
  "tb/meshlet_decoder_tb.sv",
  "tests/macro_gates/macro_gate_check.sv",
]
inc = []
plusargs = [
  "+test=workload",
  "+test=gather_latency",
  "+test=core_reset",
  "+test=axi_reset",
  "+test=idle_reset",
  "+test=conflicts",
  "+test=credits",
  "+test=codes",
  "+test=slot_reuse",
  "+test=random +seed=1",
  "+test=malformed",
  "+test=registers",
]
timescale = "1ns/1ps"

# release 1.5 is the 1.2 GHz grade, whose own margin is the uncertainty; shift keeps release 1.0's
# setup margin at SS, and every mode 8 ps of hold
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0282

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# release 1.4 gates every macro clock by its access, and draws at most 140 mW at the workload
[[goal]]
figure = "power_mw"
max = 140.0

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled only by its own reset synchronizer"

# power feed points: one pair of VDD and VSS bumps every 50 um on M9, each feeding the straps
# under its 16 um pad; copied from power_sources.toml, which the flow's final stage writes
[power]
sources.VDD = [["M9", 29.000, 17.000], ["M9", 29.000, 21.000], ["M9", 29.000, 25.000], ["M9", 29.000, 29.000], ["M9", 29.000, 33.000], ["M9", 21.000, 17.000], ["M9", 21.000, 21.000], ["M9", 21.000, 25.000], ["M9", 21.000, 29.000], ["M9", 21.000, 33.000], ["M9", 77.000, 17.000], ["M9", 77.000, 21.000], ["M9", 77.000, 25.000], ["M9", 77.000, 29.000], ["M9", 77.000, 33.000], ["M9", 69.000, 17.000], ["M9", 69.000, 21.000], ["M9", 69.000, 25.000], ["M9", 69.000, 29.000], ["M9", 69.000, 33.000], ["M9", 133.000, 17.000], ["M9", 133.000, 21.000], ["M9", 133.000, 25.000], ["M9", 133.000, 29.000], ["M9", 133.000, 33.000], ["M9", 125.000, 17.000], ["M9", 125.000, 21.000], ["M9", 125.000, 25.000], ["M9", 125.000, 29.000], ["M9", 125.000, 33.000], ["M9", 117.000, 17.000], ["M9", 117.000, 21.000], ["M9", 117.000, 25.000], ["M9", 117.000, 29.000], ["M9", 117.000, 33.000], ["M9", 181.000, 17.000], ["M9", 181.000, 21.000], ["M9", 181.000, 25.000], ["M9", 181.000, 29.000], ["M9", 181.000, 33.000], ["M9", 173.000, 17.000], ["M9", 173.000, 21.000], ["M9", 173.000, 25.000], ["M9", 173.000, 29.000], ["M9", 173.000, 33.000], ["M9", 229.000, 17.000], ["M9", 229.000, 21.000], ["M9", 229.000, 25.000], ["M9", 229.000, 29.000], ["M9", 229.000, 33.000], ["M9", 221.000, 17.000], ["M9", 221.000, 21.000], ["M9", 221.000, 25.000], ["M9", 221.000, 29.000], ["M9", 221.000, 33.000], ["M9", 29.000, 67.000], ["M9", 29.000, 71.000], ["M9", 29.000, 75.000], ["M9", 29.000, 79.000], ["M9", 29.000, 83.000], ["M9", 21.000, 67.000], ["M9", 21.000, 71.000], ["M9", 21.000, 75.000], ["M9", 21.000, 79.000], ["M9", 21.000, 83.000], ["M9", 77.000, 67.000], ["M9", 77.000, 71.000], ["M9", 77.000, 75.000], ["M9", 77.000, 79.000], ["M9", 77.000, 83.000], ["M9", 69.000, 67.000], ["M9", 69.000, 71.000], ["M9", 69.000, 75.000], ["M9", 69.000, 79.000], ["M9", 69.000, 83.000], ["M9", 133.000, 67.000], ["M9", 133.000, 71.000], ["M9", 133.000, 75.000], ["M9", 133.000, 79.000], ["M9", 133.000, 83.000], ["M9", 125.000, 67.000], ["M9", 125.000, 71.000], ["M9", 125.000, 75.000], ["M9", 125.000, 79.000], ["M9", 125.000, 83.000], ["M9", 117.000, 67.000], ["M9", 117.000, 71.000], ["M9", 117.000, 75.000], ["M9", 117.000, 79.000], ["M9", 117.000, 83.000], ["M9", 181.000, 67.000], ["M9", 181.000, 71.000], ["M9", 181.000, 75.000], ["M9", 181.000, 79.000], ["M9", 181.000, 83.000], ["M9", 173.000, 67.000], ["M9", 173.000, 71.000], ["M9", 173.000, 75.000], ["M9", 173.000, 79.000], ["M9", 173.000, 83.000], ["M9", 229.000, 67.000], ["M9", 229.000, 71.000], ["M9", 229.000, 75.000], ["M9", 229.000, 79.000], ["M9", 229.000, 83.000], ["M9", 221.000, 67.000], ["M9", 221.000, 71.000], ["M9", 221.000, 75.000], ["M9", 221.000, 79.000], ["M9", 221.000, 83.000], ["M9", 29.000, 117.000], ["M9", 29.000, 121.000], ["M9", 29.000, 125.000], ["M9", 29.000, 129.000], ["M9", 29.000, 133.000], ["M9", 21.000, 117.000], ["M9", 21.000, 121.000], ["M9", 21.000, 125.000], ["M9", 21.000, 129.000], ["M9", 21.000, 133.000], ["M9", 77.000, 117.000], ["M9", 77.000, 121.000], ["M9", 77.000, 125.000], ["M9", 77.000, 129.000], ["M9", 77.000, 133.000], ["M9", 69.000, 117.000], ["M9", 69.000, 121.000], ["M9", 69.000, 125.000], ["M9", 69.000, 129.000], ["M9", 69.000, 133.000], ["M9", 133.000, 117.000], ["M9", 133.000, 121.000], ["M9", 133.000, 125.000], ["M9", 133.000, 129.000], ["M9", 133.000, 133.000], ["M9", 125.000, 117.000], ["M9", 125.000, 121.000], ["M9", 125.000, 125.000], ["M9", 125.000, 129.000], ["M9", 125.000, 133.000], ["M9", 117.000, 117.000], ["M9", 117.000, 121.000], ["M9", 117.000, 125.000], ["M9", 117.000, 129.000], ["M9", 117.000, 133.000]]
sources.VSS = [["M9", 57.000, 17.000], ["M9", 57.000, 21.000], ["M9", 57.000, 25.000], ["M9", 57.000, 29.000], ["M9", 57.000, 33.000], ["M9", 49.000, 17.000], ["M9", 49.000, 21.000], ["M9", 49.000, 25.000], ["M9", 49.000, 29.000], ["M9", 49.000, 33.000], ["M9", 105.000, 17.000], ["M9", 105.000, 21.000], ["M9", 105.000, 25.000], ["M9", 105.000, 29.000], ["M9", 105.000, 33.000], ["M9", 97.000, 17.000], ["M9", 97.000, 21.000], ["M9", 97.000, 25.000], ["M9", 97.000, 29.000], ["M9", 97.000, 33.000], ["M9", 153.000, 17.000], ["M9", 153.000, 21.000], ["M9", 153.000, 25.000], ["M9", 153.000, 29.000], ["M9", 153.000, 33.000], ["M9", 145.000, 17.000], ["M9", 145.000, 21.000], ["M9", 145.000, 25.000], ["M9", 145.000, 29.000], ["M9", 145.000, 33.000], ["M9", 201.000, 17.000], ["M9", 201.000, 21.000], ["M9", 201.000, 25.000], ["M9", 201.000, 29.000], ["M9", 201.000, 33.000], ["M9", 193.000, 17.000], ["M9", 193.000, 21.000], ["M9", 193.000, 25.000], ["M9", 193.000, 29.000], ["M9", 193.000, 33.000], ["M9", 257.000, 17.000], ["M9", 257.000, 21.000], ["M9", 257.000, 25.000], ["M9", 257.000, 29.000], ["M9", 257.000, 33.000], ["M9", 249.000, 17.000], ["M9", 249.000, 21.000], ["M9", 249.000, 25.000], ["M9", 249.000, 29.000], ["M9", 249.000, 33.000], ["M9", 57.000, 67.000], ["M9", 57.000, 71.000], ["M9", 57.000, 75.000], ["M9", 57.000, 79.000], ["M9", 57.000, 83.000], ["M9", 49.000, 67.000], ["M9", 49.000, 71.000], ["M9", 49.000, 75.000], ["M9", 49.000, 79.000], ["M9", 49.000, 83.000], ["M9", 105.000, 67.000], ["M9", 105.000, 71.000], ["M9", 105.000, 75.000], ["M9", 105.000, 79.000], ["M9", 105.000, 83.000], ["M9", 97.000, 67.000], ["M9", 97.000, 71.000], ["M9", 97.000, 75.000], ["M9", 97.000, 79.000], ["M9", 97.000, 83.000], ["M9", 153.000, 67.000], ["M9", 153.000, 71.000], ["M9", 153.000, 75.000], ["M9", 153.000, 79.000], ["M9", 153.000, 83.000], ["M9", 145.000, 67.000], ["M9", 145.000, 71.000], ["M9", 145.000, 75.000], ["M9", 145.000, 79.000], ["M9", 145.000, 83.000], ["M9", 201.000, 67.000], ["M9", 201.000, 71.000], ["M9", 201.000, 75.000], ["M9", 201.000, 79.000], ["M9", 201.000, 83.000], ["M9", 193.000, 67.000], ["M9", 193.000, 71.000], ["M9", 193.000, 75.000], ["M9", 193.000, 79.000], ["M9", 193.000, 83.000], ["M9", 257.000, 67.000], ["M9", 257.000, 71.000], ["M9", 257.000, 75.000], ["M9", 257.000, 79.000], ["M9", 257.000, 83.000], ["M9", 249.000, 67.000], ["M9", 249.000, 71.000], ["M9", 249.000, 75.000], ["M9", 249.000, 79.000], ["M9", 249.000, 83.000], ["M9", 57.000, 117.000], ["M9", 57.000, 121.000], ["M9", 57.000, 125.000], ["M9", 57.000, 129.000], ["M9", 57.000, 133.000], ["M9", 49.000, 117.000], ["M9", 49.000, 121.000], ["M9", 49.000, 125.000], ["M9", 49.000, 129.000], ["M9", 49.000, 133.000], ["M9", 105.000, 117.000], ["M9", 105.000, 121.000], ["M9", 105.000, 125.000], ["M9", 105.000, 129.000], ["M9", 105.000, 133.000], ["M9", 97.000, 117.000], ["M9", 97.000, 121.000], ["M9", 97.000, 125.000], ["M9", 97.000, 129.000], ["M9", 97.000, 133.000], ["M9", 153.000, 117.000], ["M9", 153.000, 121.000], ["M9", 153.000, 125.000], ["M9", 153.000, 129.000], ["M9", 153.000, 133.000], ["M9", 145.000, 117.000], ["M9", 145.000, 121.000], ["M9", 145.000, 125.000], ["M9", 145.000, 129.000], ["M9", 145.000, 133.000]]

# the four-state reset check must catch a control register without reset
[[fault]]
name = "bvalid_reset_lost"
patch = "tests/faults/bvalid_reset_lost.patch"
command = "make reset-x"
says = "unknown control output"

# the request registers' assertion must catch an address or write flag that changes during an access
[[fault]]
name = "request_reloaded"
patch = "tests/faults/request_reloaded.patch"
fails = "bench"
says = "request address or data changed during an access"

# the gated macro clocks' assertions must catch a gate held open
[[fault]]
name = "bank_read_gate_open"
patch = "tests/faults/bank_read_gate_open.patch"
fails = "bench"
says = "position bank read clock pulsed without an access"

# the register block's assertions must catch a write that takes effect a clock late
[[fault]]
name = "register_write_late"
patch = "tests/faults/register_write_late.patch"
fails = "bench"
says = "did not take effect in the clock after its access"
