namespace eval plan {
  variable die_width 400.0
  variable die_height 200.0

  set db [ord::get_db]
  variable dbu [[$db getTech] getDbUnitsPerMicron]
  set tile_master [$db findMaster nx_tile]
  set ram_master [$db findMaster fakeram_256x128]
  variable tile_side [expr {[$tile_master getWidth] / double($dbu)}]
  variable ram_width [expr {[$ram_master getWidth] / double($dbu)}]
  variable ram_height [expr {[$ram_master getHeight] / double($dbu)}]

  # A short gap west of each SRAM keeps it clear of the tile before it once both are snapped to the tracks.
  variable ram_gap 0.6
  # The fetch strip carries the schedule bus, the read data and the west links. At 6 um it overflowed
  # in global routing (up to 552% beside the tile), so it is 12 um wide, which the tile size leaves room for.
  variable fetch_strip 12.0
  variable row_channel 12.0
  variable column_width [expr {$ram_gap + $ram_width + $fetch_strip}]
  variable column_pitch [expr {$tile_side + $column_width}]
  variable west_strip [expr {($die_width - 4 * $column_pitch) / 2}]
  variable south_strip [expr {($die_height - 2 * $tile_side - $row_channel) / 2}]
  # Tiles snap to the 0.048 um pin grid, so the upper row is rounded down to
  # keep the row channel at 12 um or less.
  variable tile_grid 0.048
  variable row_bottom [expr {ceil($south_strip / $tile_grid - 1e-6) * $tile_grid}]
  variable channel_bottom [expr {$row_bottom + $tile_side}]
  variable channel_top [expr {floor(($channel_bottom + $row_channel) / $tile_grid + 1e-6) * $tile_grid}]
  variable ram_end_height [expr {$channel_bottom - $ram_height}]
  variable middle [expr {$west_strip + 2 * $column_pitch + $ram_gap}]

  if {$west_strip < 5.0 || $ram_height - $tile_side > $south_strip - 5.0} {
    error "tile side $tile_side um leaves no room for the strips in $die_width x $die_height um"
  }

  # supply straps, shared by the grid and the pins that sit between them
  # M7 pairs repeat seven times a column and start 2 um east of each SRAM, so
  # none lies over the edge of a tile or SRAM. At a 10.8 um pitch one pair lay
  # over the 0.6 um gap between a tile and an SRAM, where the V6 arrays of the
  # two block grids met 4 nm apart. Each place holds two pairs side by side,
  # because one pair took 45% of the top's drop on the way to the worst tile
  # copy at the peak current.
  variable m7_pitch [expr {round($column_pitch / 7 * 1000) / 1000.0}]
  variable m7_offset [expr {fmod($west_strip + $ram_gap + $ram_width + 2.0, $m7_pitch)}]
  variable m7_width 0.544
  variable m7_spacing 0.512
  variable m7_pairs 2
  variable m7_group [expr {$m7_pairs * (2 * $m7_width + $m7_spacing) + ($m7_pairs - 1) * $m7_spacing}]
  variable bump_pitch 50.0
  variable bump_strap_offset 18.0
  variable bump_strap_width 1.8
  variable bump_strap_spacing 1.0
  variable bump_strap_pitch 5.6
  variable bump_strap_pairs 3
  variable bump_strap_span [expr {($bump_strap_pairs - 1) * $bump_strap_pitch + 2 * $bump_strap_width + $bump_strap_spacing}]

  # Broadcast pins sit on M7 in the row channel, under the gap between the
  # M9 strap groups nearest the die centre, which the M8 straps leave open too.
  # A chip route reaches them from above in any abutted array.
  variable broadcast_y [expr {($channel_bottom + $channel_top) / 2}]
  set gap_west [expr {$bump_strap_offset + $bump_strap_span + \
    floor(($die_width / 2 - $bump_strap_offset - $bump_strap_span) / $bump_pitch) * $bump_pitch}]
  set gap_east [expr {$gap_west + $bump_pitch - $bump_strap_span}]
  variable broadcast_windows {}
  for {set strap_end [expr {$m7_offset + $m7_group}]} {$strap_end < $gap_east} {set strap_end [expr {$strap_end + $m7_pitch}]} {
    set west [expr {max($strap_end, $gap_west) + 1.0}]
    set east [expr {min($strap_end + $m7_pitch - $m7_group, $gap_east) - 1.0}]
    if {$east - $west >= 4.0} {
      lappend broadcast_windows [list $west $east]
    }
  }

  # upper strap pairs
  # Three pairs lie under each bump row and column, where the pads feed them.
  # The 34.2 um between two such groups holds five more pairs, which carry the
  # peak current of the tiles and SRAMs to the bumps. Pairs are left out over
  # the broadcast pins, so that a chip route still reaches them from above.
  variable fill_pairs 5
  variable fill_span [expr {($fill_pairs - 1) * $bump_strap_pitch + 2 * $bump_strap_width + $bump_strap_spacing}]
  variable fill_offset [expr {$bump_strap_offset + $bump_strap_span + ($bump_pitch - $bump_strap_span - $fill_span) / 2}]

  proc strap_groups {length keep_low keep_high} {
    variable bump_pitch
    variable bump_strap_offset
    variable bump_strap_pitch
    variable bump_strap_pairs
    variable bump_strap_width
    variable bump_strap_spacing
    variable fill_pairs
    variable fill_offset
    set pair_span [expr {2 * $bump_strap_width + $bump_strap_spacing}]
    set starts {}
    for {set base [expr {-$bump_pitch}]} {$base < $length} {set base [expr {$base + $bump_pitch}]} {
      foreach {offset count} [list $bump_strap_offset $bump_strap_pairs $fill_offset $fill_pairs] {
        for {set pair 0} {$pair < $count} {incr pair} {
          set start [expr {$base + $offset + $pair * $bump_strap_pitch}]
          if {$start < 0.5 || $start + $pair_span > $length - 0.5} continue
          if {$start < $keep_high && $start + $pair_span > $keep_low} {
            if {$offset == $bump_strap_offset} {
              error "bump straps at $start um lie over the broadcast pins"
            }
            continue
          }
          lappend starts $start
        }
      }
    }
    set groups {}
    foreach start [lsort -real $starts] {
      if {[llength $groups] > 0} {
        lassign [lindex $groups end] first count
        if {abs($first + $count * $bump_strap_pitch - $start) < 1e-6} {
          lset groups end [list $first [expr {$count + 1}]]
          continue
        }
      }
      lappend groups [list $start 1]
    }
    return $groups
  }

  variable m8_groups [strap_groups $die_height [expr {$broadcast_y - 2.0}] [expr {$broadcast_y + 2.0}]]
  variable m9_groups [strap_groups $die_width $gap_west $gap_east]
  if {[llength $broadcast_windows] < 3} {
    error "only [llength $broadcast_windows] M7 windows between $gap_west and $gap_east um for the broadcast pins"
  }

  proc tile_x {column} {
    variable west_strip
    variable column_pitch
    variable column_width
    variable tile_grid
    expr {round(($west_strip + $column * $column_pitch + $column_width) / $tile_grid) * $tile_grid}
  }

  proc tile_y {row} {
    variable row_bottom
    variable channel_top
    expr {$row == 0 ? $row_bottom : $channel_top}
  }

  proc ram_x {column} {
    variable west_strip
    variable column_pitch
    variable ram_gap
    expr {$west_strip + $column * $column_pitch + $ram_gap}
  }
}
