# global route capacity

# Ease the platform's 25% capacity reduction where the macros crowd the
# routes: M4, which holds every SRAM pin and their horizontal access, and
# M6, the only horizontal layer over the macro columns, which the buses to
# playout cross. With the stock reduction a few gcells at the pin edges of
# stacked macros overflowed.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# Both modes for the repair on global routes. Estimate the placed wires
# first, so that the constraints choose the register at the mean clock
# arrival as the tree stage did, not on a design without wires.
estimate_parasitics -placement
source [file join [file dirname [info script]] modes.tcl]
