.PHONY: cluster-synth cluster-floorplan cluster-place cluster-timing cluster-image cluster-cts \
	cluster-route cluster-final cluster-clock

CLUSTER_BUILD := $(NX_ROOT)/build/nx_cluster
export CLUSTER_BUILD
CLUSTER_RTL := $(addprefix $(NX_ROOT)/rtl/,nx_sync.sv nx_clock_gate.sv nx_cross_send.sv \
	nx_cross_recv.sv nx_ring_frame.sv nx_reset_sync.sv nx_sched_ram.sv nx_fetch.sv \
	nx_sequencer.sv nx_ring_ctrl.sv nx_link_retime.sv nx_cluster.sv)
CLUSTER_SDC := $(addprefix $(NX_ROOT)/constraints/,nx_cluster_common.sdc nx_cluster_func.sdc nx_cluster_shift.sdc)
CLUSTER_SCRIPTS := $(NX_ROOT)/flow/nx_cluster

# tile views
# The layout reads copies, refreshed only when the tile's own change, so that
# a tile rebuilt during a run is seen by the next one.
TILE_VIEW_DIR := $(NX_ROOT)/build/nx_tile/views
TILE_GDS := $(NX_ROOT)/build/nx_tile/final/nx_tile.gds
CLUSTER_TILE_SOURCE := $(TILE_VIEW_DIR)
CLUSTER_TILE_DEPS := $(TILE_VIEW_DIR)/nx_tile_slow.lib $(TILE_VIEW_DIR)/nx_tile_fast.lib
CLUSTER_TILE_LIB := $(CLUSTER_TILE_SOURCE)/nx_tile_slow.lib

# the slow corner's session writes the abstract too
$(TILE_VIEW_DIR)/nx_tile.lef: $(TILE_VIEW_DIR)/nx_tile_slow.lib

CLUSTER_TILE := $(CLUSTER_BUILD)/tile
CLUSTER_TILE_VIEWS := $(addprefix $(CLUSTER_TILE)/,nx_tile.lef nx_tile_slow.lib nx_tile_fast.lib)

$(CLUSTER_TILE_VIEWS): $(CLUSTER_TILE)/%: $(CLUSTER_TILE_SOURCE)/%
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(CLUSTER_TILE)/nx_tile.gds: $(TILE_GDS)
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

CLUSTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(CLUSTER_BUILD) \
	TILE_LEF=$(CLUSTER_TILE)/nx_tile.lef TILE_LIB=$(CLUSTER_TILE)/nx_tile_slow.lib

# synthesis
cluster-synth: $(CLUSTER_BUILD)/synth/nx_cluster.v

$(CLUSTER_BUILD)/synth/nx_cluster.v: $(CLUSTER_RTL) $(CLUSTER_SDC) $(CLUSTER_TILE_DEPS) $(NX_ROOT)/tools/nx_cluster.mk
	$(call synthesize_cluster,$(CLUSTER_TILE_LIB),$(CLUSTER_RTL),$(NX_ROOT)/constraints/nx_cluster_func.sdc,$(CLUSTER_BUILD)/synth)
	grep -h "cells\|slack" $(CLUSTER_BUILD)/synth/results.txt | head -5

# The layout flow leaves scan_en free, so that shift paths get hold repair at
# the core period too. scan_en is static in each mode and is not timed at the
# core period: paths from the port are cut here, for setup and hold at every
# stage. The time it needs to settle after a change is read from the final
# layout at SS (make scan-en-settle).
$(CLUSTER_BUILD)/synth/nx_cluster_flow.sdc: $(CLUSTER_SDC)
	mkdir -p $(dir $@)
	printf 'set nx_scan_en_free 1\nsource $(NX_ROOT)/constraints/nx_cluster_func.sdc\n' > $@
	printf '# constant in both modes\nset_false_path -from [get_ports scan_en]\n' >> $@

# layout in the stock flow
CLUSTER_RESULTS := $(CLUSTER_BUILD)/orfs/results/asap7/nx_cluster/base
CLUSTER_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
CLUSTER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CLUSTER_SCRIPTS)/config.mk WORK_HOME=$(CLUSTER_BUILD)/orfs \
	FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE_CELLS)' \
	-o $(CLUSTER_RESULTS)/1_2_yosys.v -o $(CLUSTER_RESULTS)/1_2_yosys.sdc

$(CLUSTER_RESULTS)/1_2_yosys.v: $(CLUSTER_BUILD)/synth/nx_cluster.v
	mkdir -p $(dir $@)
	cp $< $@

$(CLUSTER_RESULTS)/1_2_yosys.sdc: $(CLUSTER_BUILD)/synth/nx_cluster_flow.sdc
	mkdir -p $(dir $@)
	cp $< $@

