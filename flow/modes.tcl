# timing modes for repair

# Read the functional constraints again behind the built tree, so that port
# delays count from the mean clock arrival. Free scan_en again, as after the
# scan swap, so that hold repair sees the chains.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_MODE_SDC)
unset_case_analysis [get_ports scan_en]

# Every mode holds scan_en constant, so no path from it is timed at sign-off.
# Freed here, it would be timed under the bounds of the clock crossings.
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Time scan shift beside it at both corners. scan_clk then drives every tree,
# and hold repair pads the paths between trees and from the scan inputs.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

# Time the new scenes on the routed wires where a stage has them, before the
# constraints choose the register at the mean clock arrival.
if {[info exists ::mode_parasitics]} {
  read_spef $::mode_parasitics
}
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
