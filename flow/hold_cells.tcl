# delay cells for hold repair
# The kit's HB cells give a hold buffer's delay in one small cell. The cell
# list of the flow bars them with the other weak xp cells, so they are freed
# only while hold is repaired; port, slew and setup repair keep to the
# stronger buffers.
set ::hold_delay_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
if {![llength $::hold_delay_cells]} {
  utl::error FLW 951 "no HB delay cells in the libraries"
}

# HOLD_REPAIR_ARGS gives the router's own options of hold repair.
proc repair_hold_with_delay_cells {} {
  set options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose {*}$options
  set_dont_use $::hold_delay_cells
}

# The stock stages repair setup and hold in one call of this procedure. It
# is defined again here, after the stage has loaded its own, so that hold
# repair runs second and alone with the delay cells.
proc repair_timing_helper {args} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose {*}$args
  repair_hold_with_delay_cells
}
