NX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export NX_ROOT
FLOW_HOME ?= /opt/orfs/flow

include $(NX_ROOT)/tools/flow.mk
-include $(NX_ROOT)/tools/nx_cluster.mk
-include $(NX_ROOT)/flow/nx_cluster/rules.mk
include $(NX_ROOT)/tools/cures.mk

.PHONY: tile-synth tile-place tile-timing tile-cts tile-route tile-final tile-views tile-ir tile-equivalence tile-equivalence-placed tile-image tile-depths

# tile sources
# depth as the RTL sets it (48, nearest to the planned instance count)
TILE_RF_DEPTH ?=
TILE_RTL := $(addprefix $(NX_ROOT)/rtl/,nx_sync.sv nx_clock_gate.sv nx_cross_send.sv \
	nx_cross_recv.sv nx_ring_frame.sv nx_regfile.sv nx_switch.sv nx_eval.sv nx_decode.sv \
	nx_ring_node.sv nx_tile.sv)
TILE_SDC := $(addprefix $(NX_ROOT)/constraints/,nx_tile_common.sdc nx_tile_func.sdc nx_tile_shift.sdc)
TILE_BUILD := $(NX_ROOT)/build/nx_tile
export TILE_BUILD
TILE_SYNTH := $(TILE_BUILD)/synth

# synthesis
tile-synth: $(TILE_SYNTH)/nx_tile.v $(TILE_SYNTH)/floorplan.mk

$(TILE_SYNTH)/nx_tile.v: $(TILE_RTL) $(TILE_SDC) $(NX_ROOT)/tools/synth.tcl
	mkdir -p $(TILE_BUILD)
	$(call synthesize,nx_tile,$(TILE_RTL),$(TILE_RF_DEPTH),$(NX_ROOT)/constraints/nx_tile_func.sdc,$(TILE_SYNTH))

$(TILE_SYNTH)/floorplan.mk: $(TILE_SYNTH)/nx_tile.v $(NX_ROOT)/flow/nx_tile/size.py
	python3 $(NX_ROOT)/flow/nx_tile/size.py $(TILE_SYNTH)/cells.txt $@

# The layout flow leaves scan_en free, so that shift paths get hold repair.
# scan_en is static in each mode and is not timed at the core period: paths
# from the port are cut here, for setup and hold at every stage. The time it
# needs to settle after a change is read from the final layout
# (make scan-en-settle).
$(TILE_SYNTH)/nx_tile_flow.sdc: $(TILE_SDC)
	mkdir -p $(dir $@)
	printf 'set nx_scan_en_free 1\nsource $(NX_ROOT)/constraints/nx_tile_func.sdc\n' > $@
	printf '# constant in both modes\nset_false_path -from [get_ports scan_en]\n' >> $@

TILE_DEPTHS ?= 24 32 40 48
tile-depths: $(TILE_RTL) $(TILE_SDC)
	@for depth in $(TILE_DEPTHS); do \
		out=$(TILE_BUILD)/depth_$$depth; \
		$(call synthesize,nx_tile,$(TILE_RTL),RF_DEPTH=$$depth,$(NX_ROOT)/constraints/nx_tile_func.sdc,$$out) || exit 1; \
		printf 'RF_DEPTH %s: ' $$depth; python3 $(NX_ROOT)/flow/nx_tile/size.py $$out/cells.txt $$out/floorplan.mk; \
	done

# floorplan and placement in the stock flow
TILE_RESULTS := $(TILE_BUILD)/orfs/results/asap7/nx_tile/base
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(NX_ROOT)/flow/nx_tile/config.mk WORK_HOME=$(TILE_BUILD)/orfs \
	FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_SYNTH)/nx_tile.v
	mkdir -p $(dir $@)
	cp $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_SYNTH)/nx_tile_flow.sdc
	mkdir -p $(dir $@)
	cp $< $@

# The flow is told that its synthesis outputs are old, so the database of a
# new netlist is made here.
$(TILE_RESULTS)/1_synth.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc $(TILE_SYNTH)/floorplan.mk
	rm -f $@
	$(TILE_FLOW) $@

# The stock flow does not know the hooks, so a stage whose hook changed is
# removed and made again, and the flow redoes the stages after it.
$(TILE_RESULTS)/2_1_floorplan.odb: $(TILE_RESULTS)/1_synth.odb \
		$(TILE_SYNTH)/floorplan.mk $(NX_ROOT)/flow/nx_tile/config.mk \
		$(addprefix $(NX_ROOT)/flow/,nx_tile/pins.tcl nx_tile/floorplan.tcl nx_tile/regions.tcl scan/swap.tcl)
	rm -f $@
	$(TILE_FLOW) $@

$(TILE_RESULTS)/2_4_floorplan_pdn.odb: $(TILE_RESULTS)/2_1_floorplan.odb $(NX_ROOT)/flow/nx_tile/pdn.tcl
	rm -f $@
	$(TILE_FLOW) $@

