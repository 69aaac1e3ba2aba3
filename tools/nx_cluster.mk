# cluster synthesis: $(call synthesize_cluster,tile_liberty,rtl,sdc,out)
# The tile stays a black box timed by its Liberty view. The SRAM view is read
# last, since the first Liberty file sets the time unit and that one is in ns.
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

synthesize_cluster = mkdir -p $(4); $(GATESYN) -e 'set_thread_count $(THREADS)' \
	$(foreach lib,$(SLOW_LIBERTY) $(1) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib,'read_liberty $(lib)') \
	'read_lef -tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef' \
	$(foreach vt,R L SL,'read_lef -library $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef') \
	'set_dont_use {$(CLUSTER_DONT_USE)}' \
	'set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}' \
	'set_register_policy keep' 'set_keep_registers' 'set_design_rules -same_polarity' \
	'read_rtl -top nx_cluster $(2)' \
	'set nx_scan_en_free 1' 'read_sdc -read_dir /opt/signoff $(3)' \
	'synthesize -stages $(4)/stages' \
	'report_results > $(4)/results.txt' \
	'report_cell_usage -flat > $(4)/cells.txt' \
	'report_checks -path_count 20 > $(4)/paths.txt' \
	'write_netlist $(4)/nx_cluster.v' > $(4).log 2>&1 || (tail -20 $(4).log; false)


# timing repair on the extracted routes, after the stock detailed route
export CLUSTER_ROUTE_TIMING := $(NX_ROOT)/tools/route_timing.tcl

# settings of the router kept in the database from the floorplan on
export CLUSTER_ROUTER_SETTINGS := $(NX_ROOT)/tools/router_settings.tcl
