set here [file dirname [info script]]
set out $::env(RESULTS_DIR)
source $here/libraries.tcl

read_verilog $::env(NETLIST)
link_design nx_cluster
# scan_en stays free in the layout flow, so shift paths get hold repair too
set ::nx_scan_en_free 1
read_sdc $::env(SDC_FUNC)
source $here/rc.tcl

# outline
set die_width 400.0
set die_height 200.0
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# plan from the tile and SRAM outlines
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [$db findMaster nx_tile]
set ram_master [$db findMaster fakeram_256x128]
set tile_side [expr {[$tile_master getWidth] / double($dbu)}]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]

# A short gap west of each SRAM keeps it clear of the tile before it once both are snapped to the tracks.
set ram_gap 0.6
# The fetch strip carries the schedule bus, the read data and the west links. At 6 um it overflowed
# in global routing (up to 552% beside the tile), so it is 12 um wide, which the tile size leaves room for.
set fetch_strip 12.0
set column_width [expr {$ram_gap + $ram_width + $fetch_strip}]
set row_channel 12.0
set column_pitch [expr {$tile_side + $column_width}]
set west_strip [expr {($die_width - 4 * $column_pitch) / 2}]
set south_strip [expr {($die_height - 2 * $tile_side - $row_channel) / 2}]
set channel_bottom [expr {$south_strip + $tile_side}]
set channel_top [expr {$channel_bottom + $row_channel}]
if {$west_strip < 5.0 || $ram_height - $tile_side > $south_strip - 5.0} {
  error "tile side $tile_side um leaves no room for the strips in $die_width x $die_height um"
}
puts [format "plan: tile %.3f um, column pitch %.3f um, west and east strips %.3f um, south and north strips %.3f um" \
  $tile_side $column_pitch $west_strip $south_strip]

proc tile_x {column} {
  expr {$::west_strip + $column * $::column_pitch + $::column_width}
}

proc tile_y {row} {
  expr {$row == 0 ? $::south_strip : $::channel_top}
}

# tiles and schedule SRAMs
# Each SRAM is turned so that its pins face the tile on its east, with the read data next to the row channel.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {r([01])_c([0-3])} $name -> row column]} continue
  if {$master eq "nx_tile"} {
    place_macro -macro_name $name -location [list [tile_x $column] [tile_y $row]] -orientation R0
  } elseif {$master eq "fakeram_256x128"} {
    set x [expr {$west_strip + $column * $column_pitch + $ram_gap}]
    if {$row == 0} {
      place_macro -macro_name $name -location [list $x [expr {$channel_bottom - $ram_height}]] -orientation R180
    } else {
      place_macro -macro_name $name -location [list $x $channel_top] -orientation MY
    }
  } else {
    continue
  }
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "block instance [$inst getName] has no place in the plan"
  }
  set box [$inst getBBox]
  puts [format "  %-24s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# rows and taps
# The fetch strip between an SRAM and its tile is narrow, so the row halo stays small.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.5 -halo_width_y 0.54

# power grid
source $here/pdn.tcl

# cluster pins
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

proc span {from to} {
  format "%.2f-%.2f" $from $to
}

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
set_io_pin_constraint -pin_names [ports ring_out_*] -region right:[span [expr {$channel_bottom + 0.5}] [expr {$channel_top - 0.5}]]

# Clocks and resets sit under the middle SRAM column, scan and run request under the two beside it.
set middle [expr {$west_strip + 2 * $column_pitch + $ram_gap}]
set_io_pin_constraint -pin_names [ports clk ring_clk rst_n ring_rst_n] \
  -region bottom:[span [expr {$middle + 1.0}] [expr {$middle + $ram_width - 1.0}]]
set_io_pin_constraint -pin_names [ports seq_run scan_en scan_in* scan_ring_in] \
  -region bottom:[span [expr {$middle - $column_pitch + 1.0}] [expr {$middle - $column_pitch + $ram_width - 1.0}]]
set_io_pin_constraint -pin_names [ports scan_out* scan_ring_out] \
  -region bottom:[span [expr {$middle + $column_pitch + 1.0}] [expr {$middle + $column_pitch + $ram_width - 1.0}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

# scan flops
# The shared swap also counts the SRAMs and tiles as flops without a scan twin and stops there,
# after every cell has been swapped, so its verdict is replaced by a check of the standard cells.
source [file join $here .. scan swap.tcl]
if {[catch {scan_swap scan_en} message]} {
  puts "scan_swap: $message"
}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops left without scan, such as [lindex $plain 0]"
}

# fences for the registers that belong next to a pin or an SRAM end
proc fence {name pattern boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $::dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "fence $name holds no instance of $pattern"
  }
  puts "fence $name: $members instances"
}

# Retiming registers keep to a band along the die edge, next to their cluster pins.
set band 8.0
set ring_split [expr {[tile_x 0] + $tile_side / 2}]
set ram_end_height [expr {$channel_bottom - $ram_height}]
for {set column 0} {$column < 4} {incr column} {
  set west [tile_x $column]
  set east [expr {$west + $tile_side}]
  fence retime_n$column u_retime_n$column.* [list [list $west [expr {$die_height - $band}] $east $die_height]]
  if {$column == 0} {
    set west $ring_split
  }
  fence retime_s$column u_retime_s$column.* [list [list $west 0 $east $band]]
}
for {set row 0} {$row < 2} {incr row} {
  set bottom [tile_y $row]
  set top [expr {$bottom + $tile_side}]
  fence retime_e$row u_retime_e$row.* [list [list [expr {$die_width - $band}] $bottom $die_width $top]]
  fence retime_w$row u_retime_w$row.* [list [list 0 $bottom $band $top]]
}

# The ring controller takes the west end of the south strip, beside the ring input pins.
fence ring_ctrl u_ring_ctrl.* [list \
  [list 0 0 $west_strip [expr {$south_strip - 1.0}]] \
  [list $west_strip 0 [tile_x 0] [expr {$ram_end_height - 0.5}]] \
  [list [tile_x 0] 0 $ring_split [expr {$south_strip - 1.0}]]]

# The sequencer sits under the middle SRAM column, next to the clock and reset pins.
fence sequencer u_sequencer.* [list [list $middle 0 [expr {$middle + $ram_width}] [expr {$ram_end_height - 0.5}]]]

write_db $out/floorplan.odb
write_def $out/floorplan.def
