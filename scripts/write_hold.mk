.PHONY: write-hold-demo

# SRAM write data held through the write
# The cluster testbench runs once on the fetch unit as it is and once on a copy
# whose staging gate is also opened by the write flag. That copy stores the
# same words, so the bench's own comparisons pass on it and only
# write_data_held can fail it.
WRITE_HOLD ?= $(NX_ROOT)/build/write_hold
WRITE_HOLD_CASES := $(NX_ROOT)/tests/cases/write_hold
WRITE_HOLD_RTL := $(NX_ROOT)/rtl/nx_fetch.sv
WRITE_HOLD_MUTANT := $(WRITE_HOLD)/rtl/nx_fetch.sv
WRITE_HOLD_SOURCES = $(addprefix $(NX_ROOT)/sim/,ICGx1_ASAP7_75t_R.v fakeram_256x128.sv) \
	$(sort $(TILE_RTL) $(CLUSTER_RTL)) \
	$(addprefix $(NX_ROOT)/,model/nx_tile_model.sv model/nx_cluster_model.sv tb/nx_cluster_tb.sv)
# the reset test writes all eight SRAMs
WRITE_HOLD_PLUSARGS ?= +test=reset +seed=2
WRITE_HOLD_TIMEOUT ?= 300

# $(call write_hold_run,fetch unit RTL,file list,log)
write_hold_run = python3 $(WRITE_HOLD_CASES)/bench_verdict.py --assertion write_data_held --source $(1) \
	--log $(3) --timeout $(WRITE_HOLD_TIMEOUT) -- $(FOUR_STATE) -f $(2) --top nx_cluster_tb $(WRITE_HOLD_PLUSARGS)

write-hold-demo:
	rm -rf $(WRITE_HOLD) && mkdir -p $(dir $(WRITE_HOLD_MUTANT))
	printf '%s\n' $(WRITE_HOLD_SOURCES) > $(WRITE_HOLD)/real.f
	grep -qx '$(WRITE_HOLD_RTL)' $(WRITE_HOLD)/real.f
	python3 $(WRITE_HOLD_CASES)/open_staging.py $(WRITE_HOLD_RTL) $(WRITE_HOLD_MUTANT)
	sed 's|^$(WRITE_HOLD_RTL)$$|$(WRITE_HOLD_MUTANT)|' $(WRITE_HOLD)/real.f > $(WRITE_HOLD)/open_staging.f
	{ $(call write_hold_run,$(WRITE_HOLD_RTL),$(WRITE_HOLD)/real.f,$(WRITE_HOLD)/real_sim.log) > $(WRITE_HOLD)/real.log 2>&1; \
	  status=$$?; summary=$$(tail -1 $(WRITE_HOLD)/real.log); \
	  if [ $$status -eq 0 ]; then echo "PASS demo write_hold_real: exit 0, $$summary"; \
	  else grep '^FAIL' $(WRITE_HOLD)/real.log | sed 's/^/    /'; echo "FAIL demo write_hold_real: exit $$status, $$summary"; fi; \
	  $(NX_ROOT)/tests/cases/expect_fail.sh write_hold_open_staging $(WRITE_HOLD)/open_staging.log '^FAIL write_data_held' \
		$(call write_hold_run,$(WRITE_HOLD_MUTANT),$(WRITE_HOLD)/open_staging.f,$(WRITE_HOLD)/open_staging_sim.log); \
	} | tee $(WRITE_HOLD)/results
	@passed=$$(grep -c '^PASS demo' $(WRITE_HOLD)/results); failed=$$(grep -c '^FAIL demo' $(WRITE_HOLD)/results); \
	echo "$$passed passed, $$failed failed"; test $$passed -eq 2 && test $$failed -eq 0
