.PHONY: cluster-synth cluster-floorplan cluster-place cluster-timing cluster-image

CLUSTER_BUILD := $(NX_ROOT)/build/nx_cluster
CLUSTER_RTL := $(addprefix $(NX_ROOT)/rtl/,nx_sync.sv nx_clock_gate.sv nx_cross_send.sv \
	nx_cross_recv.sv nx_ring_frame.sv nx_reset_sync.sv nx_sched_ram.sv nx_fetch.sv \
	nx_sequencer.sv nx_ring_ctrl.sv nx_link_retime.sv nx_cluster.sv)
CLUSTER_SDC := $(addprefix $(NX_ROOT)/constraints/,nx_cluster_common.sdc nx_cluster_func.sdc nx_cluster_shift.sdc)
CLUSTER_FLOW := $(addprefix $(NX_ROOT)/flow/nx_cluster/,libraries.tcl rc.tcl)

# tile views, or the stand-in until the hardened tile has them
# The tile's own views are taken as they are and never rebuilt from here, so they are no prerequisite.
TILE_VIEW_DIR := $(NX_ROOT)/build/nx_tile/views
ifeq ($(words $(wildcard $(TILE_VIEW_DIR)/nx_tile.lef $(TILE_VIEW_DIR)/nx_tile_slow.lib)),2)
CLUSTER_TILE_LEF := $(TILE_VIEW_DIR)/nx_tile.lef
CLUSTER_TILE_LIB := $(TILE_VIEW_DIR)/nx_tile_slow.lib
CLUSTER_TILE_DEPS :=
else
CLUSTER_TILE_LEF := $(CLUSTER_BUILD)/standin/nx_tile.lef
CLUSTER_TILE_LIB := $(CLUSTER_BUILD)/standin/nx_tile_slow.lib
CLUSTER_TILE_DEPS := $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_LIB)
endif

$(CLUSTER_BUILD)/standin/nx_tile.lef $(CLUSTER_BUILD)/standin/nx_tile_slow.lib &: $(NX_ROOT)/flow/nx_cluster/tile_standin.py
	python3 $< $(CLUSTER_BUILD)/standin

CLUSTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(CLUSTER_BUILD) \
	TILE_LEF=$(CLUSTER_TILE_LEF) TILE_LIB=$(CLUSTER_TILE_LIB) \
	NETLIST=$(CLUSTER_BUILD)/synth/nx_cluster.v SDC_FUNC=$(NX_ROOT)/constraints/nx_cluster_func.sdc

# synthesis
cluster-synth: $(CLUSTER_BUILD)/synth/nx_cluster.v

$(CLUSTER_BUILD)/synth/nx_cluster.v: $(CLUSTER_RTL) $(CLUSTER_SDC) $(CLUSTER_TILE_DEPS) $(NX_ROOT)/tools/nx_cluster.mk
	$(call synthesize_cluster,$(CLUSTER_TILE_LIB),$(CLUSTER_RTL),$(NX_ROOT)/constraints/nx_cluster_func.sdc,$(CLUSTER_BUILD)/synth)
	grep -h "cells\|slack" $(CLUSTER_BUILD)/synth/results.txt | head -5

# floorplan: tiles, SRAMs, rows, grid, pins and scan flops
cluster-floorplan: $(CLUSTER_BUILD)/floorplan.odb

$(CLUSTER_BUILD)/floorplan.odb: $(CLUSTER_BUILD)/synth/nx_cluster.v $(CLUSTER_TILE_DEPS) $(CLUSTER_FLOW) \
		$(addprefix $(NX_ROOT)/flow/,nx_cluster/floorplan.tcl nx_cluster/pdn.tcl scan/swap.tcl)
	$(CLUSTER_ENV) $(call router,$(NX_ROOT)/flow/nx_cluster/floorplan.tcl,$(CLUSTER_BUILD)/floorplan.log)
	grep "^plan:\|FLW-0902" $(CLUSTER_BUILD)/floorplan.log

# placement, scan chains and repair
cluster-place: $(CLUSTER_BUILD)/placed.odb cluster-timing cluster-image

$(CLUSTER_BUILD)/placed.odb: $(CLUSTER_BUILD)/floorplan.odb $(CLUSTER_FLOW) \
		$(addprefix $(NX_ROOT)/flow/,nx_cluster/place.tcl nx_cluster/scan.tcl nx_cluster/chains.tcl scan/stitch.tcl)
	$(CLUSTER_ENV) $(call router,$(NX_ROOT)/flow/nx_cluster/place.tcl,$(CLUSTER_BUILD)/place.log)
	grep "FLW-0924\|FLW-0936\|worst slack\|tns" $(CLUSTER_BUILD)/place.log

# placed timing at the slow corner, one session a mode
cluster-timing: $(CLUSTER_BUILD)/timing/func.rpt $(CLUSTER_BUILD)/timing/shift.rpt

$(CLUSTER_BUILD)/timing/%.rpt: $(CLUSTER_BUILD)/placed.odb $(CLUSTER_SDC) $(NX_ROOT)/flow/nx_cluster/timing.tcl
	mkdir -p $(dir $@)
	$(CLUSTER_ENV) MODE_SDC=$(NX_ROOT)/constraints/nx_cluster_$*.sdc REPORT=$@ \
		$(call router,$(NX_ROOT)/flow/nx_cluster/timing.tcl,$(CLUSTER_BUILD)/timing/$*.log)
	head -20 $@

# layout picture
cluster-image: $(CLUSTER_BUILD)/placed.png

$(CLUSTER_BUILD)/placed.png: $(CLUSTER_BUILD)/placed.odb $(NX_ROOT)/flow/nx_cluster/image.tcl
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ENV) IMAGE_DEF=$(CLUSTER_BUILD)/placed.def IMAGE_PNG=$@ \
		openroad -threads $(THREADS) -no_init -exit $(NX_ROOT)/flow/nx_cluster/image.tcl > $(CLUSTER_BUILD)/image.log 2>&1
	test -s $@
