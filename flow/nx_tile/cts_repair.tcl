# port delays from the built tree
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]

# Clock buffers and clock gates draw their charge at the clock edges, all
# at once. Each one is given rails and via stacks of its own: no other clock
# cell stands within two rows of it in the same or a neighbouring column
# between M5 straps. With the straps 1.35 um apart, keeping off each other's
# rail segments alone left leaf buffers side by side on the via stack between
# them, where the tile's worst dynamic drop was. Padding alone only parts
# cells within a row, and the leaf buffers were stacked in one column.
proc spread_clock_cells {} {
    set block [ord::get_db_block]

    set straps {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set straps [lsort -integer -unique $straps]
    if {[llength $straps] < 2} {
        utl::error FLW 931 "no M5 straps of VDD to spread the clock cells by"
    }
    set pitch [expr {[lindex $straps 1] - [lindex $straps 0]}]
    set origin [lindex $straps 0]

    set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
    set row_y {}
    set row_orient {}
    foreach row $rows {
        lappend row_y [lindex [$row getOrigin] 1]
        lappend row_orient [$row getOrient]
    }
    set first_row [lindex $rows 0]
    set row_height [expr {[lindex $row_y 1] - [lindex $row_y 0]}]
    set site [[$first_row getSite] getWidth]
    set core_x0 [lindex [$first_row getOrigin] 0]
    set core_x1 [expr {$core_x0 + [$first_row getSiteCount] * $site}]

    # fixed cells (taps) by row, to keep moved cells off them
    set fixed [dict create]
    set cells {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isFixed]} {
            set row [expr {([$box yMin] - [lindex $row_y 0]) / $row_height}]
            dict lappend fixed $row [list [$box xMin] [$box xMax]]
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match clkbuf* [$inst getName]] || [string match ICG* $master]} {
            lappend cells [list $inst [[$inst getMaster] getWidth]]
        }
    }

    # widest first, so that the gates keep their places and the buffers move
    set cells [lsort -integer -decreasing -index 1 $cells]
    set taken [dict create]
    set moved 0
    set distance 0.0
    foreach entry $cells {
        lassign $entry inst width
        lassign [$inst getLocation] x y
        set row [expr {($y - [lindex $row_y 0]) / $row_height}]
        set bounds [list $core_x0 [lindex $row_y 0] $core_x1 [expr {[lindex $row_y end] + $row_height}]]
        set group [$inst getGroup]
        if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
            set box [lindex [[$group getRegion] getBoundaries] 0]
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }

        set candidates {}
        for {set dr -12} {$dr <= 12} {incr dr} {
            foreach dc {0 -1 1 -2 2 -3 3} {
                lappend candidates [list [expr {abs($dr) * $row_height + abs($dc) * $pitch}] $dr $dc]
            }
        }
        set found 0
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate cost dr dc
            set r [expr {$row + $dr}]
            if {$r < 0 || $r >= [llength $row_y]} { continue }
            set cx [expr {$x + $dc * $pitch}]
            set cy [lindex $row_y $r]
            if {$cx < [lindex $bounds 0] || $cx + $width > [lindex $bounds 2]
                || $cy < [lindex $bounds 1] || $cy + $row_height > [lindex $bounds 3]} { continue }
            set keys {}
            set first [expr {int(floor(double($cx - $origin) / $pitch))}]
            set last [expr {int(floor(double($cx + $width - $origin) / $pitch))}]
            for {set column $first} {$column <= $last} {incr column} {
                lappend keys "$column,$r" "$column,[expr {$r + 1}]"
            }
            set clear 1
            for {set column [expr {$first - 1}]} {$clear && $column <= $last + 1} {incr column} {
                for {set rail [expr {$r - 1}]} {$rail <= $r + 2} {incr rail} {
                    if {[dict exists $taken "$column,$rail"]} { set clear 0; break }
                }
            }
            if {$clear && [dict exists $fixed $r]} {
                foreach span [dict get $fixed $r] {
                    if {$cx < [lindex $span 1] && $cx + $width > [lindex $span 0]} { set clear 0; break }
                }
            }
            if {!$clear} { continue }
            foreach key $keys { dict set taken $key [$inst getName] }
            if {$dr != 0 || $dc != 0} {
                $inst setOrient [lindex $row_orient $r]
                $inst setLocation $cx $cy
                incr moved
                set distance [expr {$distance + $cost}]
            }
            $inst setPlacementStatus FIRM
            set found 1
            break
        }
        if {!$found} {
            utl::warn FLW 932 "no free rail segments near [$inst getName]; left in place"
        }
    }
    utl::info FLW 933 "clock cells: [llength $cells], moved [format %d $moved], mean move [format %.2f [expr {$moved ? $distance / $moved / 1000.0 : 0}]] um"
    return [lmap entry $cells { lindex $entry 0 }]
}

estimate_parasitics -placement

source [file join $::env(NX_ROOT) flow hold_cells.tcl]
repair_timing_helper
# Spare setup slack goes to smaller and slower cells, which lower the
# workload's power; hold is then repaired again.
repair_timing -recover_power 100
repair_hold_with_delay_cells

# Every timing repair places the cells again, which packed the leaf buffers
# back into one column, so the clock cells are spread after it and stay
# firm until the repairs after global routing are done.
spread_clock_cells
detailed_placement
check_placement -verbose
