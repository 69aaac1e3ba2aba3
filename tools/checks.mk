# simulator entries of the project's own checks
# VERILATE takes Verilator's options, FOUR_STATE runs a file list from an unknown start
VERILATE = $(POPPY) verilate
FOUR_STATE = $(POPPY) sim --seed 1

# worst slack by net class with the router's coupling-aware timing
# Both levels are read from the final databases with the parasitics that the
# sign-off runs extracted, one session a level, mode and corner, since a
# session with several corners mixes their clock latencies. Each session
# times every endpoint with coupling and again without it.
CROSSTALK ?= $(NX_ROOT)/build/crosstalk
CROSSTALK_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
CROSSTALK_CLUSTER_DB ?= $(CLUSTER_RESULTS)/6_final.odb
CROSSTALK_TILE_PARASITICS ?= $(NX_ROOT)/build/signoff/nx_tile_full/parasitics
CROSSTALK_CLUSTER_PARASITICS ?= $(NX_ROOT)/build/signoff/nx_cluster_full/parasitics
CROSSTALK_TILE_VIEWS ?= $(TILE_VIEWS)
CROSSTALK_LIMIT ?= 0
CROSSTALK_LEVELS := nx_tile nx_cluster
CROSSTALK_MODES := func shift
CROSSTALK_CORNERS := slow fast
CROSSTALK_TABLES := $(foreach level,$(CROSSTALK_LEVELS),$(foreach mode,$(CROSSTALK_MODES),\
	$(foreach corner,$(CROSSTALK_CORNERS),$(CROSSTALK)/$(level)_$(mode)_$(corner).tsv)))
crosstalk_db_nx_tile = $(CROSSTALK_TILE_DB)
crosstalk_db_nx_cluster = $(CROSSTALK_CLUSTER_DB)
crosstalk_parasitics_nx_tile = $(CROSSTALK_TILE_PARASITICS)
crosstalk_parasitics_nx_cluster = $(CROSSTALK_CLUSTER_PARASITICS)
crosstalk_spef_slow := SS
crosstalk_spef_fast := FF
crosstalk_check_slow := setup
crosstalk_check_fast := hold

# $(call crosstalk_session,level,mode,corner,parasitics,folder[,database])
crosstalk_session = rm -f $(5)/$(1)_$(2)_$(3).tsv; \
	NX_ROOT=$(NX_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) CROSSTALK_LEVEL=$(1) CROSSTALK_MODE=$(2) CROSSTALK_CORNER=$(3) \
	CROSSTALK_CHECK=$(crosstalk_check_$(3)) CROSSTALK_DB=$(if $(6),$(6),$(crosstalk_db_$(1))) CROSSTALK_SPEF=$(4) \
	CROSSTALK_SDC=$(NX_ROOT)/constraints/$(1)_$(2).sdc CROSSTALK_LIBERTY='$(VIEW_LIBERTY_$(3))' \
	CROSSTALK_TILE_LIBERTY=$(CROSSTALK_TILE_VIEWS)/nx_tile_$(3).lib \
	CROSSTALK_TABLE=$(5)/$(1)_$(2)_$(3).tsv CROSSTALK_REPORT=$(5)/$(1)_$(2)_$(3).rpt \
	$(call router,$(NX_ROOT)/tools/crosstalk.tcl,$(5)/$(1)_$(2)_$(3).log)
crosstalk_summary = python3 $(NX_ROOT)/scripts/crosstalk_summary.py --limit $(CROSSTALK_LIMIT)

# Every session runs, and the summary fails on a session that left no table.
.PHONY: crosstalk crosstalk-demo
crosstalk:
	mkdir -p $(CROSSTALK)
	rm -f $(CROSSTALK_TABLES) $(CROSSTALK)/summary.tsv $(CROSSTALK)/report.txt
	@status=0; \
	$(foreach level,$(CROSSTALK_LEVELS),$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),\
		echo "crosstalk $(level) $(mode) $(corner)"; \
		( $(call crosstalk_session,$(level),$(mode),$(corner),$(crosstalk_parasitics_$(level))/$(crosstalk_spef_$(corner)).spef,$(CROSSTALK)) ) \
		|| { echo "FAIL session $(level) $(mode) $(corner)"; status=1; };))) \
	$(crosstalk_summary) --out $(CROSSTALK) $(CROSSTALK_TABLES) || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL crosstalk"; else echo "PASS crosstalk"; fi; \
	exit $$status

