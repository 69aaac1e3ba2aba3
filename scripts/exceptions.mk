.PHONY: exceptions exceptions-demo

# endpoints of every timing exception
# Netlists and parasitics are those of the sign-off runs, as for flat timing.
EXCEPTIONS := $(NX_ROOT)/build/exceptions
EXCEPTION_TILE_RUN ?= $(NX_ROOT)/build/signoff/nx_tile_full
EXCEPTION_CLUSTER_RUN ?= $(NX_ROOT)/build/signoff/nx_cluster_full
EXCEPTION_CONSTRAINTS ?= $(NX_ROOT)/constraints
EXCEPTION_LEVELS := nx_tile nx_cluster
EXCEPTION_MODES := func shift
EXCEPTION_CORNERS := slow fast
EXCEPTION_LINK_INPUTS := link_n_in[*] link_s_in[*] link_e_in[*] link_w_in[*]
EXCEPTION_LINK_OUTPUTS := link_n_out[*] link_s_out[*] link_e_out[*] link_w_out[*]
exception_spef_slow := SS
exception_spef_fast := FF
exception_run_nx_tile = $(EXCEPTION_TILE_RUN)
exception_run_nx_cluster = $(EXCEPTION_CLUSTER_RUN)
exception_macros_nx_tile =
exception_macros_nx_cluster = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/nx_tile_$(1).lib
exception_links_nx_tile = EXC_LINK_INPUTS='$(EXCEPTION_LINK_INPUTS)' EXC_LINK_OUTPUTS='$(EXCEPTION_LINK_OUTPUTS)'
exception_links_nx_cluster =

# $(call exception_session,level,mode,corner,sdc,output stem)
exception_session = EXC_LEVEL=$(1) EXC_MODE=$(2) EXC_CORNER=$(3) EXC_SDC=$(4) \
	EXC_LIBERTY='$(VIEW_LIBERTY_$(3)) $(call exception_macros_$(1),$(3))' \
	EXC_NETLIST=$(exception_run_$(1))/layout/final.v \
	EXC_SPEF=$(exception_run_$(1))/parasitics/$(exception_spef_$(3)).spef \
	EXC_REPORT=$(5).tsv EXC_ENDPOINTS=$(5).endpoints EXC_RTL=$(NX_ROOT)/rtl/nx_fetch.sv $(exception_links_$(1)) \
	$(call router,$(NX_ROOT)/scripts/exceptions.tcl,$(5).log)

EXCEPTION_SESSIONS := $(foreach level,$(EXCEPTION_LEVELS),$(foreach mode,$(EXCEPTION_MODES),\
	$(foreach corner,$(EXCEPTION_CORNERS),$(level)_$(mode)_$(corner))))

# Every session runs, and the target fails afterwards if any of them failed
# or ended without its summary line.
exceptions:
	mkdir -p $(EXCEPTIONS)
	rm -f $(EXCEPTIONS)/*.tsv $(EXCEPTIONS)/*.endpoints $(EXCEPTIONS)/*.log
	@status=0; \
	$(foreach level,$(EXCEPTION_LEVELS),$(foreach mode,$(EXCEPTION_MODES),$(foreach corner,$(EXCEPTION_CORNERS),\
		echo "exceptions $(level) $(mode) $(corner)"; \
		( $(call exception_session,$(level),$(mode),$(corner),$(EXCEPTION_CONSTRAINTS)/$(level)_$(mode).sdc,$(EXCEPTIONS)/$(level)_$(mode)_$(corner)) ) \
			|| status=1;))) \
	for session in $(EXCEPTION_SESSIONS); do \
		log=$(EXCEPTIONS)/$$session.log; \
		grep -E '^FAIL ' $$log | sed "s/^/$$session: /"; \
		if ! grep -Eq '^[0-9]+ passed, 0 failed$$' $$log; then echo "$$session: $$(grep -E '^[0-9]+ passed' $$log || echo 'no summary')"; status=1; fi; \
	done; \
	{ head -1 $(EXCEPTIONS)/nx_tile_func_slow.tsv; for session in $(EXCEPTION_SESSIONS); do tail -n +2 $(EXCEPTIONS)/$$session.tsv; done; } \
		> $(EXCEPTIONS)/summary.tsv 2> /dev/null || status=1; \
	cut -f 1-12 $(EXCEPTIONS)/summary.tsv | column -t -s "$$(printf '\t')"; \
	grep -h '^PASS link_minimum' $(EXCEPTIONS)/*.log | sort -u; \
	if [ $$status -ne 0 ]; then echo "FAIL exceptions"; else echo "PASS exceptions"; fi; \
	exit $$status

# the exception check must fail on a wide bound, a missing reason, a link
# minimum past the fastest link output and a hold exception on the SRAM
# address, which every read uses
EXCEPTION_DEMO := $(EXCEPTIONS)/demo
EXCEPTION_CASES := $(NX_ROOT)/tests/cases/exceptions

# $(call exception_planted,name,pattern[,level])
exception_planted = ( $(call exception_session,$(or $(3),nx_tile),func,fast,$(EXCEPTION_CASES)/$(1).sdc,$(EXCEPTION_DEMO)/$(1)_session) ) \
	> /dev/null; status=$$?; $(NX_ROOT)/tests/cases/expect_fail.sh $(1) $(EXCEPTION_DEMO)/$(1).log '$(2)' \
	sh -c "cat $(EXCEPTION_DEMO)/$(1)_session.log; exit $$status"

exceptions-demo:
	rm -rf $(EXCEPTION_DEMO)
	mkdir -p $(EXCEPTION_DEMO)
	{ $(call exception_planted,wide_bound,^FAIL kinds); \
	  $(call exception_planted,no_reason,^FAIL reason); \
	  $(call exception_planted,link_minimum,^FAIL link_minimum); \
	  $(call exception_planted,address_hold,^FAIL kinds,nx_cluster); \
	} | tee $(EXCEPTION_DEMO)/results
	@passed=$$(grep -c '^PASS demo' $(EXCEPTION_DEMO)/results); failed=$$(grep -c '^FAIL demo' $(EXCEPTION_DEMO)/results); \
	echo "$$passed passed, $$failed failed"; test $$passed -eq 4 && test $$failed -eq 0
