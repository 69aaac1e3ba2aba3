.PHONY: flat-timing scan-en-settle scan-en-settle-demo handoff handoff-cluster-views handoff-sdc handoff-reports handoff-demo chip-links array-route \
	signoff-all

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
	FLAT_LIBERTY='$(VIEW_LIBERTY_$(2))' \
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

# time that scan_en needs to settle after a change
# scan_en is static in each mode and has no budget at the core period, so the
# integration notes give this time instead, read flat on the judged layouts.
# The limit is the figure that they state. The fast corner gives the hold
# margin of a change at the clock edge.
SETTLE := $(NX_ROOT)/build/scan_en_settle
SCAN_EN_SETTLE_LIMIT ?= 2100

# $(call settle_session,folder,corner,limit,tile parasitics)
settle_session = NX_ROOT=$(NX_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$(2) \
	FLAT_LIBERTY='$(VIEW_LIBERTY_$(2))' \
	FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_RUN)/layout/final.v \
	FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_RUN)/parasitics/$(flat_spef_$(2)).spef \
	FLAT_TILE_NETLIST=$(FLAT_TILE_RUN)/layout/final.v FLAT_TILE_SPEF=$(4) \
	SETTLE_LIMIT=$(3) SETTLE_REPORT=$(1)/$(2).rpt SETTLE_SUMMARY=$(1)/$(2).line \
	$(call router,$(NX_ROOT)/scripts/scan_en_settle.tcl,$(1)/$(2).log)

scan-en-settle:
	rm -rf $(SETTLE) && mkdir -p $(SETTLE)
	$(foreach corner,slow fast,$(call settle_session,$(SETTLE),$(corner),$(SCAN_EN_SETTLE_LIMIT),$(strip \
		$(FLAT_TILE_RUN))/parasitics/$(flat_spef_$(corner)).spef) &&) true
	grep -h '^PASS scan_en settle' $(SETTLE)/slow.log $(SETTLE)/fast.log
	sed -n '4,8p' $(SETTLE)/slow.rpt $(SETTLE)/fast.rpt

# a limit below the layout's figure, and a missing tile parasitics file
scan-en-settle-demo:
	rm -rf $(SETTLE)_demo && mkdir -p $(SETTLE)_demo/tight $(SETTLE)_demo/missing
	@{ if ( $(call settle_session,$(SETTLE)_demo/tight,slow,100,$(FLAT_TILE_RUN)/parasitics/SS.spef) ) > /dev/null 2>&1; \
	  then echo "FAIL demo scan_en_settle_tight: the check passed"; \
	  elif grep -q '^FAIL scan_en settle: clk' $(SETTLE)_demo/tight/slow.log; \
	  then echo "PASS demo scan_en_settle_tight: $$(grep -h '^FAIL scan_en settle' $(SETTLE)_demo/tight/slow.log)"; \
	  else echo "FAIL demo scan_en_settle_tight: no verdict line"; fi; \
	  if ( $(call settle_session,$(SETTLE)_demo/missing,slow,$(SCAN_EN_SETTLE_LIMIT),$(SETTLE)_demo/none.spef) ) \
	    > /dev/null 2>&1; \
	  then echo "FAIL demo scan_en_settle_missing: the check passed"; \
	  elif grep -q 'missing input .*none.spef' $(SETTLE)_demo/missing/slow.log; \
	  then echo "PASS demo scan_en_settle_missing: missing input none.spef"; \
	  else echo "FAIL demo scan_en_settle_missing: no error line"; fi; } | tee $(SETTLE)_demo/results
	@test $$(grep -c '^PASS demo' $(SETTLE)_demo/results) -eq 2

# hand-off views of both levels
# Views, constraints and reports are made under work/, and the hand-off
# folders are then filled afresh, so that no file of an earlier hand-off stays.
HANDOFF := $(NX_ROOT)/build/handoff
HANDOFF_TILE := $(HANDOFF)/nx_tile
HANDOFF_CLUSTER := $(HANDOFF)/nx_cluster
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_VIEWS := $(HANDOFF_WORK)/views
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
CLUSTER_ROUTED := $(CLUSTER_RESULTS)/6_final.odb
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# cluster abstract, Liberty and parasitics, one session a corner
# The SDC copy leaves out set_driving_cell, which the timing model would
# otherwise count into every arc. The sessions take the tile view of their own
# corner.
CLUSTER_VIEW_SDC := $(HANDOFF_WORK)/nx_cluster_func.sdc