# The demo reads the cluster with the coupling of one tile-to-tile link net
# scaled up, a class that meets setup with coupling on the real layout, and
# passes only if the summary fails on that class. A table cut short must fail
# as unparsed.
CROSSTALK_DEMO ?= $(CROSSTALK)/demo
CROSSTALK_DEMO_LOAD ?= u_tile_r1_c0/link_e_in[6]
CROSSTALK_DEMO_FACTOR ?= 128

crosstalk-demo:
	rm -rf $(CROSSTALK_DEMO) && mkdir -p $(CROSSTALK_DEMO)/coupled $(CROSSTALK_DEMO)/cut
	python3 $(NX_ROOT)/tests/cases/crosstalk/scale_net.py $(CROSSTALK_CLUSTER_PARASITICS)/SS.spef \
		$(CROSSTALK_DEMO)/scaled.spef '$(CROSSTALK_DEMO_LOAD)' $(CROSSTALK_DEMO_FACTOR)
	-( $(call crosstalk_session,nx_cluster,func,slow,$(CROSSTALK_DEMO)/scaled.spef,$(CROSSTALK_DEMO)/coupled) )
	-( $(call crosstalk_session,nx_tile,func,slow,$(CROSSTALK_TILE_PARASITICS)/SS.spef,$(CROSSTALK_DEMO)/cut) )
	-head -n 200 $(CROSSTALK_DEMO)/cut/nx_tile_func_slow.tsv > $(CROSSTALK_DEMO)/cut/cut.tsv
	{ $(expect_fail) crosstalk_scaled_net $(CROSSTALK_DEMO)/scaled.log '^FAIL nx_cluster func slow setup tile-to-tile links' \
		$(crosstalk_summary) --out $(CROSSTALK_DEMO)/coupled $(CROSSTALK_DEMO)/coupled/nx_cluster_func_slow.tsv; \
	  $(expect_fail) crosstalk_cut_table $(CROSSTALK_DEMO)/cut.log '^FAIL cut.tsv: .* cut short' \
		$(crosstalk_summary) --out $(CROSSTALK_DEMO)/cut $(CROSSTALK_DEMO)/cut/cut.tsv; \
	} | tee $(CROSSTALK_DEMO)/results
	@passed=$$(grep -c '^PASS demo' $(CROSSTALK_DEMO)/results); failed=$$(grep -c '^FAIL demo' $(CROSSTALK_DEMO)/results); \
	echo "$$passed passed, $$failed failed"; test $$passed -eq 2 && test $$failed -eq 0

# chip-level hops of chip-links under the same aim, with coupling and without
CROSSTALK_LINKS ?= $(CROSSTALK)/links
CROSSTALK_LINKS_NETLIST ?= $(LINKS_NETLIST)
CROSSTALK_LINKS_SPEF_slow ?= $(LINKS_SPEF_slow)
CROSSTALK_LINKS_SPEF_fast ?= $(LINKS_SPEF_fast)
crosstalk_terms_coupled := 1
crosstalk_terms_plain := 0

# $(call crosstalk_links_session,mode,corner,reading)
crosstalk_links_session = ( folder=$(CROSSTALK_LINKS)/$(3); mkdir -p $$folder/$(1)_$(2) && \
	python3 $(NX_ROOT)/scripts/chip_wrapper.py --netlist $(CROSSTALK_LINKS_NETLIST) --spef $(CROSSTALK_LINKS_SPEF_$(2)) \
		--out $$folder/$(1)_$(2) > $$folder/$(1)_$(2)/wrapper.log && \
	NX_ROOT=$(NX_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) LINKS_MODE=$(1) LINKS_CORNER=$(2) \
	LINKS_CHECK=$(crosstalk_check_$(2)) LINKS_LIBERTY='$(VIEW_LIBERTY_$(2))' \
	LINKS_TILE_LIBERTY=$(CROSSTALK_TILE_VIEWS)/nx_tile_$(2).lib LINKS_NETLIST=$(CROSSTALK_LINKS_NETLIST) \
	LINKS_SPEF=$(CROSSTALK_LINKS_SPEF_$(2)) LINKS_WORK=$$folder/$(1)_$(2) LINKS_REPORT=$$folder/$(1)_$(2).rpt \
	LINKS_TABLE=$$folder/$(1)_$(2).tsv CROSSTALK_TERMS=$(crosstalk_terms_$(3)) \
	$(call router,$(NX_ROOT)/tools/crosstalk_links.tcl,$$folder/$(1)_$(2).log) )

