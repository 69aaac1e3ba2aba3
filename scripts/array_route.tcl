set platform $::env(PLATFORM_DIR)
set out $::env(ARRAY_OUT)
set broadcast {clk ring_clk rst_n ring_rst_n seq_run scan_en}
set passes 0
set failures 0

proc result {ok name detail} {
    global passes failures report
    set line "[expr {$ok ? "PASS" : "FAIL"}] array $name: $detail"
    puts $line
    puts $report $line
    incr [expr {$ok ? "passes" : "failures"}]
}

proc note {line} {
    global report
    puts $line
    puts $report $line
}

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ARRAY_LEF)
set report [open $out/array_route.txt w]
set shown $::env(ARRAY_LEF)
if {[info exists ::env(NX_ROOT)]} {
    set shown [string map [list "$::env(NX_ROOT)/" ""] $shown]
}
note "cluster abstract: $shown"

# array of four abutted clusters
set master [[ord::get_db] findMaster nx_cluster]
if {$master eq "NULL"} {
    result 0 abstract "no macro nx_cluster in $::env(ARRAY_LEF)"
    note "$passes passed, $failures failed"
    close $report
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Chip pins stand at the north edge on M9 tracks, 4 um apart in the column
# between the strap groups of the north-west cluster.
set pin_x [expr {round(190.036 * $dbu)}]
set pin_step [expr {4 * $dbu}]
set pin_half [expr {round(0.02 * $dbu)}]
set pin_length [expr {round(0.4 * $dbu)}]

# abutment nets
# Edge pins of neighbouring clusters touch across the shared edge, as the
# links, the ring and scan chain by abutment. Each touching pair is given a
# net of its own, since the router counts two touching pins of no net as a
# short.
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set span_x "$layer [$box xMin] [$box xMax]"
            set span_y "$layer [$box yMin] [$box yMax]"
            if {[$box yMax] == $height} { dict set edge north $span_x [$mterm getName] }
            if {[$box yMin] == 0} { dict set edge south $span_x [$mterm getName] }
            if {[$box xMax] == $width} { dict set edge east $span_y [$mterm getName] }
            if {[$box xMin] == 0} { dict set edge west $span_y [$mterm getName] }
        }
    }
}
set abutments {}
foreach {from to first second} {north south {r0_c0 r0_c1} {r1_c0 r1_c1} east west {r0_c0 r1_c0} {r0_c1 r1_c1}} {
    dict for {span pin} [dict get $edge $from] {
        if {![dict exists $edge $to $span]} {
            continue
        }
        foreach near $first far $second {
            lappend abutments [list u_cluster_$near $pin u_cluster_$far [dict get $edge $to $span]]
        }
    }
}
note "abutment nets: [llength $abutments] pairs of touching edge pins"

