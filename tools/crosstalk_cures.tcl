set platform $::env(PLATFORM_DIR)
foreach path [list $::env(CURES_DB) $::env(CURES_SDC) $::env(CURES_TILE_LIBERTY) {*}$::env(CURES_LIBERTY)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# slow corner, cells first for the time unit
foreach library $::env(CURES_LIBERTY) {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(CURES_TILE_LIBERTY)
read_db $::env(CURES_DB)
set ::clock_tree_built 1
read_sdc $::env(CURES_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The database keeps -noise_cures 0 from the floorplan on, so the part is
# set here after the aim, on or off as asked.
set_signoff_aim -coupling 2
set_signoff_parts -noise_cures $::env(CURES_NOISE)
puts "before repair: setup [worst_slack -max] ps, hold [worst_slack -min] ps"

proc repeater {cell} {
  regexp {^(BUF|HB|INV)} [get_property $cell ref_name]
}

proc driver_of {net} {
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $port]} {
    return [list port [get_full_name $port]]
  }
  set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $pin]} {
    return {none {}}
  }
  return [list pin [lindex $pin 0]]
}

# driver ahead of a net through repeaters, as a trace token
proc root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind ne "pin"} {
      return [expr {$kind eq "port" ? "port:$object" : "none:"}]
    }
    set cell [get_cells -of_objects $object]
    if {![repeater $cell]} {
      return "pin:[get_full_name $object]"
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return "none:"
}

# loads behind a net through repeaters
proc leaves_of {net {depth 0}} {
  set leaves {}
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend leaves [list port [get_full_name $port]]
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[repeater $cell] && $depth < 64} {
      set out [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[llength $out]} {
        lappend leaves {*}[leaves_of $out [expr {$depth + 1}]]
      }
      continue
    }
    lappend leaves [list pin $pin]
  }
  return $leaves
}

# what samples a load: clock, and whether a gate or an enable stands before it
proc sampling {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "nx_tile"} {
    return "tile input"
  }
  if {[string match fakeram* $master]} {
    return "SRAM input"
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {![llength $clock_pin]} {
    return [behind_logic $pin]
  }
  set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
  set gated 0
  set net [get_nets -of_objects $clock_pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind ne "pin"} break
    set driver [get_cells -of_objects $object]
    if {[string match ICG* [get_property $driver ref_name]]} {
      set gated 1
      break
    }
    if {![repeater $driver]} break
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  }
  set name [get_full_name $cell]
  set enable [regexp {\$_S?DFFE_} $name]
  set how [expr {$gated ? "gated" : ($enable ? "enable" : "every cycle")}]
  if {[get_property $pin name] in {SI SE}} {
    set how "scan"
  }
  return "[join $clocks +] $how"
}

# registers behind a logic load, counted by how they sample
proc behind_logic {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[info exists ::behind($cell)]} {
    return $::behind($cell)
  }
  set counts {}
  foreach end [get_fanout -from $pin -endpoints_only] {
    if {[get_property $end is_port]} {
      dict incr counts port
      continue
    }
    set end_cell [get_cells -of_objects $end]
    if {[get_full_name $end_cell] eq $cell || [get_property $end direction] ne "input"} continue
    if {![llength [get_pins -quiet -of_objects $end_cell -filter "is_register_clock == 1"]]
        && [get_property $end_cell ref_name] ne "nx_tile" && ![string match fakeram* [get_property $end_cell ref_name]]} {
      continue
    }
    dict incr counts [sampling $end]
  }
  set text "logic to"
  dict for {how number} $counts {
    append text " $number $how,"
  }
  set ::behind($cell) [string trimright $text ,]
}

# loads and drivers of every net before the repair
set loads {}
set masters {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  dict set loads $name [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] { get_full_name $pin }]
}
foreach cell [get_cells *] {
  dict set masters [get_full_name $cell] [get_property $cell ref_name]
}

repair_design -verbose
puts "after repair: setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# A net is treated when a load of it has moved to another net, or its
# driver has changed size.
set table [open $::env(CURES_TABLE).part w]
puts $table [join {net treatment root leaves loads} \t]
set count 0
dict for {name pins} $loads {
  set net [get_nets -quiet $name]
  if {![llength $net]} continue
  set moved 0
  foreach pin $pins {
    set now [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {![llength $now] || [get_full_name $now] ne $name} {
      set moved 1
      break
    }
  }
  set resized 0
  lassign [driver_of $net] kind driver
  if {$kind eq "pin"} {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set resized [expr {[dict exists $masters $cell_name] && [dict get $masters $cell_name] ne [get_property $cell ref_name]}]
  }
  if {!$moved && !$resized} continue
  set treatment [expr {$moved && $resized ? "buffered and resized" : ($moved ? "buffered" : "resized")}]

  # loads as they were, followed through the new buffers
  set leaves {}
  set described {}
  foreach entry [leaves_of $net] {
    lassign $entry kind leaf
    if {$kind eq "port"} {
      lappend leaves "port:$leaf"
      lappend described "$leaf=port"
      continue
    }
    set leaf_name [get_full_name $leaf]
    lappend leaves "pin:$leaf_name"
    lappend described "$leaf_name=[sampling $leaf]"
  }
  puts $table [join [list $name $treatment [root_of $net] [join $leaves " "] [join $described ";"]] \t]
  incr count
}
puts $table "end $count"
close $table
file rename -force $::env(CURES_TABLE).part $::env(CURES_TABLE)

# instance list for the classes, as the buffer classes read it
set list [open $::env(CURES_CELLS) w]
foreach cell [get_cells *] {
  puts $list "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $list
