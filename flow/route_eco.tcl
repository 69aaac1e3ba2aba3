# closing pass on a routed level
# The router goes on from the wires of the stock stage and reroutes only
# around the markers it left.
read_db $::env(ROUTE_ECO_DB_IN)

detailed_route -output_drc $::env(ROUTE_ECO_REPORT) -droute_end_iter 64 -verbose 1
set left [detailed_route_num_drvs]

check_antennas -report_file $::env(ROUTE_ECO_ANTENNAS)
if {$left > 0} {
    utl::error FLW 931 "route_eco: $left router violations left, see $::env(ROUTE_ECO_REPORT)"
}
write_db $::env(ROUTE_ECO_DB_OUT)
