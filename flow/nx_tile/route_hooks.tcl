# Coupling is read by the repairs of this stage, where the routes are known.
# Crosstalk readings of the routed tile lost up to 152 ps of setup without it.
if {[info exists ::env(TILE_ROUTE_COUPLING)] && $::env(TILE_ROUTE_COUPLING) ne ""} {
  source $::env(TILE_ROUTE_COUPLING)
}

source [file join $::env(NX_ROOT) flow hold_cells.tcl]
