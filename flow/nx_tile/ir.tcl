# static drop of the routed tile at the typical corner
# Until the cluster workload exists, the peak power is a vectorless estimate
# with every net toggling each other cycle. The activity is set flat on every
# net, because propagated through the parity trees it adds up to several
# transitions a cycle at their roots, which no cycle can produce.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach library $::env(TILE_LIBERTY) {
    read_liberty $library
}
read_db $::env(TILE_DB)

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set parasitics [file rootname $::env(TILE_IR_REPORT)].spef
write_spef $parasitics
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(NX_ROOT)/constraints/nx_tile_func.sdc
set_propagated_clock [all_clocks]

set_power_activity -global -activity $::env(TILE_IR_ACTIVITY)
set_power_activity -input -activity $::env(TILE_IR_ACTIVITY)
set report $::env(TILE_IR_REPORT)
report_power > $report

# The tile is fed at its M6 straps, which are its supply pins.
set supply $::env(TILE_IR_VOLTS)
set limit [expr {$::env(TILE_IR_LIMIT_PCT) / 100.0 * $supply}]
set failed 0
foreach {net level} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $level
    set voltages [file rootname $report]_$net.csv
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages

    set worst 0.0
    set table [open $voltages]
    gets $table
    while {[gets $table line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} continue
        set worst [expr {max($worst, abs($level - $volts))}]
    }
    close $table

    set line [format "%s drop %.3f mV, %.3f %% of %.2f V, limit %.3f mV" $net \
        [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply [expr {$limit * 1e3}]]
    set out [open $report a]
    puts $out $line
    close $out
    puts $line
    if {$worst > $limit || $worst == 0.0} {
        set failed 1
    }
}
if {$failed} {
    utl::error FLW 941 "static drop over the limit, or not measured, see $report"
}
