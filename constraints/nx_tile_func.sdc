set clk_period 943
set ring_period 8000

# function mode
# scan_en is 0 in function mode. Synthesis, the layout flow and the views set
# nx_scan_en_free, so that the shift paths get hold repair at the core period
# as well.
if {![info exists nx_scan_en_free] || !$nx_scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] nx_tile_common.sdc]

# scan_en left free
# scan_en is static in each mode and has no budget at the core period. A
# change counts from the clock edge, so that the views' arcs and the settle
# report give the time it needs before the next edge. The layout flow cuts
# its paths.
if {[info exists nx_scan_en_free] && $nx_scan_en_free} {
    set_input_delay {*}$core 0 [get_ports scan_en]
    # Paths into the ring domain are read as a delay from the port, as a
    # crossing is, and not for hold.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports scan_en] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]
}
