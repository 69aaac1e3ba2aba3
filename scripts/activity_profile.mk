.PHONY: activity activity-cluster activity-tile activity-tile-window activity-demo

ACTIVITY ?= $(NX_ROOT)/build/power_integrity/activity
ACTIVITY_TIMEOUT ?= 900
ACTIVITY_CPUS ?= 0,1
ACTIVITY_SCRIPT := $(NX_ROOT)/scripts/activity_profile.py

# peak window of the cluster workload, as the bench prints it (run_start_ns, run_end_ns)
ACTIVITY_CLUSTER_START ?= 230886
ACTIVITY_CLUSTER_END ?= 231606
ACTIVITY_TILE_CYCLES ?= 20000
ACTIVITY_TILE_STEP := --step u_decode.execute

ACTIVITY_BENCHES := $(addprefix $(NX_ROOT)/,model/nx_tile_model.sv model/nx_cluster_model.sv \
	tb/nx_tile_tb.sv tb/nx_cluster_tb.sv tests/power_trace_tb.sv)

$(ACTIVITY)/trace.f: $(NX_ROOT)/scripts/activity_profile.mk
	mkdir -p $(dir $@)
	printf '%s\n' $(NX_ROOT)/sim/ICGx1_ASAP7_75t_R.v $(NX_ROOT)/sim/fakeram_256x128.sv \
		$(sort $(TILE_RTL) $(CLUSTER_RTL)) $(ACTIVITY_BENCHES) > $@

# $(call activity_run,folder,level,wrapper,plusargs)
activity_run = rm -f $(1)/$(2).vcd; \
	timeout $(ACTIVITY_TIMEOUT) taskset -c $(ACTIVITY_CPUS) $(FOUR_STATE) -f $(ACTIVITY)/trace.f --top $(3) \
		$(4) +dump_file=$(1)/$(2).vcd > $(1)/$(2).log 2>&1 || { tail -5 $(1)/$(2).log; false; }

# $(call activity_profile,level,dump,log,folder,more options)
activity_profile = python3 $(ACTIVITY_SCRIPT) --design $(NX_ROOT)/designs/$(1).json --vcd $(2) --log $(3) \
	--out $(4) $(5)
activity_cluster_groups := --group-by nx_tile

activity: activity-cluster activity-tile

activity-cluster: $(ACTIVITY)/trace.f
	$(call activity_run,$(ACTIVITY),nx_cluster,power_trace_cluster,+test=workload +seed=1 \
		+dump_start_ns=$(ACTIVITY_CLUSTER_START) +dump_end_ns=$(ACTIVITY_CLUSTER_END))
	$(call activity_profile,nx_cluster,$(ACTIVITY)/nx_cluster.vcd,$(ACTIVITY)/nx_cluster.log,$(ACTIVITY),$(activity_cluster_groups))

# the whole run, power-up included, with each cycle's step
activity-tile: $(ACTIVITY)/trace.f
	$(call activity_run,$(ACTIVITY),nx_tile,power_trace_tile,+test=workload +seed=12 +cycles=$(ACTIVITY_TILE_CYCLES))
	$(call activity_profile,nx_tile,$(ACTIVITY)/nx_tile.vcd,$(ACTIVITY)/nx_tile.log,$(ACTIVITY),$(ACTIVITY_TILE_STEP))

# The tile's power window is checked against the sign-off's own workload run,
# whose +trace lines give each cycle's step, and not against activity-tile.
# The simulator there calls the bench's random functions inside a
# concatenation in another order, so that run steps 17 cycles longer.
ACTIVITY_TILE_RUN ?= $(FLAT_TILE_RUN)
ACTIVITY_TILE_CONFIG ?= $(NX_ROOT)/signoff/nx_tile.toml
activity_window = python3 $(ACTIVITY_SCRIPT) --steps $(1) $(2)

activity-tile-window:
	$(call activity_window,$(ACTIVITY_TILE_RUN)/activity/run.log,--window-config $(ACTIVITY_TILE_CONFIG) \
		--out $(ACTIVITY)/nx_tile_window)

# The profile is read from a dump cut short, from one without the capture
# registers, from a missing dump, with a bench log that failed, and from a
# window shorter than a cycle, and must fail on each. The tile's power window
# is checked one cycle wider at its start, against a missing record and
# against a log cut short, and must fail on each.
ACTIVITY_DEMO ?= $(ACTIVITY)/demo
expect_fail ?= $(NX_ROOT)/tests/cases/expect_fail.sh

