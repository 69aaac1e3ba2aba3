source [file join [file dirname [info script]] .. scan stitch.tcl]

proc pin_place {term} {
  set box [$term getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Each segment is {side port tile pin}. Side "before" puts its flops between the scan input and
# the tile pin that it drives, "after" between the tile pin and the scan output that it drives.
# Strips are cut west to east and walked in whichever direction keeps the two end wires shorter.
# A segment before a scan output ends on a flop that the reset clears, as the tile's chains do.
proc stitch_top_segments {clock_port reset_port segments} {
  set block [ord::get_db_block]
  set values [scan_reset_values $clock_port $reset_port]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    if {[scan_clock_root [$inst findITerm CLK]] ne $clock_port} continue
    if {[$inst getPlacementStatus] eq "NONE"} {
      utl::error FLW 921 "stitch_top_segments: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter] [$inst getName]]
  }

  set count [llength $flops]
  set chains [llength $segments]
  if {$count < $chains} {
    utl::error FLW 922 "stitch_top_segments: $count flops on $clock_port for $chains chains"
  }

  set flops [lsort -integer -index 1 [lsort -index 3 $flops]]
  set start 0
  set strips {}
  foreach segment $segments {
    lassign $segment side port tile_name tile_pin
    set chain [llength $strips]
    set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set strip [lsort -integer -index 2 [lrange $flops $start [expr {$start + $size - 1}]]]
    incr start $size

    set tile_term [[$block findInst $tile_name] findITerm $tile_pin]
    set port_term [$block findBTerm $port]
    set net [$tile_term getNet]
    if {$net eq "NULL" || $port_term eq "NULL" || [$port_term getNet] ne $net} {
      utl::error FLW 923 "stitch_top_segments: $port and $tile_name/$tile_pin are not on one net"
    }
    if {$side eq "before"} {
      set source [pin_place $port_term]
      set sink [pin_place $tile_term]
    } else {
      set source [pin_place $tile_term]
      set sink [pin_place $port_term]
    }
    set first [lrange [lindex $strip 0] 1 2]
    set last [lrange [lindex $strip end] 1 2]
    if {[distance $source $last] + [distance $first $sink] < [distance $source $first] + [distance $last $sink]} {
      set strip [lreverse $strip]
    }
    lappend strips $strip
  }

  # ends of the segments before a scan output
  set ending {}
  set ports {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[lindex $segments $chain 0] eq "after"} {
      lappend ending $chain
      lappend ports [lindex $segments $chain 1]
    }
  }
  set pieces [scan_choose_ends [lmap chain $ending { lindex $strips $chain }] $ports $values *_sync.meta*]
  foreach chain $ending piece $pieces {
    lset strips $chain $piece
  }

  set sizes {}
  foreach segment $segments strip $strips {
    lassign $segment side port tile_name tile_pin
    set tile_term [[$block findInst $tile_name] findITerm $tile_pin]
    set net [$tile_term getNet]
    lappend sizes [llength $strip]

    # A segment after a tile takes the tile's net off the scan output, so the
    # port's name stays free for the port's own net. The tile's net is named
    # without brackets, which would need escapes in the netlist and the SPEF.
    if {$side eq "before"} {
      $tile_term disconnect
    } else {
      [$block findBTerm $port] disconnect
      $net rename "[string map {[ _ ] {}} $port]_tile"
    }
    foreach item $strip {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $net
      set net [scan_output_net $block $inst]
    }
    if {$side eq "before"} {
      $tile_term connect $net
    } else {
      scan_port_driver $block $net $port
      set end [lindex $strip end 3]
      utl::info FLW 925 "stitch_top_segments: $port after $tile_name, [llength $strip] flops on $clock_port, last $end"
    }
  }
  utl::info FLW 924 "stitch_top_segments: $count flops on $clock_port, segments of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes]"
  return $sizes
}

# clk chains
# Chain k runs through bit k % 8 of every tile in row k / 8, from the west, and then through
# a strip of the top's flops to its scan output. Every top segment follows the last tile, so
# the tiles' scan inputs stay joined to the cluster's scan inputs as in the RTL.
set segments {}
for {set row 0} {$row < 2} {incr row} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set chain [expr {8 * $row + $bit}]
    lappend segments [list after "scan_out\[$chain\]" u_tile_r${row}_c3 "scan_out\[$bit\]"]
  }
}
stitch_top_segments clk rst_n $segments

# The ring_clk chain follows the ring through the tiles and then through the ring controller.
stitch_top_segments ring_clk ring_rst_n [list [list after scan_ring_out u_tile_r0_c3 scan_ring_out]]

scan_check_stitched
