# Timing and slew repair on the extracted routes of the cluster. The SRAM
# read-back into the ring response crosses the die, and after detailed
# routing it missed setup by up to 31.6 ps with 8 pins over the slew limit,
# which the repairs on global routes had met. Its own extraction read 11.4 ps
# where the sign-off's read -14.3 ps, so it aims at 30 ps.
set ::clock_tree_built 1
source $::env(CLUSTER_FLOW_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 30 -hold_margin 10 \
  -hold_args $::env(HOLD_REPAIR_ARGS)
