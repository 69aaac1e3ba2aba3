set clk_period 943
set ring_period 8000

# function mode
# scan_en is 0 in function mode. The layout flow sets nx_scan_en_free, so
# that the shift paths get hold repair at the core period as well.
if {![info exists nx_scan_en_free] || !$nx_scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] nx_tile_common.sdc]

# scan_en in the layout flow
# Where the flow leaves scan_en free it is timed as a core input, and its
# loads in the ring domain are bounded like a crossing, because the port
# holds one value in both sign-off modes.
if {[info exists nx_scan_en_free] && $nx_scan_en_free} {
    # scan enables of the ring chain, bounded like a crossing
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports scan_en] -to [get_clocks ring_clk]
    # hold is not checked from scan_en into the ring domain
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]
}