$(CLUSTER_VIEW_SDC): $(CLUSTER_SDC)
	mkdir -p $(dir $@)
	cp $(NX_ROOT)/constraints/nx_cluster_func.sdc $@
	grep -v '^set_driving_cell' $(NX_ROOT)/constraints/nx_cluster_common.sdc > $(dir $@)nx_cluster_common.sdc
	! grep -q set_driving_cell $@ $(dir $@)nx_cluster_common.sdc

# The final database has no rule here, so that a hand-off never starts the
# layout flow. A missing one fails.
$(HANDOFF_VIEWS)/nx_cluster_%.lib: $(CLUSTER_ROUTED) $(CLUSTER_VIEW_SDC) $(NX_ROOT)/scripts/cluster_views.tcl
	mkdir -p $(HANDOFF_VIEWS)
	VIEW_CORNER=$* VIEW_FOLDER=$(HANDOFF_VIEWS) VIEW_REPORTS=$(HANDOFF_VIEWS) VIEW_DB=$(CLUSTER_ROUTED) \
	VIEW_SDC=$(CLUSTER_VIEW_SDC) VIEW_LEF=$(HANDOFF_VIEWS)/nx_cluster_blocked.lef VIEW_LIBERTY='$(VIEW_LIBERTY_$*)' \
	VIEW_TILE_LEF=$(TILE_VIEWS)/nx_tile.lef VIEW_TILE_LIB=$(TILE_VIEWS)/nx_tile_$*.lib \
		$(call router,$(NX_ROOT)/scripts/cluster_views.tcl,$(HANDOFF_VIEWS)/cluster_$*.log)
	test -s $@ && test -s $(HANDOFF_VIEWS)/nx_cluster_$*.spef

$(HANDOFF_VIEWS)/nx_cluster_blocked.lef: $(HANDOFF_VIEWS)/nx_cluster_slow.lib
	test -s $@

# With pins inside the outline, M8 and M9 are blocked only 0.5 um around the
# bump straps, so that a chip route can run along the gaps between them and
# drop onto each pin.
ABSTRACT_WINDOW_LAYERS := M8,M9
ABSTRACT_WINDOW_MARGIN := 0.5

$(HANDOFF_VIEWS)/nx_cluster.lef: $(HANDOFF_VIEWS)/nx_cluster_blocked.lef $(NX_ROOT)/scripts/open_windows.py
	python3 $(NX_ROOT)/scripts/open_windows.py --lef-in $< --lef-out $@ --gds $(CLUSTER_FINAL)/nx_cluster.gds \
		--layer-map $(LAYER_MAP) --layers $(ABSTRACT_WINDOW_LAYERS) --margin $(ABSTRACT_WINDOW_MARGIN)

