if {[info exists ::env(CLUSTER_ROUTE_TIMING)] && $::env(CLUSTER_ROUTE_TIMING) ne ""} {
  source $::env(CLUSTER_ROUTE_TIMING)
}
