.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-floorplan-cluster ci-floorplan-faults ci-scan floorplan-checks

CI_OUT := $(NX_ROOT)/build/ci
SIGNOFF ?= signoff
CI_JOBS ?= 8
TILE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

ci: python-env ci-function ci-flow ci-early ci-floorplan ci-floorplan-cluster ci-floorplan-faults ci-scan
	@echo "CI PASS"

# function checks of both levels
ci-function:
	$(SIGNOFF) run signoff/nx_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/nx_tile_function
	$(SIGNOFF) run signoff/nx_cluster.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/nx_cluster_function

# the tile's flow through placement, its checks and the equivalence proof
ci-flow: tile-place tile-equivalence-placed
	mkdir -p $(CI_OUT)
	CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_REPORT=$(CI_OUT)/tile_placement.rpt \
		$(call router,$(NX_ROOT)/scripts/check_placed.tcl,$(CI_OUT)/tile_placed_check.log) && \
		grep "PASS\|FAIL" $(CI_OUT)/tile_placed_check.log

$(CI_OUT)/nx_tile_floorplan.def: $(TILE_RESULTS)/2_1_floorplan.odb
	mkdir -p $(CI_OUT)
	DEF_FROM=$< DEF_TO=$@ $(call router,$(NX_ROOT)/scripts/write_def.tcl,$@.log)

$(CI_OUT)/nx_tile_placed.def: $(TILE_RESULTS)/3_place.odb
	mkdir -p $(CI_OUT)
	DEF_FROM=$< DEF_TO=$@ $(call router,$(NX_ROOT)/scripts/write_def.tcl,$@.log)

# scan shift and four-state run of the placed tile netlist
# A make of its own names the database, because the checks otherwise take the
# most advanced one that exists when make reads the rules, which in CI is
# older than the one that exists when they run.
ci-scan: tile-place
	$(MAKE) -C $(NX_ROOT) scan-shift-tile xcheck-tile-netlist CHECK_TILE_DB=$(TILE_RESULTS)/3_place.odb

# constraints and taps of both levels, placed, before routing
# The cluster's sign-off reads the tile's view of every corner, the typical
# one included.
ci-early: $(CI_OUT)/nx_tile_placed.def $(CI_OUT)/nx_cluster_placed.def tile-views
	$(SIGNOFF) run signoff/nx_tile.toml --early $(CI_OUT)/nx_tile_placed.def --out $(CI_OUT)/nx_tile_early
	$(SIGNOFF) run signoff/nx_cluster.toml --early $(CI_OUT)/nx_cluster_placed.def --out $(CI_OUT)/nx_cluster_early

# floorplan and scan targets of the placed tile
check_floorplan = CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) CHECK_LEFS='$(TILE_LEFS)' CHECK_CONFIG=$(4) \
	$(call router,$(NX_ROOT)/scripts/check_floorplan.tcl,$(5)) && grep "PASS\|FAIL" $(5)

ci-floorplan: $(CI_OUT)/nx_tile_floorplan.def $(CI_OUT)/nx_tile_placed.def
	$(call check_floorplan,tile,floorplan,$(CI_OUT)/nx_tile_floorplan.def,$(NX_ROOT)/flow/nx_tile/config.mk,$(CI_OUT)/tile_floorplan_check.log)
	$(call check_floorplan,tile,placed,$(CI_OUT)/nx_tile_placed.def,$(NX_ROOT)/flow/nx_tile/config.mk,$(CI_OUT)/tile_placed_floorplan_check.log)

# floorplan, pin and scan targets of the placed cluster
CLUSTER_LEFS = $(TILE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(CLUSTER_TILE)/nx_tile.lef

$(CI_OUT)/nx_cluster_placed.def: $(CLUSTER_RESULTS)/3_place.odb
	mkdir -p $(CI_OUT)
	DEF_FROM=$< DEF_TO=$@ $(call router,$(NX_ROOT)/scripts/write_def.tcl,$@.log)

check_cluster_floorplan = CHECK_LEVEL=cluster CHECK_STAGE=placed CHECK_DEF=$(1) CHECK_LEFS='$(CLUSTER_LEFS)' \
	CHECK_CONFIG=$(NX_ROOT)/flow/nx_cluster/config.mk \
	$(call router,$(NX_ROOT)/scripts/check_floorplan.tcl,$(2)) && grep "PASS\|FAIL" $(2)

ci-floorplan-cluster: $(CI_OUT)/nx_cluster_placed.def
	$(call check_cluster_floorplan,$<,$(CI_OUT)/cluster_placed_floorplan_check.log)

floorplan-checks: ci-floorplan ci-floorplan-cluster ci-floorplan-faults

# the floorplan check must fail on a wrong setting, on a pin moved to another
# edge and on an SRAM turned away from its tile
ci-floorplan-faults: $(CI_OUT)/nx_tile_placed.def $(CI_OUT)/nx_cluster_placed.def
	python3 $(NX_ROOT)/tests/move_pin.py $< $(CI_OUT)/moved_pin.def link_n_in[0]
	! ( $(call check_floorplan,tile,placed,$(CI_OUT)/moved_pin.def,$(NX_ROOT)/flow/nx_tile/config.mk,$(CI_OUT)/moved_pin.log) )
	grep -q "FAIL pin_sides" $(CI_OUT)/moved_pin.log
	! ( $(call check_floorplan,tile,placed,$<,$(NX_ROOT)/tests/cases/tile_config_top_layer_m7.mk,$(CI_OUT)/wrong_layer.log) )
	grep -q "FAIL routing_layers" $(CI_OUT)/wrong_layer.log
	python3 $(NX_ROOT)/tests/cases/floorplan/turn_sram.py $(CI_OUT)/nx_cluster_placed.def $(CI_OUT)/turned_sram.def u_sched_r0_c1.u_ram
	! ( $(call check_cluster_floorplan,$(CI_OUT)/turned_sram.def,$(CI_OUT)/turned_sram.log) )
	grep -q "FAIL sram_placement" $(CI_OUT)/turned_sram.log
	@echo "floorplan check faults: 3 passed, 0 failed"
