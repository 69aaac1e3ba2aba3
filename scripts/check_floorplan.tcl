# floorplan and scan targets of a level, read from its DEF
# CHECK_LEVEL tile or cluster, CHECK_STAGE floorplan or placed, CHECK_DEF,
# CHECK_LEFS (technology first), CHECK_CONFIG (the flow's config.mk)

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# flow settings
set config [read [open $::env(CHECK_CONFIG)]]
proc setting {name} {
    global config
    if {![regexp -line "^export $name\\s*=\\s*(\\S+)" $config -> value]} {
        result 0 settings "$name is not set in the flow configuration"
        return ""
    }
    return $value
}

set top_layer [expr {$level eq "tile" ? "M6" : "M7"}]
result [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] routing_layers \
    "signal routing ends on [setting MAX_ROUTING_LAYER], plan $top_layer"

# outline
if {$level eq "tile"} {
    result [expr {abs($width - $height) < 0.01 && $width <= 75.0}] outline \
        [format "%.2f x %.2f um, square with side at most 75 um" $width $height]
} else {
    result [expr {abs($width - 400.0) < 0.01 && abs($height - 200.0) < 0.01}] outline \
        [format "%.2f x %.2f um, plan 400 x 200 um" $width $height]
}

# pin sides
proc pin_edge {bterm} {
    global block width height
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set margin 0.5
    if {$y > $height - $margin} { return north }
    if {$y < $margin} { return south }
    if {$x > $width - $margin} { return east }
    if {$x < $margin} { return west }
    return inside
}

proc planned_edge {name} {
    global level
    if {$level eq "tile"} {
        switch -glob -- $name {
            link_n_* - ring_in_* - ring_out_* { return north }
            link_e_* { return east }
            link_w_* - sched_* { return west }
            default { return south }
        }
    }
    switch -glob -- $name {
        link_n* { return north }
        link_s* { return south }
        link_e* - ring_out_* - scan_out* - scan_ring_out { return east }
        link_w* - ring_in_* - scan_in* - scan_ring_in { return west }
        clk - ring_clk - rst_n - ring_rst_n - seq_run - scan_en { return inside }
        default { return unplanned }
    }
}

# pin layers: vertical M5 on north and south, horizontal M4 on east and west,
# M7 inside the outline
proc planned_layer {edge} {
    switch $edge {
        north - south { return M5 }
        east - west { return M4 }
        default { return M7 }
    }
}

set misplaced {}
set wrong_layers {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set edge [pin_edge $bterm]
    if {$edge ne [planned_edge $name]} {
        lappend misplaced "$name on $edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne [planned_layer $edge]} {
                lappend wrong_layers "$name on $layer"
            }
        }
    }
}
result [expr {[llength $misplaced] == 0 && $pins > 0}] pin_sides \
    "$pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
result [expr {[llength $wrong_layers] == 0 && $pins > 0}] pin_layers \
    "[llength $wrong_layers] pins off their layer [lrange $wrong_layers 0 4]"

# cell area and flops
set cell_area 0.0
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set cell [$master getName]
    if {[string match SDFH* $cell]} {
        incr scan_flops
    } elseif {[string match DFF* $cell] || [string match DHL* $cell] || [string match DLL* $cell]} {
        lappend plain_flops [plain [$inst getName]]
    }
}
result [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] scan_swap \
    "$scan_flops scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 3]"

if {$level eq "tile" && $stage eq "floorplan"} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    result [expr {$utilization >= 52.5 && $utilization <= 55.5}] utilization \
        [format "%.1f%% of the %.1f um2 core after the scan swap, plan 54%%" $utilization $core_area]
}

# tile regions
if {$level eq "tile"} {
    set depth 8.0
    foreach {region edge} {north_links north south_links south east_links east west_edge west centre centre} {
        set found [$block findRegion $region]
        if {$found eq "NULL"} {
            result 0 keep_in "region $region is missing"
            continue
        }
        if {$stage ne "placed"} {
            result 1 keep_in "region $region is defined"
            continue
        }
        set outside {}
        set members 0
        foreach group [$found getGroups] {
            foreach inst [$group getInsts] {
                if {![string match u_* [plain [$inst getName]]]} {
                    continue
                }
                incr members
                set box [$inst getBBox]
                set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
                switch $edge {
                    north { set distance [expr {$height - $y}] }
                    south { set distance $y }
                    east { set distance [expr {$width - $x}] }
                    west { set distance $x }
                    centre { set distance [expr {max(abs($x - $width / 2), abs($y - $height / 2)) - $width / 4}] }
                }
                if {$distance > $depth} {
                    lappend outside [plain [$inst getName]]
                }
            }
        }
        result [expr {$members > 0 && [llength $outside] == 0}] keep_in \
            "$region: $members registers, [llength $outside] beyond $depth um of their place [lrange $outside 0 2]"
    }
}


