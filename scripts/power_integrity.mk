# supply integrity at the peak workload: switching windows, activity,
# decoupling, dynamic drop and current density
.PHONY: switch-times decap-table supply-mesh dynamic-drop dynamic-drop-demo drop-split current-density power-integrity

POWER_INTEGRITY ?= $(NX_ROOT)/build/power_integrity

# switching windows at TT in the function mode
TIMES ?= $(POWER_INTEGRITY)/times
TIMES_SPEF ?=
times_run_nx_tile = $(FLAT_TILE_RUN)
times_run_nx_cluster = $(FLAT_CLUSTER_RUN)
times_blocks_nx_cluster = $(TILE_VIEWS)/nx_tile_typical.lib $(NX_ROOT)/build/sram/fakeram_256x128.lib

switch-times-%:
	mkdir -p $(TIMES)
	rm -f $(addprefix $(TIMES)/$*,.tsv _checks.txt _paths.rpt _summary.txt)
	SWITCH_LEVEL=$* SWITCH_NETLIST=$(times_run_$*)/layout/final.v \
	SWITCH_SPEF=$(or $(TIMES_SPEF),$(times_run_$*)/parasitics/TT.spef) \
	SWITCH_SDC=$(NX_ROOT)/constraints/$*_func.sdc SWITCH_LIBERTY="$(VIEW_LIBERTY_typical)" \
	SWITCH_BLOCK_LIBERTY="$(times_blocks_$*)" SWITCH_TABLE=$(TIMES)/$*.tsv SWITCH_CHECKS=$(TIMES)/$*_checks.txt \
	SWITCH_PATHS=$(TIMES)/$*_paths.rpt $(call router,$(NX_ROOT)/scripts/switch_times.tcl,$(TIMES)/$*.log)
	python3 $(NX_ROOT)/scripts/switch_times.py --table $(TIMES)/$*.tsv --checks $(TIMES)/$*_checks.txt \
		--out $(TIMES)/$*_summary.txt

switch-times: switch-times-nx_tile switch-times-nx_cluster

# decap and quiet-cell capacitance at TT, characterised in ngspice, and the
# maps of decap and power density by 5 um region
DECAP ?= $(POWER_INTEGRITY)/decap
DECAP_RUNS_TILE ?= $(FLAT_TILE_RUN)
DECAP_RUNS_CLUSTER ?= $(FLAT_CLUSTER_RUN)
DECAP_MACRO_LEFS := --macro-lef $(TILE_VIEWS)/nx_tile.lef --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

decap-table: | $(PYTHON_ENV_STAMP)
	mkdir -p $(DECAP)
	python3 $(NX_ROOT)/scripts/decap_char.py --def $(DECAP_RUNS_TILE)/layout/final.def \
		--def $(DECAP_RUNS_CLUSTER)/layout/final.def $(DECAP_MACRO_LEFS) --out $(DECAP)
	$(NX_PYTHON) $(NX_ROOT)/scripts/decap_map.py --tile-def $(DECAP_RUNS_TILE)/layout/final.def \
		--tile-power $(DECAP_RUNS_TILE)/power/instances.tsv --cluster-def $(DECAP_RUNS_CLUSTER)/layout/final.def \
		--cluster-power $(DECAP_RUNS_CLUSTER)/power/instances.tsv --decap-caps $(DECAP)/decap_caps.tsv \
		--cell-caps $(DECAP)/cell_caps.tsv --skipped $(DECAP)/skipped.tsv $(DECAP_MACRO_LEFS) --out $(DECAP)

# worst-cycle activity of the workload, from register toggles by cycle
include $(NX_ROOT)/scripts/activity_profile.mk

# supply meshes of both levels from the sign-off's drop analysis, each
# checked against the sign-off's static drop, then the dynamic drop of the
# peak cycle at every cell against the budget of 49 mV (the project's
# estimate, not a sign-off check)
DROP_RUNS ?= --tile-run $(FLAT_TILE_RUN) --cluster-run $(FLAT_CLUSTER_RUN) --tile-lef $(TILE_VIEWS)/nx_tile.lef \
	--work $(POWER_INTEGRITY)
