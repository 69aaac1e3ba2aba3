NX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export NX_ROOT
FLOW_HOME ?= /opt/orfs/flow

include $(NX_ROOT)/tools/flow.mk
-include $(NX_ROOT)/tools/nx_cluster.mk
-include $(NX_ROOT)/flow/nx_cluster/rules.mk

.PHONY: tile-synth tile-place tile-timing tile-views tile-eqcheck tile-depths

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

# the layout flow times scan_en free, so shift paths get hold repair
$(TILE_SYNTH)/nx_tile_flow.sdc: $(TILE_SDC)
	mkdir -p $(dir $@)
	printf 'set nx_scan_en_free 1\nsource $(NX_ROOT)/constraints/nx_tile_func.sdc\n' > $@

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

# The stock flow does not know the hooks, so a stage whose hook changed is
# removed and made again, and the flow redoes the stages after it.
$(TILE_RESULTS)/2_1_floorplan.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc \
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

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_1_place_gp_skip_io.odb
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

# abstract for the top, one session a corner
TILE_VIEWS := $(TILE_BUILD)/views
FAST_LIBERTY = $(subst _SS_,_FF_,$(SLOW_LIBERTY))
tile-views: $(TILE_VIEWS)/nx_tile_slow.lib $(TILE_VIEWS)/nx_tile_fast.lib

$(TILE_VIEWS)/nx_tile_slow.lib: $(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(NX_ROOT)/flow/nx_tile/views.tcl
	mkdir -p $(TILE_VIEWS)
	TILE_DB=$< TILE_CORNER=slow TILE_LIBERTY='$(SLOW_LIBERTY)' TILE_VIEWS=$(TILE_VIEWS) \
		$(call router,$(NX_ROOT)/flow/nx_tile/views.tcl,$(TILE_VIEWS)/slow.log)

$(TILE_VIEWS)/nx_tile_fast.lib: $(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(NX_ROOT)/flow/nx_tile/views.tcl
	mkdir -p $(TILE_VIEWS)
	TILE_DB=$< TILE_CORNER=fast TILE_LIBERTY='$(FAST_LIBERTY)' TILE_VIEWS=$(TILE_VIEWS) \
		$(call router,$(NX_ROOT)/flow/nx_tile/views.tcl,$(TILE_VIEWS)/fast.log)

# equivalence of the placed netlist with the RTL
TILE_PROOF := $(TILE_BUILD)/eqcheck
tile-eqcheck: $(TILE_PROOF)/passed

$(TILE_PROOF)/passed: $(TILE_RESULTS)/3_place.odb $(TILE_RTL) $(NX_ROOT)/tools/eqcheck_job.sh
	mkdir -p $(TILE_BUILD)/netlist
	TILE_DB=$< TILE_NETLIST=$(TILE_BUILD)/netlist/nx_tile_placed.v \
		$(call router,$(NX_ROOT)/tools/eqcheck_netlist.tcl,$(TILE_BUILD)/netlist/netlist.log)
	$(call prove,nx_tile,$(TILE_RTL),$(TILE_RF_DEPTH),$(TILE_SYNTH)/stages,$(TILE_BUILD)/netlist/nx_tile_placed.v,$(TILE_PROOF))
	touch $@
