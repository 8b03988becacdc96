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

# power feed points at the bumps, one VDD and one VSS bump every 50 um on M9,
# written by the flow's final stage (power_sources.toml)
[power]
sources.VDD = [["M9", 33.200, 17.000], ["M9", 33.200, 21.000], ["M9", 33.200, 25.000], ["M9", 33.200, 29.000], ["M9", 33.200, 33.000], ["M9", 83.200, 17.000], ["M9", 83.200, 21.000], ["M9", 83.200, 25.000], ["M9", 83.200, 29.000], ["M9", 83.200, 33.000], ["M9", 133.200, 17.000], ["M9", 133.200, 21.000], ["M9", 133.200, 25.000], ["M9", 133.200, 29.000], ["M9", 133.200, 33.000], ["M9", 183.200, 17.000], ["M9", 183.200, 21.000], ["M9", 183.200, 25.000], ["M9", 183.200, 29.000], ["M9", 183.200, 33.000], ["M9", 233.200, 17.000], ["M9", 233.200, 21.000], ["M9", 233.200, 25.000], ["M9", 233.200, 29.000], ["M9", 233.200, 33.000], ["M9", 33.200, 67.000], ["M9", 33.200, 71.000], ["M9", 33.200, 75.000], ["M9", 33.200, 79.000], ["M9", 33.200, 83.000], ["M9", 83.200, 67.000], ["M9", 83.200, 71.000], ["M9", 83.200, 75.000], ["M9", 83.200, 79.000], ["M9", 83.200, 83.000], ["M9", 133.200, 67.000], ["M9", 133.200, 71.000], ["M9", 133.200, 75.000], ["M9", 133.200, 79.000], ["M9", 133.200, 83.000], ["M9", 183.200, 67.000], ["M9", 183.200, 71.000], ["M9", 183.200, 75.000], ["M9", 183.200, 79.000], ["M9", 183.200, 83.000], ["M9", 233.200, 67.000], ["M9", 233.200, 71.000], ["M9", 233.200, 75.000], ["M9", 233.200, 79.000], ["M9", 233.200, 83.000], ["M9", 33.200, 117.000], ["M9", 33.200, 121.000], ["M9", 33.200, 125.000], ["M9", 33.200, 129.000], ["M9", 33.200, 133.000], ["M9", 83.200, 117.000], ["M9", 83.200, 121.000], ["M9", 83.200, 125.000], ["M9", 83.200, 129.000], ["M9", 83.200, 133.000], ["M9", 133.200, 117.000], ["M9", 133.200, 121.000], ["M9", 133.200, 125.000], ["M9", 133.200, 129.000], ["M9", 133.200, 133.000]]
sources.VSS = [["M9", 55.000, 42.000], ["M9", 55.000, 46.000], ["M9", 55.000, 50.000], ["M9", 55.000, 54.000], ["M9", 55.000, 58.000], ["M9", 105.000, 42.000], ["M9", 105.000, 46.000], ["M9", 105.000, 50.000], ["M9", 105.000, 54.000], ["M9", 105.000, 58.000], ["M9", 155.000, 42.000], ["M9", 155.000, 46.000], ["M9", 155.000, 50.000], ["M9", 155.000, 54.000], ["M9", 155.000, 58.000], ["M9", 205.000, 42.000], ["M9", 205.000, 46.000], ["M9", 205.000, 50.000], ["M9", 205.000, 54.000], ["M9", 205.000, 58.000], ["M9", 255.000, 42.000], ["M9", 255.000, 46.000], ["M9", 255.000, 50.000], ["M9", 255.000, 54.000], ["M9", 255.000, 58.000], ["M9", 55.000, 92.000], ["M9", 55.000, 96.000], ["M9", 55.000, 100.000], ["M9", 55.000, 104.000], ["M9", 55.000, 108.000], ["M9", 105.000, 92.000], ["M9", 105.000, 96.000], ["M9", 105.000, 100.000], ["M9", 105.000, 104.000], ["M9", 105.000, 108.000], ["M9", 155.000, 92.000], ["M9", 155.000, 96.000], ["M9", 155.000, 100.000], ["M9", 155.000, 104.000], ["M9", 155.000, 108.000], ["M9", 55.000, 142.000], ["M9", 55.000, 146.000], ["M9", 55.000, 150.000], ["M9", 55.000, 154.000], ["M9", 55.000, 158.000], ["M9", 105.000, 142.000], ["M9", 105.000, 146.000], ["M9", 105.000, 150.000], ["M9", 105.000, 154.000], ["M9", 105.000, 158.000], ["M9", 155.000, 142.000], ["M9", 155.000, 146.000], ["M9", 155.000, 150.000], ["M9", 155.000, 154.000], ["M9", 155.000, 158.000]]

# the four-state reset check must catch a control register without reset
[[fault]]
name = "bvalid_reset_lost"
patch = "tests/faults/bvalid_reset_lost.patch"
command = "make reset-x"
says = "unknown control output"
