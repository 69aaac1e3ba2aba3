foreach library $::env(HOLD_LIBERTY) {
    read_liberty $library
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set spef [file rootname $::env(HOLD_REPORT)].spef
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

proc is_hold_buffer {inst} {
    regexp {^(nx_xt_)?hold[0-9]+$} [$inst getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return $term }
    }
    return NULL
}

# driver ahead of a net, through buffers and inverters, as {port name} or {pin iterm}
proc net_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "NULL"} { return {none {}} }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list pin $driver] }
        set net [[input_term $inst] getNet]
    }
    return {none {}}
}

proc is_register {term} {
    [[$term getInst] getMaster] isSequential
}

# clock gate above a register, or the clock port when none gates it
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "NULL"} { return "" }
        set upper [$driver getInst]
        if {[string match ICG* [[$upper getMaster] getName]]} { return [$upper getName] }
        set net [[input_term $upper] getNet]
    }
    return ""
}

# cells and hold buffers
set cells 0
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    incr cells
    if {[is_hold_buffer $inst] && [is_buffer $inst]} { lappend buffers $inst }
}

# classes
# Each buffer takes the class of the worst hold path through it: a shift path
# from a register into a scan input, a path from a link input port or from
# another input port, or any other path.
proc compare_slack {first second} {
    expr {[get_property $first slack] < [get_property $second slack] ? -1 : 1}
}

set classes {shift link input other}
foreach class $classes {
    dict set count $class 0
    dict set ends $class {}
    dict set outputs $class {}
}
set buffered_inputs {}
foreach inst $buffers {
    set output [sta::db_to_sta_pin [output_term $inst]]
    set paths [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
    set class other
    if {[llength $paths]} {
        set path [lindex [lsort -command compare_slack $paths] 0]
        set start [get_property $path startpoint]
        set end [get_full_name [get_property $path endpoint]]
        if {[get_property $start direction] eq "input"} {
            set class [expr {[string match link_*_in* [get_full_name $start]] ? "link" : "input"}]
        } elseif {[string match */SI $end]} {
            set class shift
            dict set buffered_inputs [file dirname $end] 1
        }
        dict lappend ends $class $end
    }
    dict incr count $class
    dict lappend outputs $class $output
}

# chain neighbours by clock branch
# Each scan input fed by a register is one pair of neighbours. A pair shares
# a leaf net of the tree, or a clock gate (or the ungated tree) above two
# leaves, or sits under two different gates.
set branches {same_leaf same_gate other_gate}
foreach branch $branches {
    dict set pairs $branch 0
    dict set buffered_pairs $branch 0
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SI]
    if {[$term getNet] eq "NULL"} continue
    lassign [net_source [$term getNet]] kind source
    if {$kind ne "pin" || ![is_register $source]} continue
    set launch [$source getInst]
    if {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        set branch same_leaf
    } elseif {[clock_gate $launch] eq [clock_gate $inst]} {
        set branch same_gate
    } else {
        set branch other_gate
    }
    dict incr pairs $branch
    if {[dict exists $buffered_inputs [get_full_name [sta::db_to_sta_inst $inst]]]} { dict incr buffered_pairs $branch }
}

set report [open $::env(HOLD_REPORT) w]
set total [llength $buffers]
puts $report [format "hold buffers %d in %d cells (%.1f%%)" $total $cells [expr {100.0 * $total / max(1, $cells)}]]
puts $report ""
puts $report [format "%-8s %8s %10s" class buffers endpoints]
foreach class $classes {
    puts $report [format "%-8s %8d %10d" $class [dict get $count $class] [llength [lsort -unique [dict get $ends $class]]]]
}
puts $report ""
puts $report [format "%-12s %8s %14s" neighbours pairs "with buffers"]
foreach branch $branches {
    puts $report [format "%-12s %8d %14d" $branch [dict get $pairs $branch] [dict get $buffered_pairs $branch]]
}

# worst hold paths of each class
proc clock_arrival {pin} {
    if {$pin eq "" || $pin eq "NULL"} { return "" }
    format %.1f [get_property $pin arrival_min_rise]
}

proc launch_clock_pin {start} {
    if {[get_property $start direction] eq "input"} { return "" }
    set term [sta::sta_to_db_pin $start]
    if {$term eq "NULL"} { return "" }
    set clock [[$term getInst] findITerm CLK]
    if {$clock eq "NULL"} { return "" }
    sta::db_to_sta_pin $clock
}

set summary [open [file rootname $::env(HOLD_REPORT)].tsv w]
puts $summary "class\tbuffers\tendpoints\tworst_hold_ps"
foreach class $classes {
    set terms [lsort -unique [dict get $ends $class]]
    puts $report ""
    puts $report "worst hold paths, $class"
    if {![llength [dict get $outputs $class]]} {
        puts $summary "$class\t0\t0\t"
        continue
    }
    set paths [find_timing_paths -path_delay min -through [dict get $outputs $class] -group_path_count 5 -endpoint_path_count 1]
    set paths [lrange [lsort -command compare_slack $paths] 0 4]
    puts $summary [format "%s\t%d\t%d\t%.1f" $class [dict get $count $class] [llength $terms] [get_property [lindex $paths 0] slack]]
    puts $report [format "%8s %8s %8s %6s  %s" slack launch capture hold path]
    foreach path $paths {
        set start [get_property $path startpoint]
        set launch_clock [clock_arrival [launch_clock_pin $start]]
        set stages 0
        foreach point [get_property $path points] {
            if {[regexp {^(nx_xt_)?hold[0-9]+/Y$} [get_full_name [get_property $point pin]]]} { incr stages }
        }
        puts $report [format "%8.1f %8s %8s %6d  %s -> %s" [get_property $path slack] $launch_clock \
            [clock_arrival [get_property $path endpoint_clock_pin]] $stages [get_full_name $start] [get_full_name [get_property $path endpoint]]]
    }
}
close $summary
close $report
