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
  variable channel_bottom [expr {$south_strip + $tile_side}]
  variable channel_top [expr {$channel_bottom + $row_channel}]
  variable ram_end_height [expr {$channel_bottom - $ram_height}]
  variable middle [expr {$west_strip + 2 * $column_pitch + $ram_gap}]

  if {$west_strip < 5.0 || $ram_height - $tile_side > $south_strip - 5.0} {
    error "tile side $tile_side um leaves no room for the strips in $die_width x $die_height um"
  }

  proc tile_x {column} {
    variable west_strip
    variable column_pitch
    variable column_width
    expr {$west_strip + $column * $column_pitch + $column_width}
  }

  proc tile_y {row} {
    variable south_strip
    variable channel_top
    expr {$row == 0 ? $south_strip : $channel_top}
  }

  proc ram_x {column} {
    variable west_strip
    variable column_pitch
    variable ram_gap
    expr {$west_strip + $column * $column_pitch + $ram_gap}
  }
}
