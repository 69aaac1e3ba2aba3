if {[info exists ::env(ROUTE_COUPLING_OFF)] && $::env(ROUTE_COUPLING_OFF) ne ""} {
  source $::env(ROUTE_COUPLING_OFF)
}

# clock cells held in place since the clock tree's spreading
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
