# setup repair after legalization
# The long read-back paths from the SRAMs to the ring controller bind. They
# are repaired here with 50 ps in hand for the clock tree and the wires.
set_dont_use $::env(DONT_USE_CELLS)

# link ports
source [file join $::env(NX_ROOT) flow nx_cluster boundary_outputs.tcl]
boundary_place

estimate_parasitics -placement
repair_timing -setup -setup_margin 50
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

source [file join $::env(NX_ROOT) flow nx_cluster chains.tcl]

# for the picture
write_def $::env(RESULTS_DIR)/3_place.def
