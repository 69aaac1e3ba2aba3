.PHONY: flat-timing handoff handoff-cluster-views signoff-all

SIGNOFF ?= signoff
SIGNOFF_RUNS := $(NX_ROOT)/build/signoff

# flat setup and hold across the hierarchy
# Netlists and parasitics are those the sign-off runs exported and extracted,
# so that flat timing sees exactly the layouts that were judged.
FLAT := $(NX_ROOT)/build/flat
FLAT_TILE_RUN ?= $(SIGNOFF_RUNS)/nx_tile_full
FLAT_CLUSTER_RUN ?= $(SIGNOFF_RUNS)/nx_cluster_full
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SETUP_LIMIT ?= 0
FLAT_HOLD_LIMIT ?= 0
flat_spef_slow := SS
flat_spef_fast := FF

# $(call flat_session,mode,corner)
flat_session = NX_ROOT=$(NX_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_LIBERTY='$(VIEW_LIBERTY_$(2))' FLAT_WORK=$(FLAT)/work_$(1)_$(2) \
	FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_RUN)/layout/final.v \
	FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_RUN)/parasitics/$(flat_spef_$(2)).spef \
	FLAT_TILE_NETLIST=$(FLAT_TILE_RUN)/layout/final.v \
	FLAT_TILE_SPEF=$(FLAT_TILE_RUN)/parasitics/$(flat_spef_$(2)).spef \
	FLAT_SETUP_LIMIT=$(FLAT_SETUP_LIMIT) FLAT_HOLD_LIMIT=$(FLAT_HOLD_LIMIT) \
	FLAT_REPORT=$(FLAT)/$(1)_$(2).rpt FLAT_SUMMARY=$(FLAT)/$(1)_$(2).line \
	$(call router,$(NX_ROOT)/scripts/flat_timing.tcl,$(FLAT)/$(1)_$(2).log)