$(TILE_RESULTS)/3_1_place_gp_skip_io.odb: $(TILE_RESULTS)/2_4_floorplan_pdn.odb \
		$(addprefix $(NX_ROOT)/flow/,nx_tile/stitch.tcl scan/stitch.tcl)
	rm -f $@
	$(TILE_FLOW) $@

# the resize stage, whose hook builds the scan enable tree, is redone when that changes
$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_1_place_gp_skip_io.odb $(NX_ROOT)/flow/scan/enable_tree.tcl
	$(if $(filter %/enable_tree.tcl,$?),rm -f $(TILE_RESULTS)/3_4_place_resized.odb)
	$(TILE_FLOW) place
	touch $@

tile-place: $(TILE_RESULTS)/3_place.odb tile-timing

# placed timing at the slow corner, one session a mode
TILE_PLACED := $(TILE_BUILD)/place
tile-timing: $(TILE_PLACED)/func.rpt $(TILE_PLACED)/shift.rpt

$(TILE_PLACED)/%.rpt: $(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(NX_ROOT)/flow/nx_tile/timing.tcl
	mkdir -p $(dir $@)
	TILE_DB=$< TILE_SDC=$(NX_ROOT)/constraints/nx_tile_$*.sdc TILE_REPORT=$@ \
	TILE_PATHS=$(TILE_PLACED)/$*_paths.tsv SLOW_LIBERTY='$(SLOW_LIBERTY)' \
		$(call router,$(NX_ROOT)/flow/nx_tile/timing.tcl,$(TILE_PLACED)/$*.log)
	head -12 $@

# clock tree, with the timing repair of its hook
tile-cts: $(TILE_RESULTS)/4_cts.odb

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb \
		$(addprefix $(NX_ROOT)/flow/nx_tile/,cts_wires.tcl cts_repair.tcl) $(NX_ROOT)/flow/hold_cells.tcl
	rm -f $(TILE_RESULTS)/4_1_cts.odb $@
	$(TILE_FLOW) $@

# global and detailed routing, antenna repair and fillers
tile-route: $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb \
		$(addprefix $(NX_ROOT)/flow/nx_tile/,route_hooks.tcl route_done.tcl) $(TILE_ROUTE_COUPLING) $(ROUTE_COUPLING_OFF) \
		$(NX_ROOT)/flow/hold_cells.tcl
	rm -f $@
	$(TILE_FLOW) $@

$(TILE_RESULTS)/5_2_route_stock.odb: $(TILE_RESULTS)/5_1_grt.odb
	rm -f $(TILE_RESULTS)/5_2_route.odb
	$(TILE_FLOW) $(TILE_RESULTS)/5_2_route.odb
	mv $(TILE_RESULTS)/5_2_route.odb $@

# The stock stage can stop with a few markers left. A closing pass on its
# wires clears them, and fails if any remain.
$(TILE_RESULTS)/5_2_route.odb: $(TILE_RESULTS)/5_2_route_stock.odb $(NX_ROOT)/flow/route_eco.tcl
	mkdir -p $(TILE_BUILD)/route_eco
	ROUTE_ECO_DB_IN=$< ROUTE_ECO_DB_OUT=$@ ROUTE_ECO_REPORT=$(TILE_BUILD)/route_eco/drc.rpt \
	ROUTE_ECO_ANTENNAS=$(TILE_BUILD)/route_eco/antennas.rpt \
		$(call router,$(NX_ROOT)/flow/route_eco.tcl,$(TILE_BUILD)/route_eco/eco.log)

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_2_route.odb
	rm -f $(TILE_RESULTS)/5_3_fillcell.odb $@
	$(TILE_FLOW) $@ $(TILE_RESULTS)/5_route.sdc

# final database, DEF, netlist and GDS for the sign-off
TILE_FINAL := $(TILE_BUILD)/final
tile-final: $(TILE_FINAL)/nx_tile.gds

$(TILE_FINAL)/nx_tile.gds: $(TILE_RESULTS)/5_route.odb $(NX_ROOT)/flow/nx_tile/gds_pins.py
	rm -f $(TILE_RESULTS)/6_*
	$(TILE_FLOW) $(TILE_RESULTS)/6_final.gds
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/nx_tile.def
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/nx_tile.v
	python3 $(NX_ROOT)/flow/nx_tile/gds_pins.py $(TILE_RESULTS)/6_final.gds $@

# picture of the routed tile
tile-image: $(TILE_BUILD)/routed.png

$(TILE_BUILD)/routed.png: $(TILE_FINAL)/nx_tile.gds $(NX_ROOT)/flow/nx_tile/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(TILE_FINAL)/nx_tile.def IMAGE_PNG=$@ \
		openroad -threads $(THREADS) -no_init -exit $(NX_ROOT)/flow/nx_tile/image.tcl > $(TILE_BUILD)/image.log 2>&1
	test -s $@

# abstract for the top from the routed tile, one session a corner
TILE_VIEWS := $(TILE_BUILD)/views
TILE_ROUTED := $(TILE_RESULTS)/6_final.odb
VIEW_LIBERTY_slow = $(SLOW_LIBERTY)
VIEW_LIBERTY_fast = $(subst _SS_,_FF_,$(SLOW_LIBERTY))
VIEW_LIBERTY_typical = $(subst _SS_,_TT_,$(SLOW_LIBERTY))
tile-views: $(TILE_VIEWS)/nx_tile_slow.lib $(TILE_VIEWS)/nx_tile_fast.lib $(TILE_VIEWS)/nx_tile_typical.lib

$(TILE_VIEWS)/nx_tile_%.lib: $(TILE_FINAL)/nx_tile.gds $(TILE_SDC) $(NX_ROOT)/flow/nx_tile/views.tcl
	mkdir -p $(TILE_VIEWS)
	TILE_DB=$(TILE_ROUTED) TILE_CORNER=$* TILE_LIBERTY='$(VIEW_LIBERTY_$*)' \
	TILE_VIEWS=$(TILE_VIEWS) $(call router,$(NX_ROOT)/flow/nx_tile/views.tcl,$(TILE_VIEWS)/$*.log)

# static drop of the routed tile, from a vectorless power estimate until the
# cluster workload gives the peak
TILE_IR := $(TILE_BUILD)/ir
tile-ir: $(TILE_IR)/ir.rpt

$(TILE_IR)/ir.rpt: $(TILE_FINAL)/nx_tile.gds $(TILE_SDC) $(NX_ROOT)/flow/nx_tile/ir.tcl
	mkdir -p $(TILE_IR)
	TILE_DB=$(TILE_ROUTED) TILE_LIBERTY='$(VIEW_LIBERTY_typical)' TILE_IR_REPORT=$(TILE_IR)/ir.tmp \
	TILE_IR_ACTIVITY=0.5 TILE_IR_VOLTS=0.70 TILE_IR_LIMIT_PCT=0.4 \
		$(call router,$(NX_ROOT)/flow/nx_tile/ir.tcl,$(TILE_IR)/ir.log)
	mv $(TILE_IR)/ir.tmp $@
	tail -2 $@

# equivalence of the routed netlist with the RTL
TILE_PROOF := $(TILE_BUILD)/equivalence
tile-equivalence: $(TILE_PROOF)/passed

$(TILE_PROOF)/passed: $(TILE_FINAL)/nx_tile.gds $(TILE_RTL) $(NX_ROOT)/tools/equivalence_job.sh
	mkdir -p $(TILE_BUILD)/netlist
	TILE_DB=$(TILE_ROUTED) TILE_NETLIST=$(TILE_BUILD)/netlist/nx_tile_routed.v \
		$(call router,$(NX_ROOT)/tools/equivalence_netlist.tcl,$(TILE_BUILD)/netlist/netlist.log)
	$(call prove,nx_tile,$(TILE_RTL),$(TILE_RF_DEPTH),$(TILE_SYNTH)/stages,$(TILE_BUILD)/netlist/nx_tile_routed.v,$(TILE_PROOF))
	touch $@

# equivalence of the placed netlist with the RTL, the last netlist of the CI flow
TILE_PLACED_PROOF := $(TILE_BUILD)/equivalence_placed
tile-equivalence-placed: $(TILE_PLACED_PROOF)/passed

$(TILE_PLACED_PROOF)/passed: $(TILE_RESULTS)/3_place.odb $(TILE_RTL) $(NX_ROOT)/tools/equivalence_job.sh
	mkdir -p $(TILE_BUILD)/netlist
	TILE_DB=$< TILE_NETLIST=$(TILE_BUILD)/netlist/nx_tile_placed.v \
		$(call router,$(NX_ROOT)/tools/equivalence_netlist.tcl,$(TILE_BUILD)/netlist/placed_netlist.log)
	$(call prove,nx_tile,$(TILE_RTL),$(TILE_RF_DEPTH),$(TILE_SYNTH)/stages,$(TILE_BUILD)/netlist/nx_tile_placed.v,$(TILE_PLACED_PROOF))
	touch $@

# own checks and continuous integration
include $(NX_ROOT)/scripts/python_env.mk
include $(NX_ROOT)/scripts/checks.mk
include $(NX_ROOT)/scripts/write_hold.mk
include $(NX_ROOT)/scripts/ci.mk
include $(NX_ROOT)/scripts/handoff.mk
include $(NX_ROOT)/scripts/power_integrity.mk
include $(NX_ROOT)/scripts/layer_usage.mk
include $(NX_ROOT)/scripts/exceptions.mk

# SRAM view for power
# The kit's SRAM Liberty has placeholder energy tables, and each SRAM counts
# 3 mW in all at sign-off, so its power groups are removed from a copy.
SRAM_POWER_LIB := $(NX_ROOT)/build/sram/fakeram_256x128.lib
$(SRAM_POWER_LIB): $(NX_ROOT)/scripts/sram_liberty.py
	mkdir -p $(dir $@)
	python3 $< $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $@

cluster-final ci-function ci-early: $(SRAM_POWER_LIB)

# every level from a clean checkout, both sign-off runs and the own checks
.PHONY: signoff
signoff: $(SRAM_POWER_LIB) signoff-all