DROP_LABEL ?= sign-off runs of commit $(shell git -C $(NX_ROOT) rev-parse --short HEAD 2>/dev/null)
DROP_THREADS ?= 4
drop_python = env OMP_NUM_THREADS=$(DROP_THREADS) OPENBLAS_NUM_THREADS=$(DROP_THREADS) $(NX_PYTHON)

MESH_CHECKED := $(POWER_INTEGRITY)/drop/mesh/checked

$(MESH_CHECKED): $(FLAT_TILE_RUN)/ir/VDD.current.csv $(FLAT_CLUSTER_RUN)/ir/VDD.current.csv | $(PYTHON_ENV_STAMP)
	rm -f $@
	$(drop_python) $(NX_ROOT)/scripts/supply_mesh.py --level nx_tile $(DROP_RUNS) --label "$(DROP_LABEL)"
	$(drop_python) $(NX_ROOT)/scripts/supply_mesh.py --level nx_cluster $(DROP_RUNS) --label "$(DROP_LABEL)"
	touch $@

supply-mesh: $(MESH_CHECKED)

dynamic-drop: switch-times activity decap-table supply-mesh
	$(drop_python) $(NX_ROOT)/scripts/dynamic_drop.py $(DROP_RUNS) --label "$(DROP_LABEL)"

# the top's drop at every tile copy's and SRAM's pins by layer and via level,
# along the path of most current from the bumps; it reads the windows, activity
# and capacitances that dynamic-drop left, and fails if any is missing
drop-split: supply-mesh
	$(drop_python) $(NX_ROOT)/scripts/drop_split.py $(DROP_RUNS) --label "$(DROP_LABEL)"

# The tile alone passes at half its charge. The same run with the charge of
# the tile's hottest region (four clock leaf buffers around (14.5, 28.9) um)
# at four times its own must fail there, so the estimate is seen to judge in
# both directions.
DROP_DEMO ?= $(POWER_INTEGRITY)/drop_demo
drop_demo_run = $(drop_python) $(NX_ROOT)/scripts/dynamic_drop.py --level nx_tile $(DROP_RUNS) \
	--scale-charge 0,0,61,61,0.5

dynamic-drop-demo: supply-mesh
	rm -rf $(DROP_DEMO) && mkdir -p $(DROP_DEMO)
	{ if $(drop_demo_run) --out $(DROP_DEMO)/half --label "$(DROP_LABEL), every tile charge halved" \
		> $(DROP_DEMO)/half.log 2>&1; then echo "PASS demo drop_half_charge: the tile alone passes at half its charge"; \
		else echo "FAIL demo drop_half_charge: see $(DROP_DEMO)/half.log"; fi; \
	  $(expect_fail) drop_hot_region $(DROP_DEMO)/hot.log '^FAIL: nx_tile .* at \(1[0-9]\.[0-9]+, 2[0-9]\.[0-9]+\) um' \
		$(drop_demo_run) --scale-charge 10,24,20,34,8 --out $(DROP_DEMO)/hot \
		--label "$(DROP_LABEL), every tile charge halved, and taken up to four times in (10, 24) to (20, 34) um"; \
	} | tee $(DROP_DEMO)/results
	@passed=$$(grep -c '^PASS demo' $(DROP_DEMO)/results); failed=$$(grep -c '^FAIL demo' $(DROP_DEMO)/results); \
	echo "$$passed passed, $$failed failed"; test $$passed -eq 2 && test $$failed -eq 0

# worst current per micrometre of width and per via cut, at 1.25 times the
# peak workload, for the hand-off (no limit is judged)
current-density: supply-mesh
	$(drop_python) $(NX_ROOT)/scripts/current_density.py $(DROP_RUNS) --label "$(DROP_LABEL)"

power-integrity: dynamic-drop dynamic-drop-demo drop-split current-density activity-demo
