# roe_analyzer flow settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_BUILD := $(PROJECT_DIR)/build/flow

# design
export DESIGN_NAME = roe_analyzer
export DESIGN_NICKNAME = roe_analyzer
export PLATFORM = asap7
export WORK_HOME = $(FLOW_BUILD)/orfs

# synthesis
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth.v
export VERILOG_FILES = $(FLOW_BUILD)/synth.v
export SDC_FILE = $(FLOW_BUILD)/roe_analyzer_func.sdc

# Flops are LVT, the first Vt named. Clock buffers are SLVT, as the clock tree
# settings below choose them, and RVT and SLVT also serve logic.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Keep DFFHQx4 and DFFLQx4 out, since they have no scan twin, and every
# sequential cell but LVT. The platform sets this list after the design does,
# so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* \
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# macros
MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# corners, with the typical-only SRAM views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan
export DIE_AREA = 0 0 214.758 277.83
export CORE_AREA = 2.16 2.16 212.598 275.67
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins are placed by script in the floorplan stage, which keeps the flow's
# own pin placer from moving them later.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl

# Rows stop 2 um short of every macro. The macro placement widens its
# channels by this halo.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement, with the scan chains stitched by location after global placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_outputs.tcl

# estimates of every stage, with clock wires on M5
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# Clock trees are built from each clock_mux output on SLVT buffers, trunks on
# M5 to M7. LVT buffers gave 310 ps of insertion on the core tree, over the
# 300 ps target.
export MIN_CLK_ROUTING_LAYER = M5
export CTS_ARGS = -max_skew 50 -max_slew 60 -distance_between_buffers 120 -sink_clustering_size 32 \
  -no_gate_clones -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl

# Repair after the tree runs in cts_finish.tcl, once the SRAM taps are in and
# the mode constraints are read again, so the flow's own repair is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_MODE_SDC = $(FLOW_BUILD)/roe_analyzer_func.sdc
export FLOW_SHIFT_SDC = $(FLOW_BUILD)/roe_analyzer_shift.sdc

# repair margins
export SETUP_SLACK_MARGIN = 100
export HOLD_SLACK_MARGIN = 10

# Hold slack that the ECO on the extracted routed design aims for. The
# router's own extraction reads hold within 2 to 4 ps of the sign-off's,
# either way, and flat timing at the top reads a block's hold a few ps
# worse than the block alone.
export ECO_HOLD_MARGIN = 8

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
