# Pegmatite-RoE analyzer sign-off configuration, release 1.2 ECO
include = ["signoff/roe_analyzer.limits.toml", "signoff/roe_analyzer_common.toml"]
design = "$design_file"
patience = 3

# sources with the patches of releases 1.1 and 1.2
[vars]
design_file = "build/eco_1_2/design.json"

# patched RTL and bench, their synthesis, and the patched layout
[files]
synth = "build/eco_1_2/synth.v"
def = "build/eco_1_2/final.def"
gds = "build/eco_1_2/final.gds"

# The ECO starts from the routed release 1.1 layout. It adds cells and moves
# gate inputs, and neither moves nor removes a cell of the start.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The patch's own estimate (scripts/eco_patch.py): a clone of the gate that
# the ingress drop count shares with the frame state, a buffer for the 24
# gate inputs that move to the egress FIFO read side's reset, no cell removed
# or resized, and 23 nets on changed pins (every net that a moved input may
# take counted), with two nets of neighbours for each new cell.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27
