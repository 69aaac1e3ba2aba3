include $(NX_ROOT)/tools/checks.mk

.PHONY: scan-shift-tile scan-shift-cluster xcheck-tile xcheck-tile-netlist xcheck-cluster xcheck-cluster-netlist \
	netlist-drivers slvt-tile slvt-cluster checks-demo hold-classes buffer-classes \
	power-groups power-groups-demo

CHECKS := $(NX_ROOT)/build/checks
CHECK_TILE := $(CHECKS)/nx_tile
CHECK_CLUSTER := $(CHECKS)/nx_cluster
CHECK_TIMEOUT ?= 300

# the most advanced tile database, placed until the routed one exists
CHECK_TILE_STAGES := $(addprefix $(NX_ROOT)/build/nx_tile/orfs/results/asap7/nx_tile/base/,3_place.odb 5_route.odb 6_final.odb)
CHECK_TILE_DB ?= $(or $(lastword $(wildcard $(CHECK_TILE_STAGES))),$(firstword $(CHECK_TILE_STAGES)))
CHECK_CLUSTER_STAGES := $(addprefix $(CLUSTER_RESULTS)/,3_place.odb 5_route.odb 6_final.odb)
CHECK_CLUSTER_DB ?= $(or $(lastword $(wildcard $(CHECK_CLUSTER_STAGES))),$(firstword $(CHECK_CLUSTER_STAGES)))
CHECK_TILE_NETLIST = $(CHECK_TILE)/$(basename $(notdir $(CHECK_TILE_DB))).v
CHECK_TILE_MODELS = $(CHECK_TILE_NETLIST:.v=_cells.v)
CHECK_CLUSTER_NETLIST = $(CHECK_CLUSTER)/$(basename $(notdir $(CHECK_CLUSTER_DB))).v
CHECK_CLUSTER_MODELS = $(CHECK_CLUSTER_NETLIST:.v=_cells.v)
CHECK_GATE_MODEL := $(NX_ROOT)/sim/ICGx1_ASAP7_75t_R.v
CHECK_SRAM_MODEL := $(NX_ROOT)/sim/fakeram_256x128.sv

# chain lengths as the stitch reported them
CHECK_TILE_CHAINS ?= $(TILE_BUILD)/orfs/reports/asap7/nx_tile/base/scan_chains.tsv
CHECK_CLUSTER_CHAINS ?= $(CLUSTER_BUILD)/orfs/reports/asap7/nx_cluster/base/scan_chains.tsv

# Netlists are written from the databases on every run, and the databases are
# no prerequisites, so that a check never starts the layout flow. A missing
# database fails the check.
.PHONY: check-databases

$(CHECK_TILE_NETLIST): $(NX_ROOT)/scripts/scan_shift/write_netlist.tcl check-databases
	mkdir -p $(dir $@)
	( CHECK_DB=$(CHECK_TILE_DB) CHECK_NETLIST=$@ $(call router,$<,$(CHECK_TILE)/netlist.log) ) || \
		{ echo 'FAIL netlist: none written from $(CHECK_TILE_DB)'; echo '0 passed, 1 failed'; false; }

$(CHECK_CLUSTER_NETLIST): $(NX_ROOT)/scripts/scan_shift/write_netlist.tcl check-databases
	mkdir -p $(dir $@)
	( CHECK_DB=$(CHECK_CLUSTER_DB) CHECK_NETLIST=$@ $(call router,$<,$(CHECK_CLUSTER)/netlist.log) ) || \
		{ echo 'FAIL netlist: none written from $(CHECK_CLUSTER_DB)'; echo '0 passed, 1 failed'; false; }

$(CHECK_TILE_MODELS): $(CHECK_TILE_NETLIST) $(addprefix $(NX_ROOT)/scripts/scan_shift/,models.py netlist.py)
	python3 $(NX_ROOT)/scripts/scan_shift/models.py --netlist $< --liberty '$(SLOW_LIBERTY)' \
		--gate-model $(CHECK_GATE_MODEL) --out $@

$(CHECK_CLUSTER_MODELS): $(CHECK_CLUSTER_NETLIST) $(CHECK_TILE_NETLIST) $(addprefix $(NX_ROOT)/scripts/scan_shift/,models.py netlist.py)
	python3 $(NX_ROOT)/scripts/scan_shift/models.py --netlist $(CHECK_CLUSTER_NETLIST) $(CHECK_TILE_NETLIST) \
		--liberty '$(SLOW_LIBERTY)' --gate-model $(CHECK_GATE_MODEL) --model $(CHECK_SRAM_MODEL) --out $@

