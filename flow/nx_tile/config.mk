export DESIGN_NAME = nx_tile
export DESIGN_NICKNAME = nx_tile
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth/nx_tile.v
export SDC_FILE = $(TILE_BUILD)/synth/nx_tile_flow.sdc

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
include $(TILE_BUILD)/synth/floorplan.mk
export FOOTPRINT_TCL = $(NX_ROOT)/flow/nx_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(NX_ROOT)/flow/nx_tile/floorplan.tcl
export PDN_TCL = $(NX_ROOT)/flow/nx_tile/pdn.tcl
export TILE_EDGE_DEPTH = 4.32
export TILE_CENTRE_SHARE = 0.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NX_ROOT)/flow/nx_tile/stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
