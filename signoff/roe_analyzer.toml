# Pegmatite-RoE analyzer sign-off configuration
include = ["signoff/roe_analyzer.limits.toml", "signoff/roe_analyzer_common.toml"]
design = "design.json"
patience = 3

# the layout that layout checks read; CI points it at the placed design
[vars]
layout = "build/flow/final.def"

[files]
synth = "build/flow/synth.v"
def = "$layout"
gds = "build/flow/final.gds"

# power at the workload, from the clock gating estimate of the specification
[[goal]]
figure = "power_mw"
max = 56.9

[[goal]]
figure = "registers_clock_power_mw"
value = "sequential_power_mw + clock_power_mw"
max = 20.8
