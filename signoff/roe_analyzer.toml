# Pegmatite-RoE analyzer sign-off configuration
include = "signoff/roe_analyzer.limits.toml"
design = "design.json"
patience = 3

# the layout that layout checks read; CI points it at the placed design
[vars]
layout = "build/flow/final.def"

[files]
synth = "build/flow/synth.v"
def = "$layout"
gds = "build/flow/final.gds"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/roe_analyzer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roe_analyzer_shift.sdc"]

# macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["models/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]

# scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"
