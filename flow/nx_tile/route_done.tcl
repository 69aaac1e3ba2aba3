if {[info exists ::env(ROUTE_COUPLING_OFF)] && $::env(ROUTE_COUPLING_OFF) ne ""} {
  source $::env(ROUTE_COUPLING_OFF)
}
