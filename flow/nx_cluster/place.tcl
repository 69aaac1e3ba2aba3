set here [file dirname [info script]]
set out $::env(RESULTS_DIR)
source $here/libraries.tcl

read_db $out/floorplan.odb
# scan_en stays free in the layout flow, so shift paths get hold repair too
set ::nx_scan_en_free 1
read_sdc $::env(SDC_FUNC)
source $here/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# first placement
global_placement -density 0.55 -pad_left 1 -pad_right 1
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

# scan chains by location
source $here/scan.tcl

# placement with the chains
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1 -incremental

# repair
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
source $here/chains.tcl

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v

# congestion estimate, not saved
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