# The stock flow does not know the hooks, so a stage whose hook changed is
# removed and made again, and the flow redoes the stages after it.
$(CLUSTER_RESULTS)/1_synth.odb: $(CLUSTER_RESULTS)/1_2_yosys.v $(CLUSTER_RESULTS)/1_2_yosys.sdc \
		$(CLUSTER_TILE_VIEWS) $(CLUSTER_TILE)/nx_tile.gds
	rm -f $@
	$(CLUSTER_FLOW) $@

$(CLUSTER_RESULTS)/2_1_floorplan.odb: $(CLUSTER_RESULTS)/1_synth.odb \
		$(CLUSTER_TILE_VIEWS) $(CLUSTER_SCRIPTS)/config.mk \
		$(addprefix $(CLUSTER_SCRIPTS)/,plan.tcl pins.tcl floorplan.tcl) $(NX_ROOT)/flow/scan/swap.tcl
	rm -f $@
	$(CLUSTER_FLOW) $@
	grep "^plan:\|FLW-0902" $(CLUSTER_BUILD)/orfs/logs/asap7/nx_cluster/base/2_1_floorplan.log

$(CLUSTER_RESULTS)/2_4_floorplan_pdn.odb: $(CLUSTER_RESULTS)/2_1_floorplan.odb \
		$(addprefix $(CLUSTER_SCRIPTS)/,plan.tcl taps.tcl pdn.tcl)
	rm -f $(CLUSTER_RESULTS)/2_3_floorplan_tapcell.odb $@
	$(CLUSTER_FLOW) $@

cluster-floorplan: $(CLUSTER_RESULTS)/2_4_floorplan_pdn.odb

$(CLUSTER_RESULTS)/3_1_place_gp_skip_io.odb: $(CLUSTER_RESULTS)/2_4_floorplan_pdn.odb \
		$(addprefix $(CLUSTER_SCRIPTS)/,stitch.tcl pins.tcl scan.tcl) $(NX_ROOT)/flow/scan/stitch.tcl
	rm -f $@
	$(CLUSTER_FLOW) $@

$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_RESULTS)/3_1_place_gp_skip_io.odb \
		$(addprefix $(CLUSTER_SCRIPTS)/,place.tcl chains.tcl boundary_outputs.tcl)
	rm -f $(CLUSTER_RESULTS)/3_5_place_dp.odb
	$(CLUSTER_FLOW) place
	touch $@
	grep "FLW-0924\|FLW-0936\|worst slack\|tns" $(CLUSTER_BUILD)/orfs/logs/asap7/nx_cluster/base/3_5_place_dp.log

cluster-place: $(CLUSTER_RESULTS)/3_place.odb cluster-timing cluster-image

# placed timing at the slow corner, one session a mode
cluster-timing: $(CLUSTER_BUILD)/timing/func.rpt $(CLUSTER_BUILD)/timing/shift.rpt

$(CLUSTER_BUILD)/timing/%.rpt: $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_SDC) $(CLUSTER_SCRIPTS)/timing.tcl
	mkdir -p $(dir $@)
	$(CLUSTER_ENV) LAYOUT_DB=$< MODE_SDC=$(NX_ROOT)/constraints/nx_cluster_$*.sdc REPORT=$@ \
		$(call router,$(CLUSTER_SCRIPTS)/timing.tcl,$(CLUSTER_BUILD)/timing/$*.log)
	head -20 $@

# layout pictures
cluster-image: $(CLUSTER_BUILD)/placed.png

$(CLUSTER_BUILD)/%.png: $(CLUSTER_BUILD)/%.def $(CLUSTER_SCRIPTS)/image.tcl
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ \
		openroad -threads $(THREADS) -no_init -exit $(CLUSTER_SCRIPTS)/image.tcl > $(CLUSTER_BUILD)/$*_image.log 2>&1
	test -s $@

$(CLUSTER_BUILD)/placed.def: $(CLUSTER_RESULTS)/3_place.odb
	cp $(CLUSTER_RESULTS)/3_place.def $@

# clock tree, with the SRAM clock pins and the timing repair of its hooks
cluster-cts: $(CLUSTER_RESULTS)/4_cts.odb

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_RESULTS)/3_place.odb \
		$(addprefix $(CLUSTER_SCRIPTS)/,cts_prepare.tcl cts_repair.tcl boundary_outputs.tcl) $(NX_ROOT)/flow/hold_cells.tcl
	rm -f $(CLUSTER_RESULTS)/4_1_cts.odb $@
	$(CLUSTER_FLOW) $@

# global and detailed routing, antenna repair and fill
cluster-route: $(CLUSTER_RESULTS)/5_route.odb

$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_RESULTS)/4_cts.odb $(NX_ROOT)/flow/hold_cells.tcl \
		$(addprefix $(CLUSTER_SCRIPTS)/,boundary_outputs.tcl route_rules.tcl)
	rm -f $@
	$(CLUSTER_FLOW) $@

