.PHONY: layer-usage layer-usage-demo

LAYER_USAGE ?= $(NX_ROOT)/build/layer_usage
LAYER_USAGE_LAYER ?= M7
LAYER_USAGE_CPUS ?= 4,5
LAYER_USAGE_SCRIPT := $(NX_ROOT)/scripts/layer_usage.py
LAYER_USAGE_LABEL ?=

# routed top, its global route guides and the views it was placed with
# An empty LAYER_USAGE_GUIDE leaves the global-route view out.
LAYER_USAGE_DEF ?= $(NX_ROOT)/build/nx_cluster/final/nx_cluster.def
LAYER_USAGE_GUIDE ?= $(NX_ROOT)/build/nx_cluster/orfs/results/asap7/nx_cluster/base/route.guide
LAYER_USAGE_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(NX_ROOT)/build/nx_cluster/tile/nx_tile.lef

# $(call layer_usage_run,def,guide option,folder)
layer_usage_run = taskset -c $(LAYER_USAGE_CPUS) $(NX_PYTHON) $(LAYER_USAGE_SCRIPT) --def $(1) $(2) \
	$(addprefix --lef ,$(LAYER_USAGE_LEFS)) --layer $(LAYER_USAGE_LAYER) --label '$(LAYER_USAGE_LABEL)' --out $(3)

layer-usage: | $(PYTHON_ENV_STAMP)
	$(call layer_usage_run,$(LAYER_USAGE_DEF),$(if $(LAYER_USAGE_GUIDE),--guide $(LAYER_USAGE_GUIDE)),$(LAYER_USAGE))

# The script is given a missing DEF, a DEF without the layer's tracks, a DEF
# whose nets have no wire on the layer, a DEF with one damaged point, a DEF
# cut short and a guide file cut short, and must fail on each with its message.
LAYER_USAGE_DEMO ?= $(LAYER_USAGE)/demo

# $(call layer_usage_expect_fail,name,pattern,def,guide option)
layer_usage_expect_fail = if $(call layer_usage_run,$(3),$(4),$(LAYER_USAGE_DEMO)/$(1)) \
		> $(LAYER_USAGE_DEMO)/$(1).log 2>&1; then \
	  echo "FAIL demo $(1): the script passed"; false; \
	elif grep -Eq '$(2)' $(LAYER_USAGE_DEMO)/$(1).log; then \
	  echo "PASS demo $(1): $$(grep -E '$(2)' $(LAYER_USAGE_DEMO)/$(1).log | head -1)"; \
	else \
	  echo "FAIL demo $(1): no line matches '$(2)'"; tail -3 $(LAYER_USAGE_DEMO)/$(1).log; false; \
	fi

layer-usage-demo: | $(PYTHON_ENV_STAMP)
	rm -rf $(LAYER_USAGE_DEMO) && mkdir -p $(LAYER_USAGE_DEMO)
	grep -v '^TRACKS .* LAYER $(LAYER_USAGE_LAYER) ;$$' $(LAYER_USAGE_DEF) > $(LAYER_USAGE_DEMO)/no_layer.def
	awk '/^NETS /,/^END NETS/ { if ($$0 ~ /(NEW|ROUTED) $(LAYER_USAGE_LAYER) /) sub(/\) \( [^)]*\)/, ")") } { print }' \
		$(LAYER_USAGE_DEF) > $(LAYER_USAGE_DEMO)/no_wires.def
	awk '/^NETS / { nets = 1 } nets && !done && /NEW $(LAYER_USAGE_LAYER) \(/ { sub(/\( /, "( 1O"); done = 1 } { print }' \
		$(LAYER_USAGE_DEF) > $(LAYER_USAGE_DEMO)/damaged.def
	head -n $$(($$(wc -l < $(LAYER_USAGE_DEF)) / 2)) $(LAYER_USAGE_DEF) > $(LAYER_USAGE_DEMO)/cut.def
	head -n $$(($$(wc -l < $(LAYER_USAGE_GUIDE)) / 2)) $(LAYER_USAGE_GUIDE) > $(LAYER_USAGE_DEMO)/cut.guide
	$(call layer_usage_expect_fail,missing,^FAIL layer usage: DEF .* does not exist,$(LAYER_USAGE_DEMO)/none.def,)
	$(call layer_usage_expect_fail,no_layer,^FAIL layer usage: the DEF has no . tracks on $(LAYER_USAGE_LAYER),$(LAYER_USAGE_DEMO)/no_layer.def,)
	$(call layer_usage_expect_fail,no_wires,^FAIL layer usage: .*no routed signal wires on $(LAYER_USAGE_LAYER),$(LAYER_USAGE_DEMO)/no_wires.def,)
	$(call layer_usage_expect_fail,damaged,^FAIL layer usage: .*line [0-9]+: expected an integer,$(LAYER_USAGE_DEMO)/damaged.def,)
	$(call layer_usage_expect_fail,cut,^FAIL layer usage: .*cut short,$(LAYER_USAGE_DEMO)/cut.def,)
	$(call layer_usage_expect_fail,cut_guide,^FAIL layer usage: .*cut short,$(LAYER_USAGE_DEF),--guide $(LAYER_USAGE_DEMO)/cut.guide)
