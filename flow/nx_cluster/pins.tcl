source [file join $::env(NX_ROOT) flow nx_cluster plan.tcl]

proc plan::ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

proc plan::span {from to} {
  format "%.2f-%.2f" $from $to
}

namespace eval plan {
  for {set column 0} {$column < 4} {incr column} {
    set from [expr {[tile_x $column] + 1.0}]
    set to [expr {[tile_x $column] + $tile_side - 1.0}]
    set_io_pin_constraint -pin_names [ports link_n${column}_*] -region top:[span $from $to]
    set_io_pin_constraint -pin_names [ports link_s${column}_*] -region bottom:[span $from $to]
  }
  for {set row 0} {$row < 2} {incr row} {
    set from [expr {[tile_y $row] + 1.0}]
    set to [expr {[tile_y $row] + $tile_side - 1.0}]
    set_io_pin_constraint -pin_names [ports link_w${row}_*] -region left:[span $from $to]
    set_io_pin_constraint -pin_names [ports link_e${row}_*] -region right:[span $from $to]
  }

  # The ring enters beside the ring controller and leaves from the row channel next to the last tile.
  set_io_pin_constraint -pin_names [ports ring_in_*] -region left:[span 1.0 [expr {$south_strip - 1.0}]]
  set_io_pin_constraint -pin_names [ports ring_out_*] \
    -region right:[span [expr {$channel_bottom + 0.5}] [expr {$channel_top - 0.5}]]

  # Clocks and resets sit under the middle SRAM column, scan and run request under the two beside it.
  set_io_pin_constraint -pin_names [ports clk ring_clk rst_n ring_rst_n] \
    -region bottom:[span [expr {$middle + 1.0}] [expr {$middle + $ram_width - 1.0}]]
  set_io_pin_constraint -pin_names [ports seq_run scan_en scan_in* scan_ring_in] \
    -region bottom:[span [expr {$middle - $column_pitch + 1.0}] [expr {$middle - $column_pitch + $ram_width - 1.0}]]
  set_io_pin_constraint -pin_names [ports scan_out* scan_ring_out] \
    -region bottom:[span [expr {$middle + $column_pitch + 1.0}] [expr {$middle + $column_pitch + $ram_width - 1.0}]]

  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
}