handoff-cluster-views: $(addprefix $(HANDOFF_VIEWS)/nx_cluster_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
	$(HANDOFF_VIEWS)/nx_cluster.lef

# self-contained constraints of each level and mode
# $(call handoff_sdc,top,mode,netlist,parasitics,liberty)
HANDOFF_SDC := $(HANDOFF_WORK)/sdc
handoff_sdc = ( NX_ROOT=$(NX_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) SDC_TOP=$(1) \
	SDC_SOURCE=$(NX_ROOT)/constraints/$(1)_$(2).sdc SDC_NETLIST=$(3) SDC_SPEF=$(4) SDC_LIBERTY='$(5)' \
	SDC_OUT=$(HANDOFF_SDC)/$(1)_$(2).sdc $(call router,$(NX_ROOT)/scripts/handoff_sdc.tcl,$(HANDOFF_SDC)/$(1)_$(2).log) )

handoff-sdc: handoff-cluster-views
	rm -rf $(HANDOFF_SDC) && mkdir -p $(HANDOFF_SDC)
	$(foreach mode,$(HANDOFF_MODES),\
		$(call handoff_sdc,nx_tile,$(mode),$(TILE_FINAL)/nx_tile.v,$(TILE_VIEWS)/nx_tile_slow.spef,$(SLOW_LIBERTY)) && \
		$(call handoff_sdc,nx_cluster,$(mode),$(CLUSTER_FINAL)/nx_cluster.v,$(HANDOFF_VIEWS)/nx_cluster_slow.spef,\
			$(SLOW_LIBERTY) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/nx_tile_slow.lib) && ) true
	grep -h '^sdc ' $(HANDOFF_SDC)/*.log
	python3 $(NX_ROOT)/scripts/check_sdc.py $(foreach top,nx_tile nx_cluster,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$(top)_$(mode).sdc))

# timing and drop reports of the sign-off runs
# The excerpts under runs/ are copies of these, taken from a recorded run.
HANDOFF_REPORTS := $(HANDOFF_WORK)/reports
# excerpts of each recorded run are copied from here into runs/ by hand
HANDOFF_EXCERPTS ?= $(NX_ROOT)/build/handoff/excerpts
HANDOFF_TILE_RUN ?= $(SIGNOFF_RUNS)/nx_tile_full
HANDOFF_CLUSTER_RUN ?= $(SIGNOFF_RUNS)/nx_cluster_full
REPORT_FILES := timing.txt ir.txt cells.tsv $(foreach level,nx_tile nx_cluster,$(foreach rail,VDD VSS,drop_$(level)_$(rail).png))
DENSITY_FILES := $(foreach level,nx_tile nx_cluster,current_density_$(level).txt current_density_$(level).tsv)

handoff-reports:
	rm -rf $(HANDOFF_REPORTS)
	python3 $(NX_ROOT)/scripts/handoff_reports.py --tile-run $(HANDOFF_TILE_RUN) --cluster-run $(HANDOFF_CLUSTER_RUN) \
		--out $(HANDOFF_REPORTS)
	python3 $(NX_ROOT)/scripts/cell_counts.py --tile $(HANDOFF_TILE_RUN)/layout/final.def \
		--cluster $(HANDOFF_CLUSTER_RUN)/layout/final.def > $(HANDOFF_REPORTS)/cells.tsv
	mkdir -p $(HANDOFF_EXCERPTS)
	cp $(addprefix $(HANDOFF_REPORTS)/,$(REPORT_FILES)) $(HANDOFF_EXCERPTS)/

# The abstracts are checked against the GDS of their level, pin by pin, and
# the tile leaves M7 to M9 free for the top.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
check_abstract = python3 $(NX_ROOT)/scripts/check_abstract.py --layer-map $(LAYER_MAP) --tech-lef $(TECH_LEF)
TILE_BLOCKED := M1,M2,M3,M4,M5,M6
TILE_FREE := M7,M8,M9
CLUSTER_BLOCKED := M1,M2,M3,M4,M5,M6,M7,M8,M9

HANDOFF_FILES := $(addprefix nx_tile/,nx_tile.gds nx_tile.lef nx_tile.v nx_tile_pins.tsv \
		$(foreach mode,$(HANDOFF_MODES),nx_tile_$(mode).sdc) \
		$(foreach corner,$(HANDOFF_CORNERS),nx_tile_$(corner).lib nx_tile_$(corner).spef)) \
	$(addprefix nx_cluster/,nx_cluster.gds nx_cluster.lef nx_cluster.v \
		$(foreach mode,$(HANDOFF_MODES),nx_cluster_$(mode).sdc) \
		$(foreach corner,$(HANDOFF_CORNERS),nx_cluster_$(corner).lib nx_cluster_$(corner).spef)) \
	$(addprefix reports/,$(REPORT_FILES) $(DENSITY_FILES))

handoff: handoff-cluster-views handoff-sdc handoff-reports current-density
	rm -rf $(HANDOFF_TILE) $(HANDOFF_CLUSTER) $(HANDOFF)/reports $(HANDOFF)/MANIFEST.tsv
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_CLUSTER) $(HANDOFF)/reports
	cp $(TILE_FINAL)/nx_tile.gds $(TILE_FINAL)/nx_tile.v $(TILE_VIEWS)/nx_tile.lef $(TILE_VIEWS)/nx_tile_pins.tsv $(HANDOFF_TILE)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/nx_tile_$(corner).lib $(TILE_VIEWS)/nx_tile_$(corner).spef) $(HANDOFF_TILE)/
	cp $(CLUSTER_FINAL)/nx_cluster.gds $(CLUSTER_FINAL)/nx_cluster.v $(HANDOFF_VIEWS)/nx_cluster.lef $(HANDOFF_CLUSTER)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/nx_cluster_$(corner).lib $(HANDOFF_VIEWS)/nx_cluster_$(corner).spef) $(HANDOFF_CLUSTER)/
	cp $(HANDOFF_SDC)/nx_tile_*.sdc $(HANDOFF_TILE)/
	cp $(HANDOFF_SDC)/nx_cluster_*.sdc $(HANDOFF_CLUSTER)/
	cp $(addprefix $(HANDOFF_REPORTS)/,$(REPORT_FILES)) $(HANDOFF)/reports/
	$(foreach file,$(DENSITY_FILES),cp $(POWER_INTEGRITY)/current_density/$(subst current_density_,,$(file)) \
		$(HANDOFF)/reports/$(file) &&) true
	$(check_abstract) --level nx_tile --lef $(HANDOFF_TILE)/nx_tile.lef --gds $(HANDOFF_TILE)/nx_tile.gds \
		--pin-order $(HANDOFF_TILE)/nx_tile_pins.tsv --blocked $(TILE_BLOCKED) --open $(TILE_FREE)
	$(check_abstract) --level nx_cluster --lef $(HANDOFF_CLUSTER)/nx_cluster.lef --gds $(HANDOFF_CLUSTER)/nx_cluster.gds \
		--blocked $(CLUSTER_BLOCKED) --windows $(ABSTRACT_WINDOW_LAYERS)
	python3 $(NX_ROOT)/scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_FILES)
	column -t $(HANDOFF)/MANIFEST.tsv

# chip-level hops between abutted clusters, from the hand-off views
# The views are the files that make handoff copies, so that the hops can be
# timed without a whole hand-off. Setup is timed at the slow corner and hold
# at the fast one, one session each, in both modes.
LINKS := $(NX_ROOT)/build/chip_links
LINKS_SESSIONS := func_slow func_fast shift_slow shift_fast
LINKS_SETUP_LIMIT ?= 0
LINKS_HOLD_LIMIT ?= 0
LINKS_NETLIST ?= $(CLUSTER_FINAL)/nx_cluster.v
LINKS_SPEF_slow ?= $(HANDOFF_VIEWS)/nx_cluster_slow.spef
LINKS_SPEF_fast ?= $(HANDOFF_VIEWS)/nx_cluster_fast.spef
LINKS_CLOCK_REPORT ?= $(CLUSTER_BUILD)/clock/clock.rpt
links_check_slow := setup
links_check_fast := hold

# $(call links_session,mode,corner,parasitics,folder)
# The wrapper of four clusters and the parasitics of the nets that join them
# are written first, from the corner's cluster parasitics.
links_session = ( mkdir -p $(4)/$(1)_$(2) && python3 $(NX_ROOT)/scripts/chip_wrapper.py --netlist $(LINKS_NETLIST) \
	--spef $(3) --out $(4)/$(1)_$(2) > $(4)/$(1)_$(2)/wrapper.log && \
	NX_ROOT=$(NX_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) LINKS_MODE=$(1) LINKS_CORNER=$(2) \
	LINKS_CHECK=$(links_check_$(2)) LINKS_LIBERTY='$(VIEW_LIBERTY_$(2))' \
	LINKS_TILE_LIBERTY=$(TILE_VIEWS)/nx_tile_$(2).lib LINKS_NETLIST=$(LINKS_NETLIST) LINKS_SPEF=$(3) \
	LINKS_WORK=$(4)/$(1)_$(2) LINKS_REPORT=$(4)/$(1)_$(2).rpt LINKS_TABLE=$(4)/$(1)_$(2).tsv \
	$(call router,$(NX_ROOT)/scripts/chip_links.tcl,$(4)/$(1)_$(2).log) )
links_summary = python3 $(NX_ROOT)/scripts/chip_links_summary.py --setup-limit $(LINKS_SETUP_LIMIT) \
	--hold-limit $(LINKS_HOLD_LIMIT) --clock-report $(LINKS_CLOCK_REPORT)

# Every session runs, and the summary fails on a session that left no table.
chip-links: handoff-cluster-views
	rm -rf $(LINKS) && mkdir -p $(LINKS)
	@status=0; \
	$(foreach session,$(LINKS_SESSIONS),$(call links_session,$(firstword $(subst _, ,$(session))),$(lastword \
		$(subst _, ,$(session))),$(LINKS_SPEF_$(lastword $(subst _, ,$(session)))),$(LINKS)) || status=1;) \
	$(links_summary) $(foreach session,$(LINKS_SESSIONS),$(LINKS)/$(session).tsv) > $(LINKS)/summary.txt || status=1; \
	cat $(LINKS)/summary.txt; exit $$status

# chip route onto the broadcast pins of four abutted clusters
# The router reads the hand-off abstract as a chip would, and the target fails
# on a net left open, a violation left, or a route that stops.
ARRAY_ROUTE ?= $(NX_ROOT)/build/array_route
ARRAY_LEF ?= $(HANDOFF_CLUSTER)/nx_cluster.lef

array-route: | $(PYTHON_ENV_STAMP)
	test -s $(ARRAY_LEF)
	rm -rf $(ARRAY_ROUTE) && mkdir -p $(ARRAY_ROUTE)
	PLATFORM_DIR=$(PLATFORM_DIR) ARRAY_LEF=$(ARRAY_LEF) ARRAY_OUT=$(ARRAY_ROUTE) \
		$(call router,$(NX_ROOT)/scripts/array_route.tcl,$(ARRAY_ROUTE)/array_route.log)
	$(NX_PYTHON) $(NX_ROOT)/scripts/array_picture.py --def $(ARRAY_ROUTE)/array_route.def --lef $(TECH_LEF) \
		--lef $(ARRAY_LEF) --title "array route on M7 to M9 of four nx_cluster from $(patsubst $(NX_ROOT)/%,%,$(ARRAY_LEF))" \
		--out $(ARRAY_ROUTE)/array_route.png

# Each check of the hand-off is run once on a damaged input, and passes here
# only if it names the damage and exits non-zero. An inner pin clear of the
# straps must pass once its windows are opened. Windows only 0.5 um around
# each pin must fail the abstract check, and the array route on them too.
HANDOFF_DEMO := $(NX_ROOT)/build/handoff_demo
CASES := $(NX_ROOT)/tests/cases

handoff-demo: handoff-cluster-views
	rm -rf $(HANDOFF_DEMO) && mkdir -p $(HANDOFF_DEMO)/links $(HANDOFF_DEMO)/manifest/nx_tile $(HANDOFF_DEMO)/array_route
	python3 $(CASES)/chip_links/long_wire.py $(LINKS_SPEF_slow) $(HANDOFF_DEMO)/long_wire.spef 'link_e0_out[5]' 400000
	-$(call links_session,func,slow,$(HANDOFF_DEMO)/long_wire.spef,$(HANDOFF_DEMO)/links)
	python3 $(CASES)/abstract/shift_pin.py $(HANDOFF_VIEWS)/nx_cluster.lef $(HANDOFF_DEMO)/shifted.lef 'link_n2_out[7]'
	python3 $(CASES)/abstract/inner_pin.py $(HANDOFF_VIEWS)/nx_cluster_blocked.lef $(CLUSTER_FINAL)/nx_cluster.gds \
		$(HANDOFF_DEMO)/free_blocked.lef $(HANDOFF_DEMO)/free.gds $(LAYER_MAP) seq_run free
	python3 $(CASES)/abstract/inner_pin.py $(HANDOFF_VIEWS)/nx_cluster_blocked.lef $(CLUSTER_FINAL)/nx_cluster.gds \
		$(HANDOFF_DEMO)/strap_blocked.lef $(HANDOFF_DEMO)/strap.gds $(LAYER_MAP) scan_en strap
	$(foreach case,free strap,python3 $(NX_ROOT)/scripts/open_windows.py --lef-in $(HANDOFF_DEMO)/$(case)_blocked.lef \
		--lef-out $(HANDOFF_DEMO)/$(case).lef --gds $(HANDOFF_DEMO)/$(case).gds --layer-map $(LAYER_MAP) \
		--layers $(ABSTRACT_WINDOW_LAYERS) --margin $(ABSTRACT_WINDOW_MARGIN) &&) true
	python3 $(CASES)/abstract/pin_windows.py $(HANDOFF_VIEWS)/nx_cluster_blocked.lef $(CLUSTER_FINAL)/nx_cluster.gds \
		$(LAYER_MAP) $(HANDOFF_DEMO)/pin_windows.lef $(ABSTRACT_WINDOW_MARGIN)
	printf 'tile\n' > $(HANDOFF_DEMO)/manifest/nx_tile/nx_tile.lef
	: > $(HANDOFF_DEMO)/manifest/nx_tile/nx_tile.v
	{ $(expect_fail) chip_links_long_wire $(HANDOFF_DEMO)/links.log '^FAIL func slow setup u_west.link_e0_out' \
		$(links_summary) $(HANDOFF_DEMO)/links/func_slow.tsv; \
	  $(expect_fail) sdc_sourced $(HANDOFF_DEMO)/sdc.log '^FAIL sdc .*source is no SDC command' \
		python3 $(NX_ROOT)/scripts/check_sdc.py $(NX_ROOT)/constraints/nx_cluster_func.sdc; \
	  $(expect_fail) abstract_shifted_pin $(HANDOFF_DEMO)/shifted.log '^FAIL nx_cluster pins: link_n2_out\[7\]' \
		$(check_abstract) --level nx_cluster --lef $(HANDOFF_DEMO)/shifted.lef --gds $(CLUSTER_FINAL)/nx_cluster.gds \
		--blocked $(CLUSTER_BLOCKED); \
	  $(expect_fail) abstract_no_window $(HANDOFF_DEMO)/no_window.log '^FAIL nx_cluster blockages: M8 is blocked over seq_run' \
		$(check_abstract) --level nx_cluster --lef $(HANDOFF_DEMO)/free_blocked.lef --gds $(HANDOFF_DEMO)/free.gds \
		--blocked $(CLUSTER_BLOCKED) --windows $(ABSTRACT_WINDOW_LAYERS); \
	  $(expect_fail) abstract_under_strap $(HANDOFF_DEMO)/under_strap.log '^FAIL nx_cluster blockages: M9 is blocked over scan_en' \
		$(check_abstract) --level nx_cluster --lef $(HANDOFF_DEMO)/strap.lef --gds $(HANDOFF_DEMO)/strap.gds \
		--blocked $(CLUSTER_BLOCKED) --windows $(ABSTRACT_WINDOW_LAYERS); \
	  $(expect_fail) abstract_pin_windows $(HANDOFF_DEMO)/pin_windows.log \
		'^FAIL nx_cluster openings: M8 has no open row from the west edge to the east edge through clk' \
		$(check_abstract) --level nx_cluster --lef $(HANDOFF_DEMO)/pin_windows.lef --gds $(CLUSTER_FINAL)/nx_cluster.gds \
		--blocked $(CLUSTER_BLOCKED) --windows $(ABSTRACT_WINDOW_LAYERS); \
	  $(expect_fail) array_route_pin_windows $(HANDOFF_DEMO)/array_route.log '^FAIL array global_route' \
		sh -c 'PLATFORM_DIR=$(PLATFORM_DIR) ARRAY_LEF=$(HANDOFF_DEMO)/pin_windows.lef ARRAY_OUT=$(HANDOFF_DEMO)/array_route \
		$(call router,$(NX_ROOT)/scripts/array_route.tcl,$(HANDOFF_DEMO)/array_route/router.log); status=$$?; \
		cat $(HANDOFF_DEMO)/array_route/array_route.txt; exit $$status'; \
	  $(expect_fail) manifest_empty $(HANDOFF_DEMO)/manifest.log '^FAIL manifest: nx_tile/nx_tile.v is empty' \
		python3 $(NX_ROOT)/scripts/handoff_manifest.py $(HANDOFF_DEMO)/manifest nx_tile/nx_tile.lef nx_tile/nx_tile.v; \
	  if $(check_abstract) --level nx_cluster --lef $(HANDOFF_DEMO)/free.lef --gds $(HANDOFF_DEMO)/free.gds \
		--blocked $(CLUSTER_BLOCKED) --windows $(ABSTRACT_WINDOW_LAYERS) \
		> $(HANDOFF_DEMO)/window.log 2>&1; then echo "PASS demo abstract_window: seq_run open on M8 and M9"; \
		else echo "FAIL demo abstract_window: see $(HANDOFF_DEMO)/window.log"; fi; \
	} | tee $(HANDOFF_DEMO)/results
	@passed=$$(grep -c '^PASS demo' $(HANDOFF_DEMO)/results); failed=$$(grep -c '^FAIL demo' $(HANDOFF_DEMO)/results); \
	echo "$$passed passed, $$failed failed"; test $$passed -eq 9 && test $$failed -eq 0

# every level from a clean checkout to GDS, both sign-off runs, then the own
# checks
# Failures are collected in a file and judged at the end, so that every run
# and check is seen. Only the check loop calls make, so that make -n prints
# the sign-off runs without starting them.
# The Python environment is made first, so that a failed install stops the
# run before any layout.
SIGNOFF_ALL_CHECKS := flat-timing scan-shift-tile scan-shift-cluster xcheck-tile xcheck-cluster \
	xcheck-tile-netlist xcheck-cluster-netlist netlist-drivers slvt-tile slvt-cluster cluster-clock \
	chip-links crosstalk crosstalk-links crosstalk-demo power-groups power-groups-demo exceptions floorplan-checks \
	checks-demo handoff-demo exceptions-demo dynamic-drop dynamic-drop-demo drop-split activity-demo \
	activity-tile-window handoff array-route buffer-classes repair-limits repair-limits-demo write-hold-demo \
	scan-en-settle scan-en-settle-demo
SIGNOFF_FLAGS ?= -j 6
SIGNOFF_ALL_FAILED := $(FLAT)/signoff_all.failed

signoff-all: python-env
	$(MAKE) -C $(NX_ROOT) tile-final tile-views
	$(MAKE) -C $(NX_ROOT) cluster-final
	mkdir -p $(FLAT)
	rm -f $(SIGNOFF_ALL_FAILED)
	cd $(NX_ROOT) && $(SIGNOFF) run signoff/nx_tile.toml $(SIGNOFF_FLAGS) --out $(FLAT_TILE_RUN) \
		|| echo "signoff nx_tile" >> $(SIGNOFF_ALL_FAILED)
	cd $(NX_ROOT) && $(SIGNOFF) run signoff/nx_cluster.toml $(SIGNOFF_FLAGS) --out $(FLAT_CLUSTER_RUN) \
		|| echo "signoff nx_cluster" >> $(SIGNOFF_ALL_FAILED)
	for check in $(SIGNOFF_ALL_CHECKS); do \
		$(MAKE) -C $(NX_ROOT) $$check CHECK_TILE_DB=$(TILE_ROUTED) CHECK_CLUSTER_DB=$(CLUSTER_ROUTED) \
			|| echo "$$check" >> $(SIGNOFF_ALL_FAILED); \
	done
	@if [ -s $(SIGNOFF_ALL_FAILED) ]; then echo "FAIL signoff-all:" $$(cat $(SIGNOFF_ALL_FAILED)); exit 1; fi
	@echo "PASS signoff-all"
