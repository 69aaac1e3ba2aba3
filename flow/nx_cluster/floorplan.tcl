source [file join $::env(NX_ROOT) flow nx_cluster plan.tcl]
source [file join $::env(NX_ROOT) flow scan swap.tcl]

set block [ord::get_db_block]
set dbu $::plan::dbu
puts [format "plan: tile %.3f um, column pitch %.3f um, west and east strips %.3f um, south and north strips %.3f um" \
  $::plan::tile_side $::plan::column_pitch $::plan::west_strip $::plan::south_strip]

# tiles and schedule SRAMs
# Each SRAM is turned so that its pins face the tile on its east, with the read data next to the row channel.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {r([01])_c([0-3])} $name -> row column]} continue
  if {$master eq "nx_tile"} {
    place_macro -macro_name $name -location [list [plan::tile_x $column] [plan::tile_y $row]] -orientation R0
  } elseif {$master eq "fakeram_256x128"} {
    if {$row == 0} {
      place_macro -macro_name $name -location [list [plan::ram_x $column] $::plan::ram_end_height] -orientation R180
    } else {
      place_macro -macro_name $name -location [list [plan::ram_x $column] $::plan::channel_top] -orientation MY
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

# scan flops
# The shared swap also counts the SRAMs and tiles as flops without a scan twin and stops there,
# after every cell has been swapped, so its verdict is replaced by a check of the standard cells.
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
proc fence {name pattern boxes {type EXCLUSIVE}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $::plan::dbu)} }] x0 y0 x1 y1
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

namespace eval plan {
  # Retiming registers keep to a band along the die edge, next to their cluster pins.
  set band 8.0
  set ring_split [expr {[tile_x 0] + $tile_side / 2}]
  for {set column 0} {$column < 4} {incr column} {
    set west [tile_x $column]
    set east [expr {$west + $tile_side}]
    ::fence retime_n$column u_retime_n$column.* [list [list $west [expr {$die_height - $band}] $east $die_height]]
    if {$column == 0} {
      set west $ring_split
    }
    ::fence retime_s$column u_retime_s$column.* [list [list $west 0 $east $band]]
  }
  for {set row 0} {$row < 2} {incr row} {
    set bottom [tile_y $row]
    set top [expr {$bottom + $tile_side}]
    ::fence retime_e$row u_retime_e$row.* [list [list [expr {$die_width - $band}] $bottom $die_width $top]]
    ::fence retime_w$row u_retime_w$row.* [list [list 0 $bottom $band $top]]
  }

  # The sequencer's registers keep to the row channel over the middle of the
  # fetch units, since its step and issue broadcast reaches all eight in one
  # cycle. Placed freely it went to the ring controller's corner, and the
  # broadcast to the far columns lost up to 375 ps to coupling in trials.
  set sequencer_x [expr {[tile_x 1] + $tile_side / 2}]
  ::fence sequencer u_sequencer.* [list [list [expr {$sequencer_x - 20.0}] [expr {[tile_y 0] + $tile_side + 1.0}] \
    [expr {$sequencer_x + 20.0}] [expr {[tile_y 1] - 1.0}]]] INCLUSIVE

  # Logic fed by the sequencer's registers alone (step compare, increment and
  # issue) joins them, or the placer took it to the south strip.
  set group [[ord::get_db_block] findGroup sequencer]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  set added 0
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[dict exists $members [$inst getName]] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      set inputs 0
      set inside 1
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [set net [$term getNet]] eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $members [[$driver getInst] getName]]} {
          set inside 0
          break
        }
        incr inputs
      }
      if {$inside && $inputs} {
        $group addInst $inst
        dict set members [$inst getName] 1
        incr added
        set grown 1
      }
    }
  }
  puts "fence sequencer: $added logic cells fed by its registers alone"

  # The ring controller takes the west end of the south strip, beside the ring input pins.
  ::fence ring_ctrl u_ring_ctrl.* [list \
    [list 0 0 $west_strip [expr {$south_strip - 1.0}]] \
    [list $west_strip 0 [tile_x 0] [expr {$ram_end_height - 0.5}]] \
    [list [tile_x 0] 0 $ring_split [expr {$south_strip - 1.0}]]]
}

# settings of the router that the database keeps, where the build names them
if {[info exists ::env(CLUSTER_ROUTER_SETTINGS)] && $::env(CLUSTER_ROUTER_SETTINGS) ne ""} {
  source $::env(CLUSTER_ROUTER_SETTINGS)
}
