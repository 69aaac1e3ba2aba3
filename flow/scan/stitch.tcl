proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set next [$inst findITerm $pin]
            if {$next ne "NULL"} break
        }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc scan_output_net {block inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
        $term connect $net
    }
    return $net
}

# Cut the port off its old net, and remove a tie cell that then drives nothing.
proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 911 "scan_stitch: no port $port"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        set ties {}
        foreach term [$old getITerms] {
            if {[$term isOutputSignal]} {
                if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
                    lappend ties [$term getInst]
                }
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $old
        }
    }
    return $bterm
}

# Each chain takes a strip of equal flop count, ordered west to east, and runs
# north along the strip's west half and back south along its east half, so it
# starts and ends near the south edge.
proc scan_stitch {clock_port inputs outputs {never_last *_sync.meta*}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} continue
        if {[scan_clock_root [$inst findITerm CLK]] ne $clock_port} continue
        if {[$inst getPlacementStatus] eq "NONE"} {
            utl::error FLW 912 "scan_stitch: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend flops [list $inst [$box xCenter] [$box yCenter] [$inst getName]]
    }

    set count [llength $flops]
    set chains [llength $inputs]
    if {$chains != [llength $outputs] || $count < $chains} {
        utl::error FLW 913 "scan_stitch: $count flops on $clock_port for $chains chains"
    }

    set flops [lsort -integer -index 1 [lsort -index 3 $flops]]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
        set strip [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size

        set half [expr {($size + 1) / 2}]
        set order [concat \
            [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

        # A synchronizer's first stage never ends a chain.
        for {set index [expr {$size - 1}]} {$index > 0} {incr index -1} {
            if {![string match $never_last [lindex $order $index 3]]} break
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        # The chain's first net takes the port's name, since a netlist written
        # from the database joins a port only to the net of its own name.
        set port [lindex $inputs $chain]
        set in_term [scan_port_net $block $port]
        set net [$block findNet $port]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $port] }
        if {$net eq "NULL"} { utl::error FLW 916 "scan_stitch: no net for $port" }
        $in_term connect $net
        foreach item $order {
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $net
            set net [scan_output_net $block $inst]
        }
        [scan_port_net $block [lindex $outputs $chain]] connect $net
        utl::info FLW 914 "scan_stitch: chain [lindex $inputs $chain] to [lindex $outputs $chain], $size flops on $clock_port"
    }
    return $count
}

proc scan_check_stitched {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
            lappend open [$inst getName]
        }
    }
    if {[llength $open]} {
        utl::error FLW 915 "scan_stitch: [llength $open] scan flops on no chain, such as [lindex $open 0]"
    }
}
