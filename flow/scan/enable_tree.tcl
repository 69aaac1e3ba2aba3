proc scan_enable_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# buffer master the flow may use, with its input capacitance and drive resistance
proc scan_enable_cell {name} {
    if {![string match BUF* $name] || [[ord::get_db] findMaster $name] eq "NULL"} {
        utl::error FLW 1001 "scan_enable: $name is no buffer of the kit"
    }
    foreach pattern [scan_enable_setting DONT_USE_CELLS ""] {
        if {[string match $pattern $name]} {
            utl::error FLW 1001 "scan_enable: $name is barred by DONT_USE_CELLS ($pattern)"
        }
    }
    set input [lindex [get_lib_pins $name/A] 0]
    set output [lindex [get_lib_pins $name/Y] 0]
    if {$input eq "" || $output eq ""} {
        utl::error FLW 1001 "scan_enable: no Liberty view of $name"
    }
    dict create name $name cap [get_property $input capacitance] \
        resistance [get_property $output drive_resistance]
}

# Wire length of a net over n pins in a w by h box, in microns: the box's
# half perimeter plus the usual Steiner share of a random spread.
proc scan_enable_length {count width height} {
    expr {$width + $height + 0.7 * sqrt($count * $width * $height)}
}

proc scan_enable_box {items} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Slew at the far pin in ps: 1.2 times the driver's resistance and load, which
# the timer bore out on the tile's leaves, and twice the Elmore delay of the
# wire to the farthest pin, with the pins' load at its end. The timer checks
# every net once the tree stands.
proc scan_enable_slew {items cell wire {driver {}}} {
    if {[llength $driver] == 0} {
        set driver [scan_enable_centre $items]
    }
    lassign [scan_enable_box [concat $items [list $driver]]] x0 y0 x1 y1
    set pins 0.0
    set far 0.0
    foreach item $items {
        set pins [expr {$pins + [lindex $item 2]}]
        set far [expr {max($far, abs([lindex $item 0] - [lindex $driver 0]) + abs([lindex $item 1] - [lindex $driver 1]))}]
    }
    set length [scan_enable_length [llength $items] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set load [expr {$pins + [dict get $wire cap] * $length}]
    set elmore [expr {[dict get $wire res] * $far * ([dict get $wire cap] * $far / 2.0 + $pins)}]
    expr {1.2 * [dict get $cell resistance] * $load + 2.0 * $elmore}
}

proc scan_enable_fits {items cell limits} {
    dict with limits {
        lassign [scan_enable_box $items] x0 y0 x1 y1
        if {[llength $items] > $loads || $x1 - $x0 + $y1 - $y0 > $span} {
            return 0
        }
        expr {[scan_enable_slew $items $cell $wire] <= $slew}
    }
}

# Groups are cut along their longer side until each fits, into as many parts
# as the load count asks for, so that the groups come out about equal.
proc scan_enable_groups {items cell limits} {
    if {[llength $items] <= 1 || [scan_enable_fits $items $cell $limits]} {
        return [list $items]
    }
    set count [llength $items]
    set parts [expr {max(2, ($count + [dict get $limits loads] - 1) / [dict get $limits loads])}]
    lassign [scan_enable_box $items] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set items [lsort -real -index $axis $items]
    set cut [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
    concat [scan_enable_groups [lrange $items 0 $cut-1] $cell $limits] \
        [scan_enable_groups [lrange $items $cut end] $cell $limits]
}

# A point inside a block is moved just past its nearest edge, and every
# point is kept in the core.
proc scan_enable_free_point {x y blocks core} {
    foreach box $blocks {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1.0}] $y] \
            [list [expr {$x1 - $x}] [expr {$x1 + 1.0}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - 1.0}]] \
            [list [expr {$y1 - $y}] $x [expr {$y1 + 1.0}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    lassign $core x0 y0 x1 y1
    list [expr {min(max($x, $x0 + 1.0), $x1 - 1.0)}] [expr {min(max($y, $y0 + 1.0), $y1 - 1.0)}]
}

proc scan_enable_centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc scan_enable_buffer {block cell name items blocks core} {
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        utl::error FLW 1002 "scan_enable: $name exists already"
    }
    set pins {}
    foreach item $items {
        lappend pins [sta::db_to_sta_pin [lindex $item 3]]
    }
    lassign [scan_enable_centre $items] x y
    set place [scan_enable_free_point $x $y $blocks $core]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [dict get $cell name] -load_pins $pins \
        -location $place -buffer_name $name -net_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 1002 "scan_enable: $name was not inserted"
    }

    # insert_buffer appends a number to both names; a net may not share an
    # instance's name, or the extracted parasitics lose it
    $inst rename $name
    [[$inst findITerm Y] getNet] rename ${name}_net
    return $inst
}

