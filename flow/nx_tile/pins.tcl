proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

proc place_edge_pins {edge names from to} {
    set side [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    set step [expr {($to - $from) * $side / [llength $names]}]
    set position [expr {$from * $side + $step / 2}]
    foreach name $names {
        switch $edge {
            north { set layer M5; set location [list $position $side] }
            south { set layer M5; set location [list $position 0] }
            east  { set layer M4; set location [list $side $position] }
            west  { set layer M4; set location [list 0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Link pins of facing edges share positions (north with south, east with
# west), with input and output of each bit swapped, so that a neighbour's
# output faces this tile's input.
proc link_pairs {side first second} {
    set pins {}
    foreach a [bus_bits link_${side}_$first 33] b [bus_bits link_${side}_$second 33] {
        lappend pins $a $b
    }
    return $pins
}

# north: ring in, links, ring out
place_edge_pins north [concat ring_in_valid [bus_bits ring_in_data 32]] 0.03 0.28
place_edge_pins north [link_pairs n in out] 0.30 0.70
place_edge_pins north [concat ring_out_valid [bus_bits ring_out_data 32]] 0.72 0.97

# south: clocks, resets and scan in, links, scan out
place_edge_pins south [concat clk ring_clk rst_n ring_rst_n scan_en scan_ring_in [bus_bits scan_in 8]] 0.03 0.28
place_edge_pins south [link_pairs s out in] 0.30 0.70
place_edge_pins south [concat [bus_bits scan_out 8] scan_ring_out] 0.72 0.97

# east: links
place_edge_pins east [link_pairs e in out] 0.30 0.70

# west: schedule bus around the links
set sched [concat sched_valid [bus_bits sched_instr 128]]
place_edge_pins west [lrange $sched 0 64] 0.03 0.28
place_edge_pins west [link_pairs w out in] 0.30 0.70
place_edge_pins west [lrange $sched 65 end] 0.72 0.97