# tiles and schedule SRAMs of the cluster
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {$level eq "cluster"} {
    set tiles {}
    set rams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {r([01])_c([0-3])} [plain [$inst getName]] -> row column]} {
            continue
        }
        if {$master eq "nx_tile"} {
            dict set tiles $row,$column $inst
        } elseif {[string match fakeram* $master]} {
            dict set rams $row,$column $inst
        }
    }
    result [expr {[dict size $tiles] == 8 && [dict size $rams] == 8}] blocks \
        "[dict size $tiles] tiles and [dict size $rams] schedule SRAMs, plan 8 and 8"

    if {[dict size $tiles] == 8 && [dict size $rams] == 8} {
        # a 2x4 mesh at one pitch, centred in the outline, within one step of
        # the 0.048 um grid that the tiles snap to
        set step 0.05
        set errors {}
        lassign [box_um [[dict get $tiles 0,0] getBBox]] x0 y0 x1 y1
        set side [expr {$x1 - $x0}]
        lassign [box_um [[dict get $tiles 0,1] getBBox]] next_x
        set pitch [expr {$next_x - $x0}]
        lassign [box_um [[dict get $tiles 1,0] getBBox]] - upper_y
        set channel [expr {$upper_y - $y1}]
        foreach key [dict keys $tiles] {
            lassign [split $key ,] row column
            set inst [dict get $tiles $key]
            lassign [box_um [$inst getBBox]] left bottom right top
            if {abs($left - ($x0 + $column * $pitch)) > $step || abs($bottom - ($row == 0 ? $y0 : $upper_y)) > $step} {
                lappend errors "tile $key at $left $bottom"
            }
            if {[$inst getOrient] ne "R0"} {
                lappend errors "tile $key turned [$inst getOrient]"
            }
        }
        set west_strip [expr {$x0 - ($pitch - $side)}]
        set east_strip [expr {$width - $x0 - 3 * $pitch - $side}]
        set south_strip $y0
        set north_strip [expr {$height - $upper_y - $side}]
        if {abs($west_strip - $east_strip) > $step || abs($south_strip - $north_strip) > $step} {
            lappend errors [format "mesh off centre: strips %.2f west %.2f east %.2f south %.2f north" \
                $west_strip $east_strip $south_strip $north_strip]
        }
        result [expr {[llength $errors] == 0}] tile_mesh [format "%s; pitch %.2f um, tile %.2f um, west strip %.2f um" \
            [expr {[llength $errors] ? [lrange $errors 0 3] : "2x4 at one pitch"}] $pitch $side $west_strip]
        result [expr {$channel > 0 && $channel <= 12.0 + 0.005}] row_channel \
            [format "%.2f um between the tile rows, at most 12 um" $channel]

        # Each SRAM stands west of its tile, turned so that its pins face the
        # tile, with its end on the row channel.
        set errors {}
        foreach key [dict keys $rams] {
            lassign [split $key ,] row column
            set ram [dict get $rams $key]
            lassign [box_um [$ram getBBox]] left bottom right top
            lassign [box_um [[dict get $tiles $key] getBBox]] tile_left tile_bottom tile_right tile_top
            set orient [$ram getOrient]
            set planned [expr {$row == 0 ? "R180" : "MY"}]
            if {$orient ne $planned} {
                lappend errors "SRAM $key $orient, plan $planned"
            }
            if {$right > $tile_left || $left < $tile_left - $pitch + $side} {
                lappend errors "SRAM $key not in the column west of its tile"
            }
            set end [expr {$row == 0 ? $top : $bottom}]
            set channel_edge [expr {$row == 0 ? $tile_top : $tile_bottom}]
            if {abs($end - $channel_edge) > 0.01} {
                lappend errors [format "SRAM %s ends at %.2f um, channel edge %.2f um" $key $end $channel_edge]
            }
            set pin_x {}
            foreach iterm [$ram getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                lappend pin_x [um [[$iterm getBBox] xCenter]]
            }
            if {[llength $pin_x] == 0 || [tcl::mathfunc::min {*}$pin_x] < ($left + $right) / 2} {
                lappend errors "SRAM $key pins do not face its tile"
            }
        }
        result [expr {[llength $errors] == 0}] sram_placement \
            [expr {[llength $errors] ? [lrange $errors 0 3] : "eight SRAMs west of their tiles, pins east, ends on the row channel"}]
    }

    # bump straps on M8 and M9 and their gaps over the broadcast pins
    set straps {M8 {} M9 {}}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni {M8 M9}} continue
                dict lappend straps [$layer getName] [list [$net getSigType] {*}[box_um $box]]
            }
        }
    }
    if {$stage eq "placed"} {
        set errors {}
        foreach layer {M8 M9} {
            set count [llength [dict get $straps $layer]]
            set span [expr {$layer eq "M8" ? $height : $width}]
            for {set bump 0} {$bump < round($span / 50.0)} {incr bump} {
                set centre [expr {25.0 + 50.0 * $bump}]
                set kinds {}
                foreach strap [dict get $straps $layer] {
                    lassign $strap kind left bottom right top
                    set middle [expr {$layer eq "M8" ? ($bottom + $top) / 2 : ($left + $right) / 2}]
                    if {abs($middle - $centre) <= 8.0} {
                        lappend kinds $kind
                    }
                }
                if {"POWER" ni $kinds || "GROUND" ni $kinds} {
                    lappend errors "$layer has no VDD and VSS pair at the bump line $centre um"
                }
            }
        }
        result [expr {[llength $errors] == 0 && [llength [dict get $straps M8]] > 0 && [llength [dict get $straps M9]] > 0}] \
            bump_straps [expr {[llength $errors] ? [lrange $errors 0 3] : \
            "[llength [dict get $straps M8]] M8 and [llength [dict get $straps M9]] M9 straps, a VDD and VSS pair on every bump line"}]

        set covered {}
        set inside 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
            if {[pin_edge $bterm] ne "inside"} continue
            incr inside
            lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] left bottom right top
            foreach layer {M8 M9} {
                foreach strap [dict get $straps $layer] {
                    lassign $strap - strap_left strap_bottom strap_right strap_top
                    if {$strap_left < $right + 1.0 && $strap_right > $left - 1.0 && \
                        $strap_bottom < $top + 1.0 && $strap_top > $bottom - 1.0} {
                        lappend covered "[$bterm getName] under $layer"
                    }
                }
            }
        }
        result [expr {$inside == 6 && [llength $covered] == 0}] broadcast_open \
            "$inside pins inside the outline, [llength $covered] under a strap [lrange $covered 0 3]"
    }
}

