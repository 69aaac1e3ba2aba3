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
# The register file's region spans 52% of the core side. At 50% the entries
# and their gates no longer fitted once the write data was isolated by bank,
# and the tree builder needed 189 buffers for the scattered leaves (68 now).
export TILE_CENTRE_SHARE = 0.52
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NX_ROOT)/flow/nx_tile/stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement rates nets by their buffered timing but leaves the
# netlist to the repairs after it. In release 1.5 it kept 1,008 buffers in
# the tile, and a trial without them met setup with as much slack and 206
# fewer buffers in the routed tile.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
# scan_en gets a planned buffer tree ahead of the stock repair
export PRE_RESIZE_TCL = $(NX_ROOT)/flow/scan/enable_tree.tcl
export TNS_END_PERCENT = 100
# Hold is repaired to 12 ps at the fast corner: in release 1.0 the estimate
# after global routing read the worst hold 4.2 ps better than the sign-off's
# extraction (20.1 against 15.9 ps), and flat timing at the top reads hold
# inside a block up to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# clock tree
# Port delays are set again from the built tree before the repair, so the
# stock repair after the tree is off.
export PRE_CTS_TCL = $(NX_ROOT)/flow/nx_tile/cts_wires.tcl
export POST_CTS_TCL = $(NX_ROOT)/flow/nx_tile/cts_repair.tcl
export TILE_FLOW_SDC = $(TILE_BUILD)/synth/nx_tile_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# A leaf slew of 70 ps at the slow corner lets each leaf drive 32 registers
# with smaller buffers than the 55 ps of release 1.0, whose tree drew 15% of
# the tile's power. The sign-off bounds the slew at the clock pins to 60 ps
# at the typical corner, where 55 ps at SS read 42.7 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 70 \
	-sink_clustering_size 32 -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# routing
# hold repair after global routing with the delay cells, and coupling read
# by that stage's repairs only
export PRE_GLOBAL_ROUTE_TCL = $(NX_ROOT)/flow/nx_tile/route_hooks.tcl
export POST_GLOBAL_ROUTE_TCL = $(NX_ROOT)/flow/nx_tile/route_done.tcl
export MIN_CLK_ROUTING_LAYER = M4