# One level of the tree: a buffer for each group of at least the minimum,
# while the members of smaller groups are handed up as they are. Returns the
# nodes for the level above.
proc scan_enable_level {kind cell limits minimum items context} {
    upvar rows rows nets nets index index
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set nodes {}
    foreach group [scan_enable_groups $items $cell $limits] {
        if {[llength $group] < $minimum} {
            lappend nodes {*}$group
            continue
        }
        set name scan_enable_${kind}_[dict get $index $kind]
        dict incr index $kind
        set inst [scan_enable_buffer $block $cell $name $group {*}$context]
        lappend nets ${name}_net
        lappend rows [list $name $kind [dict get $cell name] [llength $group] \
            [format %.1f [scan_enable_slew $group $cell [dict get $limits wire]]]]
        lassign [$inst getLocation] x y
        lappend nodes [list [expr {$x / double($units)}] [expr {$y / double($units)}] \
            [dict get $cell cap] [$inst findITerm A]]
    }
    return $nodes
}

# worst slew and capacitance of a net against their limits, from the timer
proc scan_enable_measure {net corner} {
    sta::redirect_string_begin
    set status [catch {report_check_types -max_slew -max_capacitance -net $net -corner $corner} message]
    set text [sta::redirect_string_end]
    if {$status} {
        utl::error FLW 1003 "scan_enable: no limit check on $net: $message"
    }
    set result {}
    foreach {section key} {{max slew} slew {max capacitance} cap} {
        set start [string first $section $text]
        if {$start < 0} {
            utl::error FLW 1003 "scan_enable: no $section check on $net"
        }
        set found 0
        foreach line [split [string range $text $start end] \n] {
            if {[regexp {^\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> limit value]} {
                dict set result $key [list $value $limit]
                set found 1
                break
            }
        }
        if {!$found} {
            utl::error FLW 1003 "scan_enable: unread $section check on $net"
        }
    }
    return $result
}

proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set port scan_en
    set corner slow
    set margin [scan_enable_setting SCAN_ENABLE_MARGIN 0.3]
    set leaf_cell [scan_enable_cell [scan_enable_setting SCAN_ENABLE_LEAF_CELL BUFx4f_ASAP7_75t_R]]
    set branch_cell [scan_enable_cell [scan_enable_setting SCAN_ENABLE_BRANCH_CELL BUFx8_ASAP7_75t_R]]
    set root_cell [scan_enable_cell [scan_enable_setting SCAN_ENABLE_ROOT_CELL BUFx12f_ASAP7_75t_R]]

    # per micron, in kohm and fF
    set wire [dict create res [expr {[est::wire_signal_resistance [sta::cmd_corner]] * 1e-9}] \
        cap [expr {[est::wire_signal_capacitance [sta::cmd_corner]] * 1e9}]]

    # the kit's max_transition, less the margin
    set slew [expr {(1.0 - $margin) * 320.0}]
    set leaf_limits [dict create loads [scan_enable_setting SCAN_ENABLE_LEAF_LOADS 32] \
        span [scan_enable_setting SCAN_ENABLE_LEAF_SPAN 40] slew $slew wire $wire]
    set branch_limits [dict create loads 16 span 1e9 slew $slew wire $wire]
    set units [$block getDbUnitsPerMicron]

    foreach inst [$block getInsts] {
        if {[string match scan_enable_* [$inst getName]]} {
            utl::error FLW 1002 "scan_enable: the design holds a tree already, such as [$inst getName]"
        }
    }

    # root
    # The port buffer is sized up to drive the top of the tree. Without one, a
    # root buffer is put at the port.
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 1004 "scan_enable: no net on port $port"
    }
    set port_net [$bterm getNet]
    set sinks [$port_net getITerms]
    if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set root [[lindex $sinks 0] getInst]
        $root swapMaster [[ord::get_db] findMaster [dict get $root_cell name]]
    } else {
        set box [$bterm getBBox]
        set root [sta::sta_to_db_inst [insert_buffer -buffer_cell [dict get $root_cell name] -net [$port_net getName] \
            -location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]] \
            -buffer_name scan_enable_root -net_name scan_enable_root]]
        $root rename scan_enable_root
        [[$root findITerm Y] getNet] rename scan_enable_root_net
    }
    set root_net [[$root findITerm Y] getNet]
    lassign [[$root findITerm Y] getAvgXY] found x y
    set root_point [list [expr {$x / double($units)}] [expr {$y / double($units)}] 0.0 NULL]

    # loads
    set items {}
    set caps {}
    foreach term [$root_net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set key [[$inst getMaster] getName]/[[$term getMTerm] getName]
        if {![dict exists $caps $key]} {
            set pin [lindex [get_lib_pins $key] 0]
            if {$pin eq ""} {
                utl::error FLW 1005 "scan_enable: no Liberty pin for [$inst getName]/[[$term getMTerm] getName]"
            }
            dict set caps $key [get_property $pin capacitance]
        }
        lassign [$term getAvgXY] found x y
        if {!$found} {
            utl::error FLW 1005 "scan_enable: [$inst getName] is not placed"
        }
        lappend items [list [expr {$x / double($units)}] [expr {$y / double($units)}] \
            [dict get $caps $key] $term]
    }
    set load_count [llength $items]
    if {$load_count < 2} {
        utl::error FLW 1005 "scan_enable: $load_count loads on [$root_net getName]"
    }

    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocks [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
        }
    }
    set area [$block getCoreArea]
    set core [list [expr {[$area xMin] / double($units)}] [expr {[$area yMin] / double($units)}] \
        [expr {[$area xMax] / double($units)}] [expr {[$area yMax] / double($units)}]]

    # leaves, then branches until the root drives what is left
    set context [list $blocks $core]
    set nets [list [$root_net getName]]
    set rows {}
    set index {leaf 0 branch 0}
    set nodes [scan_enable_level leaf $leaf_cell $leaf_limits 3 $items $context]
    set levels 1
    while {[scan_enable_slew $nodes $root_cell $wire $root_point] > $slew} {
        if {$levels >= 6} {
            utl::error FLW 1006 "scan_enable: the root still drives [llength $nodes] nodes after $levels levels"
        }
        set next [scan_enable_level branch $branch_cell $branch_limits 2 $nodes $context]
        if {[llength $next] >= [llength $nodes]} {
            utl::error FLW 1006 "scan_enable: [llength $nodes] nodes cannot be grouped under branches"
        }
        set nodes $next
        incr levels
    }
    set root_slew [scan_enable_slew $nodes $root_cell $wire $root_point]
    lappend rows [list [$root getName] root [dict get $root_cell name] [llength $nodes] [format %.1f $root_slew]]

    # check
    # A net that keeps the margin in hand is marked, so that the later repairs
    # leave it alone. The others stay free for repair_design to mend.
    estimate_parasitics -placement
    set free {}
    set worst_slew 0.0
    set worst_cap 0.0
    set checks {}
    foreach name $nets {
        set result [scan_enable_measure $name $corner]
        lassign [dict get $result slew] net_slew slew_limit
        lassign [dict get $result cap] net_cap cap_limit
        set worst_slew [expr {max($worst_slew, $net_slew)}]
        set worst_cap [expr {max($worst_cap, $net_cap / $cap_limit)}]
        if {$net_slew <= (1.0 - $margin) * $slew_limit && $net_cap <= (1.0 - $margin) * $cap_limit} {
            set_dont_touch [get_nets $name]
            set marked 1
        } else {
            lappend free $name
            set marked 0
        }
        lappend checks [list $name $net_slew $slew_limit $net_cap $cap_limit $marked]
    }

    set channel [open [file join [scan_enable_setting REPORTS_DIR .] scan_enable_tree.tsv] w]
    puts $channel "buffer\tlevel\tcell\tloads\tplanned_slew_ps"
    foreach row $rows { puts $channel [join $row \t] }
    puts $channel ""
    puts $channel "net\tslew_ps\tslew_limit_ps\tcap_ff\tcap_limit_ff\tleft_alone"
    foreach row $checks { puts $channel [join $row \t] }
    close $channel

    utl::info FLW 1007 "scan_enable: $load_count loads under [dict get $index leaf] leaves, [dict get $index branch] branches and [$root getName] ($levels levels)"
    utl::info FLW 1008 "scan_enable: worst slew [format %.1f $worst_slew] ps, worst load [format %.0f [expr {100 * $worst_cap}]]% of its limit at the $corner corner"
    if {[llength $free]} {
        utl::warn FLW 1009 "scan_enable: [llength $free] nets left to repair_design, such as [lindex $free 0]"
    }
}

scan_enable_tree