$(CLUSTER_RESULTS)/5_2_route_stock.odb: $(CLUSTER_RESULTS)/5_1_grt.odb \
		$(CLUSTER_SCRIPTS)/route_done.tcl $(CLUSTER_ROUTE_TIMING)
	rm -f $(CLUSTER_RESULTS)/5_2_route.odb
	$(CLUSTER_FLOW) $(CLUSTER_RESULTS)/5_2_route.odb
	mv $(CLUSTER_RESULTS)/5_2_route.odb $@

# The stock stage left 693 markers around the SRAM columns on the release 1.2
# candidate, where a further pass on its wires cleared them in 50 s.
$(CLUSTER_RESULTS)/5_2_route_closed.odb: $(CLUSTER_RESULTS)/5_2_route_stock.odb $(NX_ROOT)/flow/route_eco.tcl
	mkdir -p $(CLUSTER_BUILD)/route_eco
	ROUTE_ECO_DB_IN=$< ROUTE_ECO_DB_OUT=$@ ROUTE_ECO_REPORT=$(CLUSTER_BUILD)/route_eco/drc.rpt \
	ROUTE_ECO_ANTENNAS=$(CLUSTER_BUILD)/route_eco/antennas.rpt \
		$(call router,$(NX_ROOT)/flow/route_eco.tcl,$(CLUSTER_BUILD)/route_eco/eco.log)

# clock ECO on the routed top, ahead of the crosstalk cures: the run request
# register on a leaf, and the SRAM clock feeds driven by the strongest tree
# buffer
$(CLUSTER_RESULTS)/5_2_route_clocked.odb: $(CLUSTER_RESULTS)/5_2_route_closed.odb $(CLUSTER_SCRIPTS)/clock_eco.tcl
	CLOCK_ECO_IN=5_2_route_closed.odb CLOCK_ECO_OUT=5_2_route_clocked \
		$(call cluster_cures_flow,clock_eco.tcl,$(CLUSTER_BUILD)/clock_eco.log)
	grep "^clock_eco:" $(CLUSTER_BUILD)/clock_eco.log

# crosstalk cures: rounds of stronger drivers, wider wires and hold delay
# cells against the router's coupling-aware reading (recipe in the tools'
# make include)
$(CLUSTER_RESULTS)/5_2_route.odb: $(CLUSTER_RESULTS)/5_2_route_clocked.odb \
		$(addprefix $(CLUSTER_SCRIPTS)/,drive_eco.tcl drive_extract.tcl slew_pins.tcl) $(CLUSTER_SDC) $(CLUSTER_TILE_VIEWS) \
		$(addprefix $(NX_ROOT)/scripts/,chip_links.tcl chip_wrapper.py crosstalk_summary.py) \
		$(addprefix $(NX_ROOT)/tools/,crosstalk.tcl crosstalk_links.tcl)
	$(cluster_cures)

# The stock flow would route again from scratch, over the cures, once a
# routing hook is newer than its database, so its route stage is held here.
$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_RESULTS)/5_2_route.odb
	rm -f $(CLUSTER_RESULTS)/5_3_fillcell.odb $@
	$(CLUSTER_FLOW) -o $(CLUSTER_RESULTS)/5_2_route.odb $@ $(CLUSTER_RESULTS)/5_route.sdc

# final database, DEF, netlist and merged GDS for the sign-off
CLUSTER_FINAL := $(CLUSTER_BUILD)/final
cluster-final: $(CLUSTER_FINAL)/nx_cluster.gds $(CLUSTER_BUILD)/routed.png

$(CLUSTER_FINAL)/nx_cluster.gds: $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_TILE)/nx_tile.gds $(CLUSTER_SCRIPTS)/rc.tcl
	rm -f $(CLUSTER_RESULTS)/6_*
	$(CLUSTER_FLOW) $(CLUSTER_RESULTS)/6_final.gds
	mkdir -p $(CLUSTER_FINAL)
	cp $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_FINAL)/nx_cluster.def
	cp $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_FINAL)/nx_cluster.v
	cp $(CLUSTER_RESULTS)/6_final.gds $@

$(CLUSTER_BUILD)/routed.def: $(CLUSTER_FINAL)/nx_cluster.gds
	cp $(CLUSTER_FINAL)/nx_cluster.def $@

# flat insertion delay and skew of clk at the slow corner
CLOCK_INSERTION_LIMIT ?= 595
CLOCK_SKEW_LIMIT ?= 100
cluster-clock: $(CLUSTER_FINAL)/nx_cluster.gds $(CLUSTER_SCRIPTS)/clock_report.tcl
	mkdir -p $(CLUSTER_BUILD)/clock
	$(CLUSTER_ENV) LAYOUT_DB=$(CLUSTER_RESULTS)/6_final.odb EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		CLOCK_REPORT=$(CLUSTER_BUILD)/clock/clock.rpt \
		$(call router,$(CLUSTER_SCRIPTS)/clock_report.tcl,$(CLUSTER_BUILD)/clock/clock.log)
	cat $(CLUSTER_BUILD)/clock/clock.rpt
