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

# clock gate nearest above a clock pin, or "" where none gates it
proc scan_clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set next [$inst findITerm A]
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

# The scan output gets a buffer of its own and a net of the port's name, so
# that the end flop's net keeps its loads and name and a netlist written from
# the database joins the port without an assign. Repair may not size it, so
# it is strong enough for the way to the port: a BUFx2 there gave 336 ps of
# slew at SS against the limit of 320 ps.
proc scan_port_driver {block net port {buffer_master BUFx8_ASAP7_75t_R}} {
    set bterm [scan_port_net $block $port]
    if {[$block findNet $port] ne "NULL"} {
        utl::error FLW 917 "scan_stitch: a net named $port is still in use"
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} $port]_driver"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block $port]
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net

    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            $buffer setLocation {*}[[$term getInst] getLocation]
            $buffer setPlacementStatus PLACED
        }
    }
    # Repair may neither remove nor swap it for an inverter pair, since every
    # port that switches needs a buffer of its own.
    $buffer setDoNotTouch 1
    return $buffer
}

# Flops held at a constant with the port at the given value, with their
# values. Case analysis on the port is carried through one register stage per
# pass, so that flops behind the reset pipeline are found too.
proc scan_constant_flops {flops port value} {
    set_case_analysis $value [get_ports $port]
    set cases {}
    set values {}
    for {set pass 0} {$pass < 16} {incr pass} {
        set found 0
        foreach inst $flops {
            if {[dict exists $values [$inst getName]]} continue
            set state [sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm D]]]
            if {$state ni {0 1}} continue
            dict set values [$inst getName] $state
            set output [sta::db_to_sta_pin [$inst findITerm QN]]
            set_case_analysis [expr {1 - $state}] $output
            lappend cases $output
            incr found
        }
        if {$found == 0} break
    }
    foreach pin $cases { unset_case_analysis $pin }
    unset_case_analysis [get_ports $port]
    return $values
}

# Flops of one clock that the reset of their domain clears, with the value it
# clears them to. Only the domain's own flops carry the reset, so that no flop
# counts as cleared through a crossing that needs the other clock. The reset
# pipeline, whose flops are constant with the reset released too, is left
# out, so that a chain end keeps its value after the reset. A flop behind a
# clock gate is clocked in reset only if its gate is open then, which the case
# analysis does not see, so such flops never end a chain.
proc scan_reset_values {clock_port reset_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [scan_clock_root [$inst findITerm CLK]] eq $clock_port
            && [scan_clock_gate [$inst findITerm CLK]] eq ""} {
            lappend flops $inst
        }
    }
    set values [scan_constant_flops $flops $reset_port 0]
    foreach name [dict keys [scan_constant_flops $flops $reset_port 1]] {
        dict unset values $name
    }
    return $values
}

# End a chain on a flop that the reset clears to 0, never on a synchronizer's
# first stage. The candidate latest in the order is moved to the end. Returns
# the order, or {} if the piece holds no candidate.
proc scan_end_last {order values never_last} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $order $index 3]
        if {![string match $never_last $name] && [dict exists $values $name] && [dict get $values $name] == 0} {
            return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
    }
    return {}
}

proc scan_distance {first second} {
    expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}
}

# Each piece ends on the candidate latest in its order. A piece without one
# takes the nearest candidate of another piece, in exchange for its own last
# flop, as long as that piece keeps a candidate of its own.
proc scan_choose_ends {pieces outputs values never_last} {
    set chains [llength $pieces]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set piece [scan_end_last [lindex $pieces $chain] $values $never_last]
        if {[llength $piece]} {
            lset pieces $chain $piece
            continue
        }
        set piece [lindex $pieces $chain]
        set last [lindex $piece end]
        set donor ""
        set best_distance ""
        for {set other 0} {$other < $chains} {incr other} {
            if {$other == $chain} continue
            set members [lindex $pieces $other]
            set limit [expr {$other < $chain ? [llength $members] - 1 : [llength $members]}]
            for {set index 0} {$index < $limit} {incr index} {
                set name [lindex $members $index 3]
                if {[string match $never_last $name] || ![dict exists $values $name] || [dict get $values $name] != 0} continue
                if {$other > $chain && [llength [scan_end_last [lreplace $members $index $index] $values $never_last]] == 0} continue
                set distance [scan_distance $last [lindex $members $index]]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set donor [list $other $index]
                    set best_distance $distance
                }
            }
        }
        if {$donor eq ""} {
            utl::error FLW 918 "scan_stitch: no flop that the reset clears can end chain [lindex $outputs $chain]"
        }
        lassign $donor other index
        set members [lindex $pieces $other]
        utl::info FLW 919 "scan_stitch: [lindex $outputs $chain] ends on [lindex $members $index 3] from the piece of [lindex $outputs $other]"
        lset pieces $chain end [lindex $members $index]
        lset members $index $last
        lset pieces $other $members
    }
    return $pieces
}

