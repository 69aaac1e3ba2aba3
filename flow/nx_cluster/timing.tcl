set here [file dirname [info script]]
source $here/libraries.tcl

read_db $::env(LAYOUT_DB)
read_sdc $::env(MODE_SDC)
source $here/rc.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
check_setup -verbose >> $report

# worst paths, setup then hold
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# congestion estimate, not saved
# It counts every track, as the placed figures always have. The flow's global
# route keeps a quarter of each layer in reserve.
set_global_routing_layer_adjustment M2-M7 0
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file [file rootname $report]_congestion.rpt
