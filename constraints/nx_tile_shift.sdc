set clk_period 10000
set ring_period 10000

# shift mode
# scan_en is held at 1 while the chains shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] nx_tile_common.sdc]
