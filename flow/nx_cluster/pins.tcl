source [file join $::env(NX_ROOT) flow nx_cluster plan.tcl]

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

  # broadcast ports, two to each M7 window
  # Each pin sits on an M7 track with a strap of its own net under it, so that
  # the pin is drawn metal and not only a port shape.
  set block [ord::get_db_block]
  set m7 [[$block getDataBase] getTech]
  set m7 [$m7 findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set broadcast {ring_clk ring_rst_n clk rst_n seq_run scan_en}
  foreach window [lrange $broadcast_windows 0 2] {
    lassign $window west east
    set centre [expr {($west + $east) / 2}]
    foreach name [lrange $broadcast 0 1] offset {-1.5 1.5} {
      set wanted [expr {round(($centre + $offset) * $dbu)}]
      set track [lindex $tracks 0]
      foreach candidate $tracks {
        if {abs($candidate - $wanted) < abs($track - $wanted)} { set track $candidate }
      }
      place_pin -pin_name $name -layer M7 -location [list [expr {$track / double($dbu)}] $broadcast_y] -pin_size {0.032 0.576}
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      if {[llength [$net getSWires]] == 0} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
    }
    set broadcast [lrange $broadcast 2 end]
  }

  # Scan data enters on the west edge and leaves on the east edge at the same
  # heights, so that the chains of abutting clusters join pin to pin.
  set scan_inputs {}
  set scan_outputs {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
  lappend scan_inputs scan_ring_in
  lappend scan_outputs scan_ring_out
  set scan_bottom [expr {$south_strip / 2 - 9.0}]
  place_row west $scan_inputs $scan_bottom [expr {$scan_bottom + 18.0}]
  place_row east $scan_outputs $scan_bottom [expr {$scan_bottom + 18.0}]
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no place in the plan, such as [lindex $unplaced 0]"
  }
}
