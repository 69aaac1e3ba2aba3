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

# Facing edges of neighbouring clusters take the same positions, with input
# and output of each bit swapped, so that abutting clusters meet pin to pin.
proc plan::pairs {first second} {
  set pins {}
  for {set bit 0} {$bit < 33} {incr bit} {
    lappend pins "${first}\[$bit\]" "${second}\[$bit\]"
  }
  return $pins
}

proc plan::place_row {edge names from to} {
  variable die_width
  variable die_height
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

namespace eval plan {
  for {set column 0} {$column < 4} {incr column} {
    set from [expr {[tile_x $column] + 1.0}]
    set to [expr {[tile_x $column] + $tile_side - 1.0}]
    place_row north [pairs link_n${column}_in link_n${column}_out] $from $to
    place_row south [pairs link_s${column}_out link_s${column}_in] $from $to
  }
  for {set row 0} {$row < 2} {incr row} {
    set from [expr {[tile_y $row] + 1.0}]
    set to [expr {[tile_y $row] + $tile_side - 1.0}]
    place_row east [pairs link_e${row}_in link_e${row}_out] $from $to
    place_row west [pairs link_w${row}_out link_w${row}_in] $from $to
  }

  # The ring enters and leaves at the same height in the row channel, so the
  # output of one cluster meets the input of the next.
  set ring_in ring_in_valid
  set ring_out ring_out_valid
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend ring_in "ring_in_data\[$bit\]"
    lappend ring_out "ring_out_data\[$bit\]"
  }
  place_row west $ring_in [expr {$channel_bottom + 0.5}] [expr {$channel_top - 0.5}]
  place_row east $ring_out [expr {$channel_bottom + 0.5}] [expr {$channel_top - 0.5}]

  # Clocks and resets sit under the middle SRAM column, scan and run request under the two beside it.
  set_io_pin_constraint -pin_names [ports clk ring_clk rst_n ring_rst_n] \
    -region bottom:[span [expr {$middle + 1.0}] [expr {$middle + $ram_width - 1.0}]]
  set_io_pin_constraint -pin_names [ports seq_run scan_en scan_in* scan_ring_in] \
    -region bottom:[span [expr {$middle - $column_pitch + 1.0}] [expr {$middle - $column_pitch + $ram_width - 1.0}]]
  set_io_pin_constraint -pin_names [ports scan_out* scan_ring_out] \
    -region bottom:[span [expr {$middle + $column_pitch + 1.0}] [expr {$middle + $column_pitch + $ram_width - 1.0}]]

  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
}
