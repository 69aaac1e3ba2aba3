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
        link_e* - ring_out_* { return east }
        link_w* - ring_in_* { return west }
        default { return south }
    }
}

set misplaced {}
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
}
result [expr {[llength $misplaced] == 0 && $pins > 0}] pin_sides \
    "$pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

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
    }
    if {$depth >= 6} {
        return {}
    }
    foreach iterm [load_iterms $net] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match HB* $cell]} {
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
    foreach {port clock} $chains {
        lassign [trace_chain $port] length clocks end
        set ok [expr {$length > 0 && $clocks eq [list $clock]}]
        result $ok chain "$port: $length flops on {$clocks}, to $end"
        if {$length > 0} {
            incr total $length
            if {$clock eq "clk"} {
                lappend lengths $length
            }
        }
    }
    result [expr {$total == $scan_flops}] chain_cover "$total of $scan_flops scan flops on the chains"
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result [expr {$longest <= 1.1 * $shortest}] chain_balance "clk chains of $shortest to $longest flops, within 10%"
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
