# Extraction and netlist of a routed cluster database, ahead of the first
# crosstalk reading of the cures
# Inputs (environment): DRIVE_IN and DRIVE_OUT (names in the results folder),
# RCX_RULES.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DRIVE_IN) 5_1_grt.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DRIVE_OUT).spef
write_verilog $::env(RESULTS_DIR)/$::env(DRIVE_OUT).v