set def $out/array_placed.def
set file [open $def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN nx_array ;"
puts $file "UNITS DISTANCE MICRONS $dbu ;"
puts $file "DIEAREA ( 0 0 ) ( [expr {2 * $width}] [expr {2 * $height}] ) ;"
puts $file "COMPONENTS 4 ;"
set instances {}
foreach row {0 1} {
    foreach column {0 1} {
        set name u_cluster_r${row}_c${column}
        lappend instances $name
        puts $file "- $name nx_cluster + FIXED ( [expr {$column * $width}] [expr {$row * $height}] ) N ;"
    }
}
puts $file "END COMPONENTS"
puts $file "PINS [llength $broadcast] ;"
set index 0
foreach net $broadcast {
    set x [expr {$pin_x + $index * $pin_step}]
    puts $file "- $net + NET $net + DIRECTION INPUT + USE SIGNAL"
    puts $file "  + LAYER M9 ( -$pin_half -$pin_length ) ( $pin_half 0 ) + FIXED ( $x [expr {2 * $height}] ) N ;"
    incr index
}
puts $file "END PINS"
puts $file "NETS [expr {[llength $broadcast] + [llength $abutments]}] ;"
foreach net $broadcast {
    puts $file "- $net ( PIN $net ) [join [lmap name $instances {string cat "( $name $net )"}]] ;"
}
set index 0
foreach pair $abutments {
    lassign $pair near near_pin far far_pin
    puts $file "- abut_$index ( $near $near_pin ) ( $far $far_pin ) ;"
    incr index
}
puts $file "END NETS\nEND DESIGN"
close $file
read_def $def
set block [ord::get_db_block]
note "die [um [expr {2 * $width}]] x [um [expr {2 * $height}]] um, nx_cluster placed as\
    [join [lmap inst [$block getInsts] {string cat "[$inst getName] at ([um [lindex [$inst getLocation] 0]],\
    [um [lindex [$inst getLocation] 1]])"}] {, }]"
note "chip pins on M9 at the north edge, x = [um $pin_x] to [um [expr {$pin_x + 5 * $pin_step}]] um,\
    [um $pin_step] um apart; signal routing on M7 to M9"

# routing on the three top layers
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M7-M9
foreach step {
    {global_route -guide_file $out/array_route.guide}
    {detailed_route -output_drc $out/array_route.drc}
} {
    if {[catch $step message]} {
        result 0 [lindex $step 0] "stopped: $message"
        note "$passes passed, $failures failed"
        close $report
        exit 1
    }
}
write_def $out/array_route.def

# violations and wire length
set violations [detailed_route_num_drvs]
result [expr {$violations == 0}] violations "$violations left after detailed routing"

note "wire length along each wire's centre line, vias not counted"
note [format "%-12s %10s %8s %8s %8s %6s" net length_um M7_um M8_um M9_um vias]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set total 0
foreach net $broadcast {
    set wire [[$block findNet $net] getWire]
    set length(M7) 0
    set length(M8) 0
    set length(M9) 0
    set vias 0
    set shapes($net) {}
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                incr vias
                set via [$shape getTechVia]
                set x [expr {[[$shape getBox] xMin] - [[$via getBBox] xMin]}]
                set y [expr {[[$shape getBox] yMin] - [[$via getBBox] yMin]}]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} {
                        continue
                    }
                    lappend shapes($net) [list [$layer getName] via$vias [expr {[$box xMin] + $x}] \
                        [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            } else {
                set layer [[$shape getTechLayer] getName]
                set box [$shape getBox]
                set run [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
                if {[info exists length($layer)]} {
                    incr length($layer) $run
                }
                lappend shapes($net) [list $layer wire[llength $shapes($net)] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set sum [expr {$length(M7) + $length(M8) + $length(M9)}]
    incr total $sum
    note [format "%-12s %10s %8s %8s %8s %6d" $net [um $sum] [um $length(M7)] [um $length(M8)] [um $length(M9)] $vias]
}
note [format "%-12s %10s" total [um $total]]

# connectivity
# Shapes of a net are joined where they touch on one layer, and the two
# metal boxes of a via are one node from the start. Every instance pin and
# the chip pin must then touch one and the same group.
proc touches {a b} {
    lassign $a layer_a - ax1 ay1 ax2 ay2
    lassign $b layer_b - bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc group_of {parents node} {
    while {[dict get $parents $node] ne $node} {
        set node [dict get $parents $node]
    }
    return $node
}

foreach net $broadcast {
    set nodes $shapes($net)
    set terminals {}
    foreach iterm [[$block findNet $net] getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend terminals [list [[$box getTechLayer] getName] [[$iterm getInst] getName]/$net \
                    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend terminals [list [[$box getTechLayer] getName] "pin $net" \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set parents {}
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} {
        dict set parents $i $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set a [lindex $nodes $i]
            set b [lindex $nodes $j]
            if {[lindex $a 1] eq [lindex $b 1] || [touches $a $b]} {
                set root_a [group_of $parents $i]
                set root_b [group_of $parents $j]
                if {$root_a ne $root_b} {
                    dict set parents $root_a $root_b
                }
            }
        }
    }
    set reached {}
    set missing {}
    set groups {}
    foreach terminal $terminals {
        set owner [lindex $terminal 1]
        for {set i 0} {$i < $count} {incr i} {
            if {[touches $terminal [lindex $nodes $i]]} {
                dict lappend reached $owner [group_of $parents $i]
            }
        }
    }
    set owners [lsort -unique [lmap terminal $terminals {lindex $terminal 1}]]
    foreach owner $owners {
        if {![dict exists $reached $owner]} {
            lappend missing $owner
        } else {
            lappend groups [lsort -unique [dict get $reached $owner]]
        }
    }
    set common [lindex $groups 0]
    foreach found [lrange $groups 1 end] {
        set common [lmap group $common {expr {$group in $found ? $group : [continue]}}]
    }
    set ok [expr {[llength $missing] == 0 && [llength $owners] == 5 && [llength $common] > 0}]
    if {$ok} {
        set detail "one wire reaches all [llength $owners] pins ([join $owners {, }])"
    } elseif {[llength $missing] > 0} {
        set detail "no wire reaches [join $missing {, }]"
    } else {
        set detail "the wire is split, no one piece reaches all [llength $owners] pins"
    }
    result $ok "connected $net" $detail
}

note "not checked here: antennas, timing and coupling of the chip nets, and the abutment nets, which carry no wire"
note "$passes passed, $failures failed"
close $report
if {$failures} {
    exit 1
}