# scan shift through every chain of the tile, and of the cluster with the
# tile netlist in each of its copies
# $(call scan_shift,netlist,work folder,chain report,more options)
scan_shift = python3 $(NX_ROOT)/scripts/scan_shift/shift.py --netlist $(1) --liberty '$(SLOW_LIBERTY)' \
	--chains $(3) --work $(2) --verilate '$(VERILATE)' --timeout $(CHECK_TIMEOUT) $(4)
scan_shift_tile = $(call scan_shift,$(1),$(2),$(CHECK_TILE_CHAINS),--gate-model $(CHECK_GATE_MODEL))
scan_shift_cluster = $(call scan_shift,$(1),$(2),$(CHECK_CLUSTER_CHAINS),--block-netlist $(CHECK_TILE_NETLIST) \
	--block-chains $(CHECK_TILE_CHAINS) --gate-model '$(CHECK_GATE_MODEL) $(CHECK_SRAM_MODEL)')

scan-shift-tile: $(CHECK_TILE_NETLIST)
	@echo "scan shift of $(CHECK_TILE_DB)"
	$(call scan_shift_tile,$<,$(CHECK_TILE)/shift)

scan-shift-cluster: $(CHECK_CLUSTER_NETLIST) $(CHECK_TILE_NETLIST)
	@echo "scan shift of $(CHECK_CLUSTER_DB) with $(CHECK_TILE_DB)"
	$(call scan_shift_cluster,$<,$(CHECK_CLUSTER)/shift)

# one driver for every net of both netlists, and no assign
# $(call netlist_drivers,netlists)
netlist_drivers = python3 $(NX_ROOT)/scripts/scan_shift/drivers.py --netlist $(1) --liberty '$(SLOW_LIBERTY)' \
	--model $(CHECK_GATE_MODEL) $(CHECK_SRAM_MODEL)

netlist-drivers: $(CHECK_TILE_NETLIST) $(CHECK_CLUSTER_NETLIST)
	@echo "drivers of $(CHECK_TILE_DB) and $(CHECK_CLUSTER_DB)"
	$(call netlist_drivers,$^)

# four-state run from an unknown start through both resets
# $(call xcheck,file list,top,log,plusargs)
xcheck = timeout $(CHECK_TIMEOUT) $(FOUR_STATE) -f $(1) --top $(2) $(4) > $(3) 2>&1; status=$$?; \
	grep -v '^PASS' $(3) | tail -20; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(3) && exit $$status; exit 1

$(CHECKS)/xcheck/tile_rtl.f: $(NX_ROOT)/scripts/checks.mk
	mkdir -p $(dir $@)
	printf '%s\n' $(NX_ROOT)/scripts/xcheck/tile_tb.sv $(CHECK_GATE_MODEL) $(sort $(TILE_RTL)) > $@

$(CHECKS)/xcheck/cluster_rtl.f: $(NX_ROOT)/scripts/checks.mk
	mkdir -p $(dir $@)
	printf '%s\n' $(NX_ROOT)/scripts/xcheck/cluster_tb.sv $(CHECK_GATE_MODEL) $(NX_ROOT)/sim/fakeram_256x128.sv \
		$(sort $(TILE_RTL) $(CLUSTER_RTL)) > $@

$(CHECKS)/xcheck/tile_netlist.f: $(CHECK_TILE_NETLIST) $(CHECK_TILE_MODELS)
	mkdir -p $(dir $@)
	printf '%s\n' $(NX_ROOT)/scripts/xcheck/tile_tb.sv $(CHECK_GATE_MODEL) $(CHECK_TILE_MODELS) $< > $@

$(CHECKS)/xcheck/cluster_netlist.f: $(CHECK_CLUSTER_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_CLUSTER_MODELS)
	mkdir -p $(dir $@)
	printf '%s\n' $(NX_ROOT)/scripts/xcheck/cluster_tb.sv $(CHECK_GATE_MODEL) $(CHECK_SRAM_MODEL) $(CHECK_CLUSTER_MODELS) \
		$(CHECK_TILE_NETLIST) $(CHECK_CLUSTER_NETLIST) > $@

