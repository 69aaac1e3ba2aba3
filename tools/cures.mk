# Crosstalk cures on the routed top, a stage of the flow after the closing
# route pass. Each round reads the top with the router's coupling-aware
# timing on the router's own extraction of the round's database, in both
# modes, setup at SS and hold at FF, and the chip-level hops with coupling
# in both modes at SS. Setup paths that miss or come within the margin list
# their output pins: those cells take a stronger size, and from the round
# CLUSTER_CURES_WIDE_FROM on their nets get double width and spacing too.
# Nets of hop paths within the margin that run over 150 um get repeaters.
# Hold endpoints within the hold margin get a delay cell in front. The
# rounds stop when nothing is listed or after CLUSTER_CURES_ROUNDS; what
# then still misses is for make crosstalk to report on the final layout.
# A last step reads the slew of the final round at SS and gives the drivers
# of nets over 90% of the cells' limit the next size, since the rounds judge
# only slack and once left a buffer driving two registers 90 um apart at
# 385 ps against 320 ps.
# The setup margin covers the difference between the router's extraction
# and the sign-off's: with a margin of 10 ps the final reading on the
# sign-off's parasitics kept 0.7 ps on a scan input, with 20 ps it kept
# 3.1 ps on the read-back (trials on R24's routed top, run record R26).
CLUSTER_CURES = $(CLUSTER_BUILD)/crosstalk_cures
CLUSTER_CURES_ROUNDS ?= 12
CLUSTER_CURES_WIDE_FROM ?= 4
CLUSTER_CURES_SETUP_MARGIN ?= 20
CLUSTER_CURES_HOLD_MARGIN ?= 3
CLUSTER_CURES_READINGS := func_slow shift_slow func_fast shift_fast
cluster_cures_flow = $(CLUSTER_FLOW) RUN_SCRIPT=$(CLUSTER_SCRIPTS)/$(1) run > $(2) 2>&1 || { tail -20 $(2); exit 1; }
# $(call cluster_cures_links,mode,folder,database stem)
cluster_cures_links = ( mkdir -p $(2)/links_$(1) && python3 $(NX_ROOT)/scripts/chip_wrapper.py --netlist $(3).v \
		--spef $(3).spef --out $(2)/links_$(1) > $(2)/links_$(1)/wrapper.log && \
	NX_ROOT=$(NX_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) LINKS_MODE=$(1) LINKS_CORNER=slow LINKS_CHECK=setup \
	LINKS_LIBERTY='$(VIEW_LIBERTY_slow)' LINKS_TILE_LIBERTY=$(CROSSTALK_TILE_VIEWS)/nx_tile_slow.lib \
	LINKS_NETLIST=$(3).v LINKS_SPEF=$(3).spef LINKS_WORK=$(2)/links_$(1) LINKS_REPORT=$(2)/links_$(1).rpt \
	LINKS_TABLE=$(2)/links_$(1).tsv CROSSTALK_TERMS=1 LINKS_PINS=$(2)/links_$(1)_pins.txt \
	LINKS_PINS_MARGIN=$(CLUSTER_CURES_SETUP_MARGIN) \
	$(call router,$(NX_ROOT)/tools/crosstalk_links.tcl,$(2)/links_$(1).log) )
cluster_cures_setup_pins = awk -F'\t' -v margin=$(CLUSTER_CURES_SETUP_MARGIN) \
	'$$1=="path" && $$2=="coupled" && $$4 < margin {n=split($$9,a," "); for(i=1;i<=n;i++) print a[i]}'
cluster_cures_hold_pins = awk -F'\t' -v margin=$(CLUSTER_CURES_HOLD_MARGIN) '$$1=="path" && $$2=="coupled" && $$4 < margin {print $$3}'

