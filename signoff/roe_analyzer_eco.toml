# Pegmatite-RoE analyzer sign-off configuration, release 1.1 ECO
include = ["signoff/roe_analyzer.limits.toml", "signoff/roe_analyzer_common.toml"]
design = "$design_file"
patience = 3

# the patched sources; make eco-bench-crossed points it at mixed ones
[vars]
design_file = "build/eco/design.json"

# patched RTL and bench, their synthesis, and the patched layout
[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO starts from the routed release 1.0 layout and may change only the
# cone of the egress FIFO's open register.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_111171_"]
reason = "_111171_ is the AO32 that drove the open register's data input in 1.0; the patch leaves it without a load and removes it"

# The patch's own estimate (scripts/eco_patch.py): two cells added, the
# old AO32 of the open register removed, no cell resized, and the 10 nets
# on the pins of those three cells routed again, with two nets of
# neighbours for each that the router may move to clear spacing.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16