ACTIVITY_TILE_WIDER ?= 333.116 19197.831

activity-demo: activity-cluster
	rm -rf $(ACTIVITY_DEMO) && mkdir -p $(ACTIVITY_DEMO)
	head -n 15000 $(ACTIVITY_TILE_RUN)/activity/run.log > $(ACTIVITY_DEMO)/tile_cut.log
	head -c 12000000 $(ACTIVITY)/nx_cluster.vcd > $(ACTIVITY_DEMO)/cut.vcd
	awk '/^\$$var .* captured\[/ { drop[$$4] = 1; next } \
		{ id = substr($$1, 1, 1) == "b" ? $$2 : substr($$1, 2) } !(id in drop)' \
		$(ACTIVITY)/nx_cluster.vcd > $(ACTIVITY_DEMO)/no_capture.vcd
	sed 's/^BENCH PASS$$/BENCH FAIL 1 mismatches/' $(ACTIVITY)/nx_cluster.log > $(ACTIVITY_DEMO)/failed.log
	$(call activity_run,$(ACTIVITY_DEMO),nx_cluster,power_trace_cluster,+test=workload +seed=1 \
		+dump_start_ns=$(ACTIVITY_CLUSTER_START) +dump_end_ns=$(ACTIVITY_CLUSTER_START).5)
	{ $(expect_fail) activity_cut $(ACTIVITY_DEMO)/cut.log '^FAIL nx_cluster: .*(cut short|unparsed)' \
		$(call activity_profile,nx_cluster,$(ACTIVITY_DEMO)/cut.vcd,$(ACTIVITY)/nx_cluster.log,$(ACTIVITY_DEMO)/cut); \
	  $(expect_fail) activity_no_capture $(ACTIVITY_DEMO)/no_capture.log '^FAIL nx_cluster: registers of u_ring_ctrl' \
		$(call activity_profile,nx_cluster,$(ACTIVITY_DEMO)/no_capture.vcd,$(ACTIVITY)/nx_cluster.log,$(ACTIVITY_DEMO)/no_capture); \
	  $(expect_fail) activity_missing $(ACTIVITY_DEMO)/missing.log '^FAIL nx_cluster: no value-change dump' \
		$(call activity_profile,nx_cluster,$(ACTIVITY_DEMO)/none.vcd,$(ACTIVITY)/nx_cluster.log,$(ACTIVITY_DEMO)/missing); \
	  $(expect_fail) activity_bench_failed $(ACTIVITY_DEMO)/bench_failed.log '^FAIL nx_cluster: .*did not end with BENCH PASS' \
		$(call activity_profile,nx_cluster,$(ACTIVITY)/nx_cluster.vcd,$(ACTIVITY_DEMO)/failed.log,$(ACTIVITY_DEMO)/failed); \
	  $(expect_fail) activity_empty $(ACTIVITY_DEMO)/empty.log '^FAIL nx_cluster: .*no complete core cycle' \
		$(call activity_profile,nx_cluster,$(ACTIVITY_DEMO)/nx_cluster.vcd,$(ACTIVITY_DEMO)/nx_cluster.log,$(ACTIVITY_DEMO)/empty); \
	  $(expect_fail) activity_window_wider $(ACTIVITY_DEMO)/window_wider.log '^FAIL window: 1 of .* cycle 353 ' \
		$(call activity_window,$(ACTIVITY_TILE_RUN)/activity/run.log,--window $(ACTIVITY_TILE_WIDER)); \
	  $(expect_fail) activity_window_missing $(ACTIVITY_DEMO)/window_missing.log '^FAIL window: no step record' \
		$(call activity_window,$(ACTIVITY_DEMO)/none.log,--window-config $(ACTIVITY_TILE_CONFIG)); \
	  $(expect_fail) activity_window_cut $(ACTIVITY_DEMO)/window_cut.log '^FAIL window: .*printed no verdict' \
		$(call activity_window,$(ACTIVITY_DEMO)/tile_cut.log,--window-config $(ACTIVITY_TILE_CONFIG)); \
	} | tee $(ACTIVITY_DEMO)/results
	@passed=$$(grep -c '^PASS demo' $(ACTIVITY_DEMO)/results); failed=$$(grep -c '^FAIL demo' $(ACTIVITY_DEMO)/results); \
	echo "$$passed passed, $$failed failed"; test $$passed -eq 8 && test $$failed -eq 0

