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
