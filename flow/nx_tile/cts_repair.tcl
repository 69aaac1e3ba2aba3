# port delays from the built tree
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join $::env(NX_ROOT) flow hold_cells.tcl]
repair_timing_helper
# Spare setup slack goes to smaller and slower cells, which lower the
# workload's power; hold is then repaired again.
repair_timing -recover_power 100
repair_hold_with_delay_cells
detailed_placement
check_placement -verbose
