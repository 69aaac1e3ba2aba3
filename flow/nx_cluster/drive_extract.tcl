# Extraction of a routed cluster database for the drive trial
# Inputs (environment): DRIVE_IN and DRIVE_OUT (names in the results folder),
# RCX_RULES.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DRIVE_IN) 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DRIVE_OUT).spef
