export DESIGN_NAME = nx_cluster
export DESIGN_NICKNAME = nx_cluster
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(CLUSTER_BUILD)/synth/nx_cluster.v
export SDC_FILE = $(CLUSTER_BUILD)/synth/nx_cluster_flow.sdc
export CLUSTER_FLOW_SDC = $(SDC_FILE)

# libraries
# The tile views are copies taken when the tile's own change, so that a run
# never sees them half written. The SRAM has one view, used at both corners.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
RAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(RAM_LEF) $(CLUSTER_BUILD)/tile/nx_tile.lef
export ADDITIONAL_LIBS = $(CLUSTER_BUILD)/tile/nx_tile_slow.lib $(RAM_LIB)
export ADDITIONAL_GDS = $(CLUSTER_BUILD)/tile/nx_tile.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CLUSTER_BUILD)/tile/nx_tile_slow.lib $(RAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CLUSTER_BUILD)/tile/nx_tile_fast.lib $(RAM_LIB)

# floorplan
export DIE_AREA = 0 0 400 200
export CORE_AREA = 0 0 400 200
export FOOTPRINT_TCL = $(NX_ROOT)/flow/nx_cluster/pins.tcl
export POST_FLOORPLAN_TCL = $(NX_ROOT)/flow/nx_cluster/floorplan.tcl
export TAPCELL_TCL = $(NX_ROOT)/flow/nx_cluster/taps.tcl
export PDN_TCL = $(NX_ROOT)/flow/nx_cluster/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NX_ROOT)/flow/nx_cluster/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(NX_ROOT)/flow/nx_cluster/place.tcl
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement leaves the netlist to the repairs after it, as in
# the tile.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
# Hold is repaired with 10 ps in hand at both corners: in release 1.0 the
# estimate after global routing read the worst hold 2.5 ps better than the
# sign-off's extraction (15.1 against 12.6 ps), and a tile reads up to 6 ps
# worse in flat timing than in its views.
export HOLD_SLACK_MARGIN = 10
# The link outputs are padded ahead of their fixed drivers to 10 ps over the
# hold margin, for the change from the tree's estimate to the routed and
# coupled reading.
export BOUNDARY_HOLD_MARGIN = 20

# clock tree
# Port delays are set again from the built tree before the repair, so the
# stock repair after the tree is off.
export PRE_CTS_TCL = $(NX_ROOT)/flow/nx_cluster/cts_prepare.tcl
export POST_CTS_TCL = $(NX_ROOT)/flow/nx_cluster/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew 55 \
	-sink_clustering_size 32 -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# routing
# double spacing for long nets between the shared units, and hold repair
# after global routing with the delay cells, link outputs first
export PRE_GLOBAL_ROUTE_TCL = $(NX_ROOT)/flow/nx_cluster/route_rules.tcl
export MIN_CLK_ROUTING_LAYER = M4

# final
export PRE_FINAL_REPORT_TCL = $(NX_ROOT)/flow/nx_cluster/rc.tcl
export SKIP_REPORT_METRICS = 1

# timing repair on the extracted routes
export POST_DETAIL_ROUTE_TCL = $(NX_ROOT)/flow/nx_cluster/route_done.tcl