xcheck-tile: $(CHECKS)/xcheck/tile_rtl.f
	$(call xcheck,$<,xcheck_tile_tb,$(CHECKS)/xcheck/tile_rtl.log)

xcheck-tile-netlist: $(CHECKS)/xcheck/tile_netlist.f
	@echo "four-state run of $(CHECK_TILE_DB)"
	$(call xcheck,$<,xcheck_tile_tb,$(CHECKS)/xcheck/tile_netlist.log)

xcheck-cluster: $(CHECKS)/xcheck/cluster_rtl.f
	$(call xcheck,$<,xcheck_cluster_tb,$(CHECKS)/xcheck/cluster_rtl.log)

xcheck-cluster-netlist: $(CHECKS)/xcheck/cluster_netlist.f
	@echo "four-state run of $(CHECK_CLUSTER_DB) with $(CHECK_TILE_DB)"
	$(call xcheck,$<,xcheck_cluster_tb,$(CHECKS)/xcheck/cluster_netlist.log)

# share of SLVT cells at each level
slvt-tile: $(CHECK_TILE_NETLIST)
	python3 $(NX_ROOT)/scripts/slvt_share.py $<

slvt-cluster: $(CHECK_CLUSTER_NETLIST)
	python3 $(NX_ROOT)/scripts/slvt_share.py $<

# hold buffers of the tile by path class, with the worst paths of each at the
# fast corner, in the flow's own constraints
CHECK_HOLD := $(CHECK_TILE)/hold
hold-classes: check-databases
	mkdir -p $(CHECK_HOLD)
	HOLD_DB=$(CHECK_TILE_DB) HOLD_SDC=$(TILE_SYNTH)/nx_tile_flow.sdc HOLD_LIBERTY='$(VIEW_LIBERTY_fast)' \
	HOLD_REPORT=$(CHECK_HOLD)/classes.rpt $(call router,$(NX_ROOT)/scripts/hold_classes.tcl,$(CHECK_HOLD)/classes.log)
	cat $(CHECK_HOLD)/classes.rpt

# repair and hold buffers of both levels by inserting step and by net class
BUFFER_TILE_RESULTS ?= $(TILE_RESULTS)
BUFFER_CLUSTER_RESULTS ?= $(CLUSTER_RESULTS)
BUFFER_CLASSES ?= $(NX_ROOT)/build/checks/buffers
BUFFER_STAGES := 1_synth 2_1_floorplan 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
	3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_route 6_final
BUFFER_TILE_LISTS := $(addprefix $(BUFFER_CLASSES)/nx_tile/,$(addsuffix .cells,$(BUFFER_STAGES) 5_2_route_stock))
BUFFER_CLUSTER_LISTS := $(addprefix $(BUFFER_CLASSES)/nx_cluster/,$(addsuffix .cells,$(BUFFER_STAGES)))

# A session that fails leaves no list, and the report then fails on it.
# $(call buffer_session,database,list)
buffer_session = rm -f $(2) $(2:.cells=.trace); mkdir -p $(dir $(2)); \
	BUFFER_DB=$(1) BUFFER_CELLS=$(2) BUFFER_TRACE=$(if $(filter 6_final.cells,$(notdir $(2))),$(2:.cells=.trace)) \
	$(call router,$(NX_ROOT)/scripts/buffer_classes.tcl,$(2:.cells=.log))

$(BUFFER_TILE_LISTS): $(BUFFER_CLASSES)/nx_tile/%.cells: $(NX_ROOT)/scripts/buffer_classes.tcl check-databases
	-$(call buffer_session,$(BUFFER_TILE_RESULTS)/$*.odb,$@)

$(BUFFER_CLUSTER_LISTS): $(BUFFER_CLASSES)/nx_cluster/%.cells: $(NX_ROOT)/scripts/buffer_classes.tcl check-databases
	-$(call buffer_session,$(BUFFER_CLUSTER_RESULTS)/$*.odb,$@)

buffer-classes: $(BUFFER_TILE_LISTS) $(BUFFER_CLUSTER_LISTS)
	python3 $(NX_ROOT)/scripts/buffer_classes.py --tile $(BUFFER_TILE_RESULTS) $(BUFFER_CLASSES)/nx_tile \
		--cluster $(BUFFER_CLUSTER_RESULTS) $(BUFFER_CLASSES)/nx_cluster --out $(BUFFER_CLASSES)

