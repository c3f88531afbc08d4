# Pegmatite-RoE analyzer sign-off configuration
include = ["signoff/roe_analyzer.limits.toml", "signoff/roe_analyzer_common.toml"]
design = "design.json"
patience = 3

# the layout that layout checks read; CI points it at the placed design
[vars]
layout = "build/eco_2_3/final.def"

# The synthesis of rtl/, and the layout of release 2.3: the routed release
# 2.2 layout with the window repair as a functional ECO (flow/eco.mk).
[files]
synth = "build/flow/synth.v"
def = "$layout"
gds = "build/eco_2_3/final.gds"

# The ECO starts from the routed release 2.2 layout, rebuilt by the make of
# its release commit. It adds cells, moves the data inputs of two registers
# and removes the two gates that drove them, and neither moves nor resizes
# another cell of the start (make eco-patch, build/eco_2_3/patch.txt).
[frozen]
start = "build/release_2_2/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["remap9844", "_109850_"]
reason = "remap9844 (AO21) and _109850_ (OAI22) drove the data inputs of s2_stay and s2_time_late in the reorder manager in release 2.2; the patch leaves them without a load and removes them"

# The patch's own estimate (scripts/eco_patch.py): the forwarded time's
# choice and comparisons in 48 cells, the two old gates removed, no cell of
# the start resized, and the nets on changed pins routed again, with two
# nets of neighbours for each cell placed or removed.
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 235

# power at the workload, from the clock gating estimate of the specification
[[goal]]
figure = "power_mw"
max = 56.9

[[goal]]
figure = "registers_clock_power_mw"
value = "sequential_power_mw + clock_power_mw"
max = 20.8