# One session a mode and corner, since a session with several corners mixes
# their clock latencies. Every session runs, and the target fails afterwards
# if any of them failed, left no figures, or linked a net with two drivers.
flat-timing:
	mkdir -p $(FLAT)
	rm -f $(FLAT)/*.line $(FLAT)/summary.tsv
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		echo "flat timing $(mode) $(corner)"; ( $(call flat_session,$(mode),$(corner)) ) || status=1;)) \
	printf 'mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps\tverdict\n' > $(FLAT)/summary.tsv; \
	for session in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))); do \
		if [ -s $(FLAT)/$$session.line ]; then cat $(FLAT)/$$session.line >> $(FLAT)/summary.tsv; \
		else printf '%s\tno figures\n' $$session >> $(FLAT)/summary.tsv; status=1; fi; \
		if grep -q 'STA-3490' $(FLAT)/$$session.log; then echo "$$session: a net has two drivers"; status=1; fi; \
	done; \
	column -t $(FLAT)/summary.tsv; \
	test $$(grep -c 'PASS$$' $(FLAT)/summary.tsv) -eq 4 || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL flat timing"; else echo "PASS flat timing"; fi; \
	exit $$status

# hand-off views of both levels
HANDOFF := $(NX_ROOT)/build/handoff
HANDOFF_TILE := $(HANDOFF)/nx_tile
HANDOFF_CLUSTER := $(HANDOFF)/nx_cluster
HANDOFF_CORNERS := slow typical fast
CLUSTER_ROUTED := $(CLUSTER_RESULTS)/6_final.odb

# cluster abstract, Liberty and parasitics, one session a corner
# The SDC copy leaves out set_driving_cell, which the timing model would
# otherwise count into every arc. The sessions take the tile view of their own
# corner and keep scan_en free, so that the scan ports keep their arcs.
define cluster_views_tcl
set platform $$::env(PLATFORM_DIR)
set corner $$::env(VIEW_CORNER)
set views $$::env(VIEW_FOLDER)

read_lef $$platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $$platform/lef/asap7sc7p5t_28_$${flavor}_1x_220121a.lef
}
read_lef $$platform/lef/fakeram_256x128.lef
read_lef $$::env(VIEW_TILE_LEF)
foreach library $$::env(VIEW_LIBERTY) {
  read_liberty $$library
}
read_liberty $$platform/lib/NLDM/fakeram_256x128.lib
read_liberty $$::env(VIEW_TILE_LIB)
read_db $$::env(VIEW_DB)

source $$platform/setRC.tcl
extract_parasitics -ext_model_file $$platform/rcx_patterns.rules
write_spef $$views/nx_cluster_$$corner.spef
read_spef $$views/nx_cluster_$$corner.spef

set ::clock_tree_built 1
set nx_scan_en_free 1
read_sdc $$::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name nx_cluster_$$corner $$views/nx_cluster_$$corner.lib
report_clock_latency -include_internal_latency > $$::env(VIEW_REPORTS)/latency_$$corner.rpt

if {$$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $$views/nx_cluster.lef
}
endef

HANDOFF_WORK := $(HANDOFF)/work
CLUSTER_VIEW_SDC := $(HANDOFF_WORK)/nx_cluster_func.sdc

$(CLUSTER_VIEW_SDC): $(CLUSTER_SDC)
	mkdir -p $(dir $@)
	cp $(NX_ROOT)/constraints/nx_cluster_func.sdc $@
	grep -v '^set_driving_cell' $(NX_ROOT)/constraints/nx_cluster_common.sdc > $(dir $@)nx_cluster_common.sdc
	! grep -q set_driving_cell $@ $(dir $@)nx_cluster_common.sdc

$(HANDOFF_WORK)/cluster_views.tcl: export CLUSTER_VIEWS_TCL = $(cluster_views_tcl)
$(HANDOFF_WORK)/cluster_views.tcl: $(NX_ROOT)/scripts/handoff.mk
	mkdir -p $(dir $@)
	printf '%s\n' "$$CLUSTER_VIEWS_TCL" > $@

# The final database has no rule here, so that a hand-off never starts the
# layout flow. A missing one fails.
$(HANDOFF_CLUSTER)/nx_cluster_%.lib: $(CLUSTER_ROUTED) $(CLUSTER_VIEW_SDC) $(HANDOFF_WORK)/cluster_views.tcl
	mkdir -p $(HANDOFF_CLUSTER)
	VIEW_CORNER=$* VIEW_FOLDER=$(HANDOFF_CLUSTER) VIEW_REPORTS=$(HANDOFF_WORK) VIEW_DB=$(CLUSTER_ROUTED) VIEW_SDC=$(CLUSTER_VIEW_SDC) \
	VIEW_LIBERTY='$(VIEW_LIBERTY_$*)' VIEW_TILE_LEF=$(TILE_VIEWS)/nx_tile.lef VIEW_TILE_LIB=$(TILE_VIEWS)/nx_tile_$*.lib \
		$(call router,$(HANDOFF_WORK)/cluster_views.tcl,$(HANDOFF_WORK)/cluster_$*.log)
	test -s $@ && test -s $(HANDOFF_CLUSTER)/nx_cluster_$*.spef

$(HANDOFF_CLUSTER)/nx_cluster.lef: $(HANDOFF_CLUSTER)/nx_cluster_slow.lib
	test -s $@

handoff-cluster-views: $(addprefix $(HANDOFF_CLUSTER)/nx_cluster_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
	$(HANDOFF_CLUSTER)/nx_cluster.lef

# Everything else is copied from the final databases and the tile's views.
# The SDCs go with the common file they source, and with the port-budget
# procedures of /opt/signoff/sdc.tcl that they read.
handoff: handoff-cluster-views
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_CLUSTER)
	cp $(TILE_FINAL)/nx_tile.gds $(TILE_FINAL)/nx_tile.v $(HANDOFF_TILE)/
	cp $(TILE_VIEWS)/nx_tile.lef $(TILE_VIEWS)/nx_tile_pins.tsv $(HANDOFF_TILE)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/nx_tile_$(corner).lib $(TILE_VIEWS)/nx_tile_$(corner).spef) $(HANDOFF_TILE)/
	cp $(TILE_SDC) $(HANDOFF_TILE)/
	cp $(CLUSTER_FINAL)/nx_cluster.gds $(CLUSTER_FINAL)/nx_cluster.v $(HANDOFF_CLUSTER)/
	cp $(CLUSTER_SDC) $(HANDOFF_CLUSTER)/
	cd $(HANDOFF) && find nx_tile nx_cluster -type f -printf '%p\t%s\n' | sort > $(HANDOFF_WORK)/sizes.tsv
	cd $(HANDOFF) && { printf 'file\tbytes\tsha256\n'; \
		while IFS="$$(printf '\t')" read -r name bytes; do \
			printf '%s\t%s\t%s\n' "$$name" "$$bytes" "$$(sha256sum "$$name" | cut -d' ' -f1)"; \
		done < $(HANDOFF_WORK)/sizes.tsv; } > MANIFEST.tsv
	test $$(tail -n +2 $(HANDOFF)/MANIFEST.tsv | wc -l) -eq 25
	column -t $(HANDOFF)/MANIFEST.tsv

# every level from a clean checkout to GDS, both sign-off runs, then the own
# checks
# Failures are collected in a file and judged at the end, so that every run
# and check is seen. Only the check loop calls make, so that make -n prints
# the sign-off runs without starting them.
SIGNOFF_ALL_CHECKS := flat-timing scan-shift-tile xcheck-tile xcheck-cluster slvt-tile slvt-cluster cluster-clock
SIGNOFF_ALL_FAILED := $(FLAT)/signoff_all.failed

signoff-all:
	$(MAKE) -C $(NX_ROOT) tile-final tile-views
	$(MAKE) -C $(NX_ROOT) cluster-final
	mkdir -p $(FLAT)
	rm -f $(SIGNOFF_ALL_FAILED)
	cd $(NX_ROOT) && $(SIGNOFF) run signoff/nx_tile.toml --out $(FLAT_TILE_RUN) || echo "signoff nx_tile" >> $(SIGNOFF_ALL_FAILED)
	cd $(NX_ROOT) && $(SIGNOFF) run signoff/nx_cluster.toml --out $(FLAT_CLUSTER_RUN) || echo "signoff nx_cluster" >> $(SIGNOFF_ALL_FAILED)
	for check in $(SIGNOFF_ALL_CHECKS); do \
		$(MAKE) -C $(NX_ROOT) $$check CHECK_TILE_DB=$(TILE_ROUTED) CHECK_CLUSTER_DB=$(CLUSTER_ROUTED) \
			|| echo "$$check" >> $(SIGNOFF_ALL_FAILED); \
	done
	@if [ -s $(SIGNOFF_ALL_FAILED) ]; then echo "FAIL signoff-all:" $$(cat $(SIGNOFF_ALL_FAILED)); exit 1; fi
	@echo "PASS signoff-all"