# scan chains, traced from each scan input through flops, buffers and blocks
proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$hops < 64} {incr hops} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

# the next scan input or scan output behind a net, through buffers and inverters
proc next_hop {net depth} {
    foreach out [$net getBTerms] {
        if {[$out getIoType] eq "OUTPUT" && [string match scan_*out* [$out getName]]} {
            return [list port [$out getName]]
        }
    }
    foreach iterm [load_iterms $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
        if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_*in* [[$iterm getMTerm] getName]]} {
            return [list block $iterm]
        }
    }
    if {$depth >= 64} {
        return {}
    }
    foreach iterm [load_iterms $net] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [next_hop [$output getNet] [expr {$depth + 1}]]
                if {[llength $found] > 0} {
                    return $found
                }
            }
        }
    }
    return {}
}

proc trace_chain {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        return [list -1 none "no port $port"]
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    while {$length < 100000} {
        if {$net eq "NULL"} {
            return [list -1 [lsort -unique $clocks] "open after $length flops"]
        }
        set found [next_hop $net 0]
        if {[llength $found] == 0} {
            return [list -1 [lsort -unique $clocks] "ends after $length flops on [plain [$net getName]]"]
        }
        lassign $found kind object
        if {$kind eq "port"} {
            return [list $length [lsort -unique $clocks] $object]
        }
        if {$kind eq "block"} {
            set output [string map {_in _out} [[$object getMTerm] getName]]
            set next [[$object getInst] findITerm $output]
            if {$next eq "NULL"} {
                return [list -1 [lsort -unique $clocks] "block [plain [[$object getInst] getName]] has no $output"]
            }
            incr ::block_segments
            set net [$next getNet]
            continue
        }
        incr length
        lappend clocks [clock_root $object]
        set net [[$object findITerm QN] getNet]
    }
    return [list -1 [lsort -unique $clocks] "loop"]
}

if {$stage eq "placed"} {
    if {$level eq "tile"} {
        set chains {}
        for {set index 0} {$index < 8} {incr index} {
            lappend chains "scan_in\[$index\]" clk
        }
        lappend chains scan_ring_in ring_clk
    } else {
        set chains {}
        for {set index 0} {$index < 16} {incr index} {
            lappend chains "scan_in\[$index\]" clk
        }
        lappend chains scan_ring_in ring_clk
    }
    set total 0
    set lengths {}
    set ::block_segments 0
    foreach {port clock} $chains {
        set segments_before $::block_segments
        lassign [trace_chain $port] length clocks end
        set ok [expr {$length > 0 && $clocks eq [list $clock] && $end eq [string map {_in _out} $port]}]
        set segments [expr {$::block_segments - $segments_before}]
        result $ok chain "$port: $length flops on {$clocks} and $segments tile segments, to $end"
        if {$length > 0} {
            incr total $length
            if {$clock eq "clk"} {
                lappend lengths $length
            }
        }
    }
    result [expr {$total == $scan_flops}] chain_cover "$total of $scan_flops scan flops on the chains"
    if {$level eq "tile"} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        result [expr {$longest <= 1.1 * $shortest}] chain_balance "clk chains of $shortest to $longest flops, within 10%"
    } else {
        result [expr {$::block_segments == 72}] chain_tiles "$::block_segments tile chain segments on the chains, plan 8 x 9"
    }
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
