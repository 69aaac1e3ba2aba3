# placed timing of one mode at the slow corner
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach library $::env(SLOW_LIBERTY) {
    read_liberty $library
}
read_db $::env(TILE_DB)
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(TILE_REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# worst paths with their logic levels
set paths [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
set table [open $::env(TILE_PATHS) w]
puts $table "slack_ps\tlevels\tstart\tend"
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_property $pin full_name]
        set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
        if {$inst ne "" && [lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    # the launching flop is no logic level
    set levels [expr {max(0, [llength $cells] - 1)}]
    puts $table [format "%.1f\t%d\t%s\t%s" [get_property $path slack] $levels \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