define cluster_cures
rm -rf $(CLUSTER_CURES) $(CLUSTER_RESULTS)/cures_round*
mkdir -p $(CLUSTER_CURES)
cp $< $(CLUSTER_RESULTS)/cures_round0.odb
@echo "crosstalk cures: rounds logged in $(CLUSTER_CURES)/rounds.txt"
DRIVE_IN=cures_round0.odb DRIVE_OUT=cures_round0 $(call cluster_cures_flow,drive_extract.tcl,$(CLUSTER_CURES)/round0.log)
@set -e; round=0; while :; do \
	folder=$(CLUSTER_CURES)/round$$round; stem=$(CLUSTER_RESULTS)/cures_round$$round; mkdir -p $$folder; \
	$(foreach reading,$(CLUSTER_CURES_READINGS),\
		( $(call crosstalk_session,nx_cluster,$(word 1,$(subst _, ,$(reading))),$(word 2,$(subst _, ,$(reading))),$$stem.spef,$$folder,$$stem.odb) );) \
	$(call cluster_cures_links,func,$$folder,$$stem); \
	$(call cluster_cures_links,shift,$$folder,$$stem); \
	$(crosstalk_summary) --out $$folder $(addprefix $$folder/nx_cluster_,$(addsuffix .tsv,$(CLUSTER_CURES_READINGS))) \
		> $$folder/verdict.txt || true; \
	grep -q "passed, .* failed" $$folder/verdict.txt; \
	cat $$folder/nx_cluster_func_slow.tsv $$folder/nx_cluster_shift_slow.tsv | $(cluster_cures_setup_pins) \
		| cat - $$folder/links_func_pins.txt $$folder/links_shift_pins.txt | sort -u > $$folder/setup_pins.txt; \
	cat $$folder/links_func_pins.txt $$folder/links_shift_pins.txt | sort -u > $$folder/hop_pins.txt; \
	cat $$folder/nx_cluster_func_fast.tsv $$folder/nx_cluster_shift_fast.tsv | $(cluster_cures_hold_pins) \
		| sort -u > $$folder/hold_pins.txt; \
	echo "round $$round: $$(tail -1 $$folder/verdict.txt) by class, $$(grep -c . $$folder/setup_pins.txt || true) setup pins and $$(grep -c . $$folder/hold_pins.txt || true) hold pins within the margins" \
		| tee -a $(CLUSTER_CURES)/rounds.txt; \
	if [ $$round -ge $(CLUSTER_CURES_ROUNDS) ] || ! [ -s $$folder/setup_pins.txt -o -s $$folder/hold_pins.txt ]; then break; fi; \
	next=$$((round + 1)); wide=; \
	if [ $$next -ge $(CLUSTER_CURES_WIDE_FROM) ]; then wide=$$folder/setup_pins.txt; fi; \
	DRIVE_IN=cures_round$$round.odb DRIVE_OUT=cures_round$$next DRIVE_PINS=$$folder/setup_pins.txt \
		DRIVE_WIDE=$$wide DRIVE_HOLD=$$folder/hold_pins.txt DRIVE_SPLIT=$$folder/hop_pins.txt \
		$(call cluster_cures_flow,drive_eco.tcl,$(CLUSTER_CURES)/round$$next.log); \
	grep "^drive_eco:" $(CLUSTER_CURES)/round$$next.log | sed "s/^/round $$next /" | tee -a $(CLUSTER_CURES)/rounds.txt; \
	round=$$next; \
done; \
stem=$(CLUSTER_RESULTS)/cures_round$$round; \
SLEW_DB=$$stem.odb SLEW_SPEF=$$stem.spef SLEW_SDC=$(NX_ROOT)/constraints/nx_cluster_func.sdc \
	SLEW_LIBERTY='$(VIEW_LIBERTY_slow)' SLEW_SRAM_LIBERTY=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	SLEW_TILE_LIBERTY=$(CROSSTALK_TILE_VIEWS)/nx_tile_slow.lib SLEW_REPORT=$(CLUSTER_CURES)/slew.rpt \
	SLEW_PINS=$(CLUSTER_CURES)/slew_pins.txt $(call router,$(CLUSTER_SCRIPTS)/slew_pins.tcl,$(CLUSTER_CURES)/slew.log); \
grep "^slew_pins:" $(CLUSTER_CURES)/slew.log | tee -a $(CLUSTER_CURES)/rounds.txt; \
if [ -s $(CLUSTER_CURES)/slew_pins.txt ]; then \
	DRIVE_IN=cures_round$$round.odb DRIVE_OUT=cures_slew DRIVE_PINS=$(CLUSTER_CURES)/slew_pins.txt \
		$(call cluster_cures_flow,drive_eco.tcl,$(CLUSTER_CURES)/slew_eco.log); \
	grep "^drive_eco:" $(CLUSTER_CURES)/slew_eco.log | sed "s/^/slew /" | tee -a $(CLUSTER_CURES)/rounds.txt; \
	cp $(CLUSTER_RESULTS)/cures_slew.odb $@; \
else \
	cp $$stem.odb $@; \
fi
endef
