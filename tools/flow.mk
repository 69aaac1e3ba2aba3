GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 8

# the stock flow runs on the router
OPENROAD_EXE = $(LAYPNR)
export OPENROAD_EXE

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SLOW_LIBERTY = $(foreach vt,L R SL,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

# synthesis: $(call synthesize,top,rtl,parameters,sdc,out)
synthesize = SYNTH_TOP="$(1)" SYNTH_RTL="$(2)" SYNTH_PARAMETERS="$(3)" SYNTH_SDC="$(4)" \
	SYNTH_OUT="$(5)" SYNTH_THREADS=$(THREADS) \
	$(GATESYN) $(NX_ROOT)/tools/synth.tcl > $(5).log 2>&1 || (tail -20 $(5).log; false)

# Hold repair pads only the ends that miss the margin. By default laypnr also
# pads ends that meet it narrowly: in release 1.5 that put 1,778 delay cells
# into the top at global route for 13 ends under the margin, and the link
# outputs' paths read 15 ps or more of hold slack at sign-off without theirs.
export HOLD_REPAIR_ARGS := -hold_missed_only

# coupling-aware repair on global routes, and its end
export TILE_ROUTE_COUPLING := $(NX_ROOT)/tools/coupling_aim.tcl
export ROUTE_COUPLING_OFF := $(NX_ROOT)/tools/coupling_aim_off.tcl

# router session: $(call router,script,log)
router = $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); false)

# equivalence of a placed netlist with the RTL: $(call prove,top,rtl,parameters,stages,netlist,folder)
# eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with the inputs one below.
prove = set -e; folder=$$(realpath -m $(6)); rm -rf $$folder; mkdir -p $$folder/in; \
	$(GATESYN) ref --top $(1) $(addprefix -G ,$(3)) $(addprefix --lib ,$(SLOW_LIBERTY)) \
		--remove-port scan_out --remove-port scan_ring_out \
		--findings $$folder/in/findings.txt -o $$folder/in/ref.v $(2) > $$folder/ref.log 2>&1; \
	cp $(5) $$folder/in/netlist.v; cp -r $(4) $$folder/in/stages; \
	$(NX_ROOT)/tools/equivalence_job.sh $(1) $(SLOW_LIBERTY) > $$folder/job.yaml; \
	cd $$folder; status=0; $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	tail -5 eqcheck.log; exit $$status

# every tool of the flow is installed
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
