set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_path $::env(FLAT_REPORT)
set setup_limit [expr {[info exists ::env(FLAT_SETUP_LIMIT)] ? $::env(FLAT_SETUP_LIMIT) : 0.0}]
set hold_limit [expr {[info exists ::env(FLAT_HOLD_LIMIT)] ? $::env(FLAT_HOLD_LIMIT) : 0.0}]

source [file join [file dirname [info script]] flat_link.tcl]

# mode constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(NX_ROOT)/constraints/nx_cluster_$mode.sdc
set_propagated_clock [all_clocks]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach figure {setup_wns setup_tns hold_wns hold_tns} {
  if {![string is double -strict [set $figure]]} {
    error "$figure is not a number: [set $figure]"
  }
}

set report [open $report_path w]
puts $report "flat timing, mode $mode, corner $corner"
puts $report "tile copies: [join $tiles { }]"
puts $report ""
puts $report [format "%-10s %10s %12s" check wns_ps tns_ps]
puts $report [format "%-10s %10.1f %12.1f" setup $setup_wns $setup_tns]
puts $report [format "%-10s %10.1f %12.1f" hold $hold_wns $hold_tns]
puts $report ""
close $report

# parasitics of every loaded net
# Only outputs that drive nothing (full-adder carries, spare ties) may lack a
# SPEF entry.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
set report [open $report_path a]
puts $report "unannotated drivers without loads: $unloaded"
puts $report "unannotated drivers with loads: [llength $loaded] [lrange $loaded 0 9]"
puts $report ""
close $report
if {[llength $loaded]} {
  error "[llength $loaded] loaded nets have no parasitics, first [lindex $loaded 0]"
}

# endpoints and worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report_path
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report_path
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_path
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_path

# one line for the summary table
set verdict PASS
if {$setup_wns < $setup_limit || $hold_wns < $hold_limit} {
  set verdict FAIL
}
set summary [open $::env(FLAT_SUMMARY) w]
puts $summary [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
close $summary

if {$verdict ne "PASS"} {
  puts stderr [format "flat timing %s %s: setup %.1f ps (limit %s), hold %.1f ps (limit %s)" \
    $mode $corner $setup_wns $setup_limit $hold_wns $hold_limit]
  exit 1
}
