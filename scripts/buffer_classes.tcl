read_db $::env(BUFFER_DB)
set block [ord::get_db_block]

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_endpoint {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [$master getName]]}
}

proc is_counted {name} {
    expr {[regexp {^(hold|nx_xt_hold[0-9]|nx_link_hold[0-9])} $name]
        || [regexp {^(rebuffer|split|buffer|input|output|wire|max_cap|max_length|load_slew|nx_xt_repeater|nx_xt_isolate)[0-9]} $name]
        || [regexp {^nx_link_[nsew][0-9]_(in|out)_[0-9]+_(driver$|branch[0-9])} $name]
        || [regexp {^(scan_enable_(root|leaf_[0-9]+|branch_[0-9]+)$|nx_broadcast_driver[0-9])} $name]}
}

proc signal_term {inst output} {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {$output ? [$term isOutputSignal] : [$term isInputSignal]} { return $term }
    }
    return NULL
}

proc pin_token {term} {
    return "pin:[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# first driver ahead of a net that is not a repeater
proc root_of {net} {
    set visited {}
    while {![dict exists $visited $net]} {
        if {$net eq "NULL"} { return "none:" }
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} { return "port:[$bterm getName]" }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "NULL"} { return "none:[$net getName]" }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [pin_token $driver] }
        set input [signal_term $inst 0]
        if {$input eq "NULL"} { return "none:[$inst getName]" }
        set net [$input getNet]
    }
    return "none:loop"
}

# every load behind a net that is not a repeater, and every output port, as
# a dictionary of tokens to their pins
proc leaves_of {net} {
    set leaves {}
    set visited {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT}} { dict set leaves "port:[$bterm getName]" NULL }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[is_repeater $inst]} {
                set output [signal_term $inst 1]
                if {$output ne "NULL"} { lappend pending [$output getNet] }
            } else {
                dict set leaves [pin_token $term] $term
            }
        }
    }
    return $leaves
}

# Leaves on logic cells name no path, so the first registers, macro pins and
# output ports after them are kept as well, through at most four logic cells.
proc ends_of {leaves} {
    set ends {}
    set visited {}
    set pending {}
    dict for {token term} $leaves {
        if {$term eq "NULL" || [is_endpoint [$term getInst]]} continue
        foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal]} { lappend pending [list [$output getNet] 1] }
        }
    }
    while {[llength $pending]} {
        lassign [lindex $pending end] net depth
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT}} { dict set ends "port:[$bterm getName]" 1 }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[is_endpoint $inst]} {
                dict set ends [pin_token $term] 1
                continue
            }
            set next [expr {[is_repeater $inst] ? $depth : $depth + 1}]
            if {$next > 4} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [list [$output getNet] $next] }
            }
        }
    }
    return [dict keys $ends]
}

# instance list
set cells [open $::env(BUFFER_CELLS).tmp w]
puts $cells "database $::env(BUFFER_DB)"
set count 0
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    puts $cells "$name\t[[$inst getMaster] getName]"
    incr count
    if {[is_counted $name]} { lappend buffers $inst }
}
puts $cells "end $count"
close $cells
file rename -force $::env(BUFFER_CELLS).tmp $::env(BUFFER_CELLS)
puts "instances $count, counted buffers [llength $buffers]"

# roots and leaves of the final database
if {[info exists ::env(BUFFER_TRACE)] && $::env(BUFFER_TRACE) ne ""} {
    set trace [open $::env(BUFFER_TRACE).tmp w]
    puts $trace "database $::env(BUFFER_DB)"
    foreach inst $buffers {
        set input [signal_term $inst 0]
        set output [signal_term $inst 1]
        set root [expr {$input eq "NULL" ? "none:" : [root_of [$input getNet]]}]
        set leaves [expr {$output eq "NULL" ? {} : [leaves_of [$output getNet]]}]
        set ends [ends_of $leaves]
        puts $trace "buffer\t[$inst getName]\t$root\t[join [lsort [dict keys $leaves]] { }]\t[join [lsort $ends] { }]"
    }
    puts $trace "end [llength $buffers]"
    close $trace
    file rename -force $::env(BUFFER_TRACE).tmp $::env(BUFFER_TRACE)
    puts "traced [llength $buffers] buffers"
}
