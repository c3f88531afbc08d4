# wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, the layer that the trees are routed on. The
# platform's clock value of 51 ohm/um is nearly three times that of M5.
set_wire_rc -clock -layer M5