# limits that the nets of the repair buffers broke before each stage buffered
# them, by class and stage
# The instance lists and traces of buffer-classes are read as they are, so
# that target runs first on a new build. Each stage gets two sessions, one
# on the database it started from and one on its own output.
.PHONY: repair-limits
REPAIR_LIMITS ?= $(NX_ROOT)/build/checks/repair_limits
REPAIR_STAGES ?= 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route
repair_logs = $(subst /results/,/logs/,$(1))

# $(call limits_session,mode,results,stage,output folder)
limits_session = LIMITS_MODE=$(1) LIMITS_RESULTS=$(2) LIMITS_LOG=$(call repair_logs,$(2))/$(3).log \
	LIMITS_OUT=$(4)/$(3) $(call router,$(NX_ROOT)/scripts/repair_limits.tcl,$(4)/$(3).$(1).log)

# $(call limits_level,name,results,flow settings)
limits_level = --level $(1) $(2) $(call repair_logs,$(2)) $(BUFFER_CLASSES)/$(1) $(REPAIR_LIMITS)/$(1) $(3)

repair-limits: check-databases
	rm -rf $(REPAIR_LIMITS)/nx_tile $(REPAIR_LIMITS)/nx_cluster
	mkdir -p $(REPAIR_LIMITS)/nx_tile $(REPAIR_LIMITS)/nx_cluster
	-$(foreach stage,$(REPAIR_STAGES),\
		$(call limits_session,start,$(BUFFER_TILE_RESULTS),$(stage),$(REPAIR_LIMITS)/nx_tile); \
		$(call limits_session,end,$(BUFFER_TILE_RESULTS),$(stage),$(REPAIR_LIMITS)/nx_tile); \
		$(call limits_session,start,$(BUFFER_CLUSTER_RESULTS),$(stage),$(REPAIR_LIMITS)/nx_cluster); \
		$(call limits_session,end,$(BUFFER_CLUSTER_RESULTS),$(stage),$(REPAIR_LIMITS)/nx_cluster);)
	python3 $(NX_ROOT)/scripts/repair_limits.py --stages '$(REPAIR_STAGES)' --out $(REPAIR_LIMITS) \
		$(call limits_level,nx_tile,$(BUFFER_TILE_RESULTS),$(NX_ROOT)/flow/nx_tile/config.mk) \
		$(call limits_level,nx_cluster,$(BUFFER_CLUSTER_RESULTS),$(NX_ROOT)/flow/nx_cluster/config.mk)

# The tile's table is made again from a set of instance lists without one
# stage, from session outputs with a cut line, and with a start database
# missing, and must fail on each. It reads the outputs of repair-limits.
.PHONY: repair-limits-demo
REPAIR_DEMO = $(REPAIR_LIMITS)/demo
REPAIR_TILE_LOGS = $(call repair_logs,$(BUFFER_TILE_RESULTS))

# $(call limits_tile,instance lists,session outputs,report folder)
limits_tile = python3 $(NX_ROOT)/scripts/repair_limits.py --stages '$(REPAIR_STAGES)' --out $(3) \
	--level nx_tile $(BUFFER_TILE_RESULTS) $(REPAIR_TILE_LOGS) $(1) $(2) $(NX_ROOT)/flow/nx_tile/config.mk