# Flops of one clock gate follow one another, so that chain neighbours share a
# leaf of the clock tree. Neighbours under two gates see the gates' own
# delays as skew, which shift paths then need hold buffers for. Gates are
# visited nearest first, and the flops of each gate by nearest neighbour.
proc scan_order {flops start} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 4] $flop
    }
    set here $start
    set order {}
    while {[dict size $groups]} {
        set best ""
        set best_distance ""
        foreach gate [lsort [dict keys $groups]] {
            foreach flop [dict get $groups $gate] {
                set distance [scan_distance $here $flop]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $gate
                    set best_distance $distance
                }
            }
        }
        set members [dict get $groups $best]
        dict unset groups $best
        while {[llength $members]} {
            set nearest 0
            set nearest_distance ""
            for {set index 0} {$index < [llength $members]} {incr index} {
                set distance [scan_distance $here [lindex $members $index]]
                if {$nearest_distance eq "" || $distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
            }
            set here [lindex $members $nearest]
            lappend order $here
            set members [lreplace $members $nearest $nearest]
        }
    }
    return $order
}

proc scan_pin_place {bterm} {
    set box [$bterm getBBox]
    list $bterm [$box xCenter] [$box yCenter]
}

# Every flop of one clock is ordered by clock gate and placement, starting
# at the first scan input, and the order is cut into chains of equal length.
proc scan_stitch {clock_port reset_port inputs outputs {never_last *_sync.meta*}} {
    set block [ord::get_db_block]
    set values [scan_reset_values $clock_port $reset_port]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} continue
        if {[scan_clock_root [$inst findITerm CLK]] ne $clock_port} continue
        if {[$inst getPlacementStatus] eq "NONE"} {
            utl::error FLW 912 "scan_stitch: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend flops [list $inst [$box xCenter] [$box yCenter] [$inst getName] \
            [scan_clock_gate [$inst findITerm CLK]]]
    }

    set count [llength $flops]
    set chains [llength $inputs]
    if {$chains != [llength $outputs] || $count < $chains} {
        utl::error FLW 913 "scan_stitch: $count flops on $clock_port for $chains chains"
    }

    set start [scan_pin_place [$block findBTerm [lindex $inputs 0]]]
    set order [scan_order [lsort -index 3 $flops] $start]
    set pieces {}
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
        lappend pieces [lrange $order $first [expr {$first + $size - 1}]]
        incr first $size
    }

    set pieces [scan_choose_ends $pieces $outputs $values $never_last]

    set rows {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set piece [lindex $pieces $chain]

        # The chain's first net takes the port's name, since a netlist written
        # from the database joins a port only to the net of its own name.
        set port [lindex $inputs $chain]
        set in_term [scan_port_net $block $port]
        set net [$block findNet $port]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $port] }
        if {$net eq "NULL"} { utl::error FLW 916 "scan_stitch: no net for $port" }
        $in_term connect $net
        foreach item $piece {
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $net
            set net [scan_output_net $block $inst]
        }
        scan_port_driver $block $net [lindex $outputs $chain]

        set end [lindex $piece end 3]
        utl::info FLW 914 "scan_stitch: chain $port to [lindex $outputs $chain], [llength $piece] flops on $clock_port, last $end"
        lappend rows [list $port [lindex $outputs $chain] $clock_port [llength $piece] $end [dict get $values $end]]
    }
    return $rows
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

proc scan_write_chains {path rows} {
    set channel [open $path w]
    puts $channel "input\toutput\tclock\tflops\tlast\tlast_reset_value"
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
}
