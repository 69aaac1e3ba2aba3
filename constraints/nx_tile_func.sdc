set clk_period 943
set ring_period 8000

# function mode
# scan_en is 0 in function mode. The layout flow sets nx_scan_en_free, so
# that the shift paths get hold repair at the core period as well.
if {![info exists nx_scan_en_free] || !$nx_scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] nx_tile_common.sdc]