repair-limits-demo:
	rm -rf $(REPAIR_DEMO)
	mkdir -p $(REPAIR_DEMO)/lists $(REPAIR_DEMO)/results
	cp $(BUFFER_CLASSES)/nx_tile/*.cells $(BUFFER_CLASSES)/nx_tile/6_final.trace $(REPAIR_DEMO)/lists
	rm $(REPAIR_DEMO)/lists/3_4_place_resized.cells
	cp -r $(REPAIR_LIMITS)/nx_tile $(REPAIR_DEMO)/cut
	sed -i '20s/\t.*//' $(REPAIR_DEMO)/cut/3_4_place_resized.nets
	cp -r $(REPAIR_LIMITS)/nx_tile $(REPAIR_DEMO)/no_database
	rm $(REPAIR_DEMO)/no_database/3_4_place_resized.*
	ln -s $(BUFFER_TILE_RESULTS)/* $(REPAIR_DEMO)/results
	rm $(REPAIR_DEMO)/results/3_3_place_gp.odb
	-LIMITS_MODE=start LIMITS_RESULTS=$(REPAIR_DEMO)/results LIMITS_LOG=$(REPAIR_TILE_LOGS)/3_4_place_resized.log \
		LIMITS_OUT=$(REPAIR_DEMO)/no_database/3_4_place_resized \
		$(call router,$(NX_ROOT)/scripts/repair_limits.tcl,$(REPAIR_DEMO)/no_database/3_4_place_resized.start.log)
	{ $(expect_fail) limits_no_stage $(REPAIR_DEMO)/no_stage.log '^FAIL nx_tile: stage 3_4_place_resized: no instance list' \
		$(call limits_tile,$(REPAIR_DEMO)/lists,$(REPAIR_LIMITS)/nx_tile,$(REPAIR_DEMO)/no_stage); \
	  $(expect_fail) limits_cut $(REPAIR_DEMO)/cut.log '^FAIL nx_tile: stage 3_4_place_resized start: unparsed or repeated line 20' \
		$(call limits_tile,$(BUFFER_CLASSES)/nx_tile,$(REPAIR_DEMO)/cut,$(REPAIR_DEMO)/cut); \
	  $(expect_fail) limits_no_database $(REPAIR_DEMO)/no_database.log '^FAIL nx_tile: stage 3_4_place_resized start: no net list' \
		$(call limits_tile,$(BUFFER_CLASSES)/nx_tile,$(REPAIR_DEMO)/no_database,$(REPAIR_DEMO)/no_database); \
	} | tee $(REPAIR_DEMO)/results.txt
	@passed=$$(grep -c '^PASS demo' $(REPAIR_DEMO)/results.txt); failed=$$(grep -c '^FAIL demo' $(REPAIR_DEMO)/results.txt); \
	echo "$$passed passed, $$failed failed"; test $$passed -eq 3 && test $$failed -eq 0

# power of the workload by group of cause, at both levels
# The sign-off counts each tile copy at the power of the tile run and each
# SRAM at its figure in the limits, so the cluster table does the same.
POWER_GROUPS ?= $(NX_ROOT)/build/power_groups
POWER_TILE_RUN ?= $(FLAT_TILE_RUN)
POWER_CLUSTER_RUN ?= $(FLAT_CLUSTER_RUN)
POWER_LIMITS ?= $(NX_ROOT)/signoff/nx_cluster.limits.toml
POWER_BEFORE ?=
# the cluster's power target at the peak workload
POWER_TARGET_MW ?= 84.0
power_inputs = $(1)/power/instances.tsv $(1)/activity/activity.tcl $(1)/layout/final.v

power-groups:
	mkdir -p $(POWER_GROUPS)
	rm -f $(addprefix $(POWER_GROUPS)/,nx_tile.tsv nx_cluster.tsv power_groups.txt)
	python3 $(NX_ROOT)/scripts/power_groups.py --tile $(call power_inputs,$(POWER_TILE_RUN)) \
		--tile-figures $(POWER_TILE_RUN)/report.json --cluster $(call power_inputs,$(POWER_CLUSTER_RUN)) \
		--cluster-figures $(POWER_CLUSTER_RUN)/report.json --limits $(POWER_LIMITS) --out $(POWER_GROUPS) \
		--target-mw $(POWER_TARGET_MW) $(if $(POWER_BEFORE),--before $(POWER_BEFORE))

# The report is run on a cut power table, one without its leakage column, a
# tile whose figure disagrees with its instances, a flop of no register
# group, and a cluster over a target of 50 mW, and must fail on each.
POWER_DEMO ?= $(NX_ROOT)/build/power_groups_demo
power_tile = python3 $(NX_ROOT)/scripts/power_groups.py --tile $(1) $(POWER_TILE_RUN)/activity/activity.tcl $(2) \
	--tile-figures $(3) --out $(POWER_DEMO)/$(4)

power-groups-demo:
	rm -rf $(POWER_DEMO) && mkdir -p $(POWER_DEMO)
	head -c 1000000 $(POWER_TILE_RUN)/power/instances.tsv > $(POWER_DEMO)/cut.tsv
	cut -f 1-4,6 $(POWER_TILE_RUN)/power/instances.tsv > $(POWER_DEMO)/no_leakage.tsv
	printf 'name,figure,value\nnx_tile,power_mw,7.5\n' > $(POWER_DEMO)/figures.csv
	sed 's/core_rst_n\$$_DFF_P_/spare_q$$_DFF_P_/' $(POWER_TILE_RUN)/power/instances.tsv > $(POWER_DEMO)/spare.tsv
	sed 's/core_rst_n\$$_DFF_P_/spare_q$$_DFF_P_/' $(POWER_TILE_RUN)/layout/final.v > $(POWER_DEMO)/spare.v
	{ $(expect_fail) power_cut $(POWER_DEMO)/cut.log '^FAIL nx_tile: (unparsed line|.* has no line)' \
		$(call power_tile,$(POWER_DEMO)/cut.tsv,$(POWER_TILE_RUN)/layout/final.v,$(POWER_TILE_RUN)/report.json,cut); \
	  $(expect_fail) power_no_column $(POWER_DEMO)/no_column.log '^FAIL nx_tile: .* has no column leakage_w' \
		$(call power_tile,$(POWER_DEMO)/no_leakage.tsv,$(POWER_TILE_RUN)/layout/final.v,$(POWER_TILE_RUN)/report.json,no_column); \
	  $(expect_fail) power_total $(POWER_DEMO)/total.log '^FAIL nx_tile total' \
		$(call power_tile,$(POWER_TILE_RUN)/power/instances.tsv,$(POWER_TILE_RUN)/layout/final.v,$(POWER_DEMO)/figures.csv,total); \
	  $(expect_fail) power_no_group $(POWER_DEMO)/no_group.log '^FAIL nx_tile: flop spare_q.* is in no register group' \
		$(call power_tile,$(POWER_DEMO)/spare.tsv,$(POWER_DEMO)/spare.v,$(POWER_TILE_RUN)/report.json,no_group); \
	  $(expect_fail) power_target $(POWER_DEMO)/target.log '^FAIL nx_cluster power target' \
		python3 $(NX_ROOT)/scripts/power_groups.py --tile $(call power_inputs,$(POWER_TILE_RUN)) \
		--tile-figures $(POWER_TILE_RUN)/report.json --cluster $(call power_inputs,$(POWER_CLUSTER_RUN)) \
		--cluster-figures $(POWER_CLUSTER_RUN)/report.json --limits $(POWER_LIMITS) --target-mw 50 \
		--out $(POWER_DEMO)/target; \
	} | tee $(POWER_DEMO)/results
	@passed=$$(grep -c '^PASS demo' $(POWER_DEMO)/results); failed=$$(grep -c '^FAIL demo' $(POWER_DEMO)/results); \
	echo "$$passed passed, $$failed failed"; test $$passed -eq 5 && test $$failed -eq 0

# Each check is run once on a damaged input, and passes here only if it
# names the damage and exits non-zero. The netlist run has no reset at all,
# because the RTL resolves a short reset without one.
CHECK_DEMO := $(CHECKS)/demo
expect_fail = $(NX_ROOT)/tests/cases/expect_fail.sh

checks-demo: $(CHECK_TILE_NETLIST) $(CHECK_CLUSTER_NETLIST) $(CHECKS)/xcheck/tile_rtl.f $(CHECKS)/xcheck/tile_netlist.f \
		$(CHECKS)/xcheck/cluster_netlist.f
	rm -rf $(CHECK_DEMO)
	mkdir -p $(CHECK_DEMO)/rtl
	python3 $(NX_ROOT)/tests/cases/scan_shift/damage.py si $< $(CHECK_DEMO)/scan_si.v
	python3 $(NX_ROOT)/tests/cases/scan_shift/damage.py se $< $(CHECK_DEMO)/scan_se.v
	python3 $(NX_ROOT)/tests/cases/scan_shift/damage.py si $(CHECK_CLUSTER_NETLIST) $(CHECK_DEMO)/cluster_si.v
	python3 $(NX_ROOT)/tests/cases/scan_shift/damage.py se $(CHECK_CLUSTER_NETLIST) $(CHECK_DEMO)/cluster_se.v
	awk -F '\t' -v OFS='\t' '$$2 == "scan_out[3]" { $$4 = $$4 - 1 } 1' $(CHECK_TILE_CHAINS) > $(CHECK_DEMO)/short_chain.tsv
	python3 $(NX_ROOT)/tests/cases/scan_shift/join_port.py $< $(CHECK_DEMO)/joined.v 'scan_out[3]'
	python3 $(NX_ROOT)/tests/cases/xcheck/end_on_data.py $< $(CHECK_DEMO)/data_end.v 'scan_out[5]'
	sed 's|^$(CHECK_TILE_NETLIST)$$|$(CHECK_DEMO)/data_end.v|' $(CHECKS)/xcheck/tile_netlist.f > $(CHECK_DEMO)/data_end.f
	python3 $(NX_ROOT)/tests/cases/xcheck/drop_tie.py $(NX_ROOT)/rtl/nx_tile.sv $(CHECK_DEMO)/rtl/nx_tile.sv
	sed 's|^$(NX_ROOT)/rtl/nx_tile.sv$$|$(CHECK_DEMO)/rtl/nx_tile.sv|' $(CHECKS)/xcheck/tile_rtl.f > $(CHECK_DEMO)/tile_rtl.f
	python3 $(NX_ROOT)/tests/cases/slvt/swap_vt.py $< $(CHECK_DEMO)/slvt.v
	{ $(expect_fail) scan_si $(CHECK_DEMO)/scan_si.log '^FAIL (trace|cover)' $(call scan_shift_tile,$(CHECK_DEMO)/scan_si.v,$(CHECK_DEMO)/scan_si); \
	  $(expect_fail) scan_se $(CHECK_DEMO)/scan_se.log '^FAIL shift' $(call scan_shift_tile,$(CHECK_DEMO)/scan_se.v,$(CHECK_DEMO)/scan_se); \
	  $(expect_fail) scan_report $(CHECK_DEMO)/scan_report.log '^FAIL length: scan_out\[3\]' \
		$(call scan_shift,$<,$(CHECK_DEMO)/scan_report,$(CHECK_DEMO)/short_chain.tsv,--gate-model $(CHECK_GATE_MODEL)); \
	  $(expect_fail) scan_cluster_si $(CHECK_DEMO)/scan_cluster_si.log '^FAIL (trace|cover)' \
		$(call scan_shift_cluster,$(CHECK_DEMO)/cluster_si.v,$(CHECK_DEMO)/scan_cluster_si); \
	  $(expect_fail) scan_cluster_se $(CHECK_DEMO)/scan_cluster_se.log '^FAIL shift' \
		$(call scan_shift_cluster,$(CHECK_DEMO)/cluster_se.v,$(CHECK_DEMO)/scan_cluster_se); \
	  $(expect_fail) drivers_joined $(CHECK_DEMO)/drivers_joined.log '^FAIL drivers' $(call netlist_drivers,$(CHECK_DEMO)/joined.v); \
	  $(expect_fail) xcheck_no_reset $(CHECK_DEMO)/xcheck_no_reset.log '^FAIL xcheck: link_n_out' \
		$(FOUR_STATE) -f $(CHECKS)/xcheck/tile_netlist.f --top xcheck_tile_tb +reset_cycles=0; \
	  $(expect_fail) xcheck_data_end $(CHECK_DEMO)/xcheck_data_end.log '^FAIL xcheck: scan_out' \
		$(FOUR_STATE) -f $(CHECK_DEMO)/data_end.f --top xcheck_tile_tb; \
	  $(expect_fail) xcheck_cluster_no_reset $(CHECK_DEMO)/xcheck_cluster_no_reset.log '^FAIL xcheck: link_n0_out' \
		$(FOUR_STATE) -f $(CHECKS)/xcheck/cluster_netlist.f --top xcheck_cluster_tb +reset_cycles=0; \
	  $(expect_fail) xcheck_no_tie $(CHECK_DEMO)/xcheck_no_tie.log '^FAIL xcheck: scan_ring_out' \
		$(FOUR_STATE) -f $(CHECK_DEMO)/tile_rtl.f --top xcheck_tile_tb; \
	  $(expect_fail) slvt_over $(CHECK_DEMO)/slvt.log '^FAIL slvt' python3 $(NX_ROOT)/scripts/slvt_share.py $(CHECK_DEMO)/slvt.v; \
	} | tee $(CHECK_DEMO)/results
	@passed=$$(grep -c '^PASS demo' $(CHECK_DEMO)/results); failed=$$(grep -c '^FAIL demo' $(CHECK_DEMO)/results); \
	echo "$$passed passed, $$failed failed"; test $$passed -eq 11 && test $$failed -eq 0