.PHONY: crosstalk-links
crosstalk-links:
	rm -rf $(CROSSTALK_LINKS) && mkdir -p $(CROSSTALK_LINKS)
	@status=0; \
	$(foreach reading,coupled plain,$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),\
		echo "chip links $(mode) $(corner) $(reading)"; \
		$(call crosstalk_links_session,$(mode),$(corner),$(reading)) || { echo "FAIL session $(mode) $(corner) $(reading)"; status=1; };))) \
	$(crosstalk_summary) --out $(CROSSTALK_LINKS) --hops $(CROSSTALK_LINKS)/coupled $(CROSSTALK_LINKS)/plain || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL crosstalk links"; else echo "PASS crosstalk links"; fi; \
	exit $$status

# Trial, not part of the flow or of make signoff: stronger drivers on the
# cluster top's paths that miss with coupling. Each round reads the top with
# coupling on the router's own extraction (func and shift setup at SS, hold
# at FF) and makes the cells on the failing setup paths stronger
# (flow/nx_cluster/drive_eco.tcl); no cell is added. The summary of every
# round is kept; the target fails only if a session or a round fails to run.
DRIVE_TRIAL ?= $(CROSSTALK)/drive_trial
DRIVE_TRIAL_ROUNDS ?= 3
DRIVE_TRIAL_RESULTS = $(DRIVE_TRIAL)/orfs/results/asap7/nx_cluster/base
DRIVE_TRIAL_READINGS := func_slow shift_slow func_fast
drive_trial_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CLUSTER_SCRIPTS)/config.mk \
	WORK_HOME=$(DRIVE_TRIAL)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) run
# output pins of the setup paths that miss with coupling, from a session's table
drive_trial_pins = awk -F'\t' '$$1=="path" && $$2=="coupled" && $$4<0 {n=split($$9,a," "); for(i=1;i<=n;i++) print a[i]}'

drive_trial_session = $(call crosstalk_session,nx_cluster,$(word 1,$(subst _, ,$(1))),$(word 2,$(subst _, ,$(1))),$(DRIVE_TRIAL_RESULTS)/round$$round.spef,$$folder,$(DRIVE_TRIAL_RESULTS)/round$$round.odb)

.PHONY: cluster-drive-trial
cluster-drive-trial:
	rm -rf $(DRIVE_TRIAL) && mkdir -p $(DRIVE_TRIAL_RESULTS)
	cp $(CLUSTER_RESULTS)/5_1_grt.sdc $(DRIVE_TRIAL_RESULTS)/
	cp $(CLUSTER_RESULTS)/5_2_route.odb $(DRIVE_TRIAL_RESULTS)/round0.odb
	DRIVE_IN=round0.odb DRIVE_OUT=round0 $(drive_trial_flow) RUN_SCRIPT=$(CLUSTER_SCRIPTS)/drive_extract.tcl \
		> $(DRIVE_TRIAL)/round0.log 2>&1 || (tail -20 $(DRIVE_TRIAL)/round0.log; false)
	set -e; round=0; while :; do \
		folder=$(DRIVE_TRIAL)/round$$round; mkdir -p $$folder; \
		$(foreach reading,$(DRIVE_TRIAL_READINGS),\
			( $(call drive_trial_session,$(reading)) );) \
		$(crosstalk_summary) --out $$folder $(addprefix $$folder/nx_cluster_,$(addsuffix .tsv,$(DRIVE_TRIAL_READINGS))) \
			> $$folder/verdict.txt || true; \
		grep -q "passed, .* failed" $$folder/verdict.txt; \
		echo "round $$round: $$(tail -1 $$folder/verdict.txt)"; \
		if [ $$round -ge $(DRIVE_TRIAL_ROUNDS) ]; then break; fi; \
		cat $$folder/nx_cluster_func_slow.tsv $$folder/nx_cluster_shift_slow.tsv | $(drive_trial_pins) | sort -u > $$folder/pins.txt; \
		next=$$((round + 1)); \
		DRIVE_IN=round$$round.odb DRIVE_OUT=round$$next DRIVE_PINS=$$folder/pins.txt $(drive_trial_flow) \
			RUN_SCRIPT=$(CLUSTER_SCRIPTS)/drive_eco.tcl > $(DRIVE_TRIAL)/round$$next.log 2>&1 \
			|| { tail -20 $(DRIVE_TRIAL)/round$$next.log; false; }; \
		grep "^drive_eco:" $(DRIVE_TRIAL)/round$$next.log; \
		round=$$next; \
	done
