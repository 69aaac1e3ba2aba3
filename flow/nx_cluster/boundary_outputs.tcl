source [file join $::env(NX_ROOT) flow hold_cells.tcl]

# cells of the boundary paths
# Hold repair turned the stock port buffers into HB1xp67 delay cells and put
# further ones on the long port nets, where a chip-level hop lost up to
# 283 ps to coupling (release 1.4). Each link port therefore gets a fixed
# driver beside it, and the hold delay of an output sits ahead of that driver.
set ::boundary_driver_cell BUFx6f_ASAP7_75t_R
set ::boundary_scan_cell BUFx2_ASAP7_75t_R
set ::boundary_hold_rounds 8

proc boundary_ports {direction} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne $direction} continue
    if {[regexp {^link_[nsew]\d+_(in|out)\[\d+\]$} [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  if {![llength $ports]} {
    utl::error FLW 971 "no link ports of direction $direction"
  }
  return $ports
}

proc boundary_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} { return buffer }
  if {[regexp {^INV} $master]} { return inverter }
  if {[regexp {^(SDF|DFF)} $master]} { return register }
  return other
}

proc boundary_name {bterm} {
  string map {[ _ ] {}} [$bterm getName]
}

proc boundary_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc boundary_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 977 "[$inst getName] drives no net"
}

# register and the buffers and inverters between it and an output port
proc boundary_output_chain {bterm} {
  set net [$bterm getNet]
  set cells {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 972 "[$bterm getName]: nothing drives [$net getName]"
    }
    set inst [$driver getInst]
    set kind [boundary_kind $inst]
    if {$kind eq "register"} {
      if {![string match u_retime_* [$inst getName]]} {
        utl::error FLW 973 "[$bterm getName] is launched by [$inst getName], not by a retiming register"
      }
      return [list $inst $cells]
    }
    if {$kind eq "other"} {
      utl::error FLW 974 "[$bterm getName]: [$inst getName] ([[$inst getMaster] getName]) lies between the port and its retiming register"
    }
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
}

# lower left corner for a cell of the given size, depth um inside the die
# from the port's edge and centred on the port along it
proc boundary_spot {bterm depth width height} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set inside [ord::microns_to_dbu $depth]
  set edges [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  switch $edge {
    south { return [list [expr {$x - $width / 2}] [expr {[$die yMin] + $inside}]] }
    north { return [list [expr {$x - $width / 2}] [expr {[$die yMax] - $inside - $height}]] }
    west { return [list [expr {[$die xMin] + $inside}] [expr {$y - $height / 2}]] }
  }
  return [list [expr {[$die xMax] - $inside - $width}] [expr {$y - $height / 2}]]
}

# The retiming registers of each link keep to an exclusive fence along the
# die edge, which shuts out every other cell. The cells of the rebuilt paths
# join the fence of their link, or legalization would push them out of it.
proc boundary_group {bterm} {
  if {![regexp {^link_([nsew]\d+)_} [$bterm getName] -> link]} {
    utl::error FLW 986 "[$bterm getName] names no link"
  }
  set group [[ord::get_db_block] findGroup retime_$link]
  if {$group eq "NULL"} {
    utl::error FLW 987 "no fence retime_$link for [$bterm getName]"
  }
  return $group
}

proc boundary_join {group inst} {
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}

proc boundary_move {inst bterm depth} {
  set master [$inst getMaster]
  $inst setLocation {*}[boundary_spot $bterm $depth [$master getWidth] [$master getHeight]]
  $inst setPlacementStatus PLACED
}

proc boundary_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# placement stage: rebuild every link output from its retiming register and
# give every link input a fixed driver
proc boundary_place {} {
  set block [ord::get_db_block]
  set driver_master [[ord::get_db] findMaster $::boundary_driver_cell]
  if {$driver_master eq "NULL"} {
    utl::error FLW 976 "no master $::boundary_driver_cell"
  }
  set removed 0
  set scan 0
  set farthest 0

  foreach bterm [boundary_ports OUTPUT] {
    set name [boundary_name $bterm]
    set port_net [$bterm getNet]
    lassign [boundary_output_chain $bterm] register cells
    if {![llength $cells]} {
      utl::error FLW 985 "[$register getName] drives [$bterm getName] without a cell between them"
    }

    # buffers out: their loads join the net ahead of them
    set kept {}
    foreach inst [lrange $cells 0 end-1] {
      if {[boundary_kind $inst] eq "inverter"} {
        lappend kept $inst
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [boundary_loads $output] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    set last [lindex $cells end]
    if {[boundary_kind $last] eq "inverter"} {
      lappend kept $last
      set previous [boundary_net nx_${name}_net]
      [$last findITerm Y] disconnect
      [$last findITerm Y] connect $previous
      foreach iterm [boundary_loads $port_net] {
        $iterm disconnect
        $iterm connect $previous
      }
    } else {
      set previous [[$last findITerm A] getNet]
      odb::dbInst_destroy $last
      incr removed
    }
    set driver [odb::dbInst_create $block $driver_master nx_${name}_driver]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net
    $driver setDoNotTouch 1
    $port_net setDoNotTouch 1

    set group [boundary_group $bterm]
    boundary_join $group $driver
    foreach inst $kept {
      boundary_join $group $inst
    }
    set before [$register getLocation]
    boundary_move $driver $bterm 0.5
    foreach inst $kept {
      boundary_move $inst $bterm 2.0
    }
    boundary_move $register $bterm 3.0
    set after [$register getLocation]
    set moved [ord::dbu_to_microns [expr {abs([lindex $before 0] - [lindex $after 0]) + abs([lindex $before 1] - [lindex $after 1])}]]
    set farthest [expr {max($farthest, $moved)}]

    # The scan chain leaves the path on the same nets, often towards a flop
    # far away. Those loads get a buffer beside their driver, so that the path
    # to the port carries no long branch.
    set next_cells [concat $kept [list $driver]]
    foreach driver_cell [concat [list $register] $kept] next $next_cells {
      set net [boundary_output_net $driver_cell]
      set others {}
      set branch {}
      foreach iterm [boundary_loads $net] {
        if {[$iterm getInst] eq $next} continue
        lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set branch $iterm
      }
      if {![llength $others]} continue
      insert_buffer -load_pins [get_pins $others] -buffer_cell [get_lib_cells */$::boundary_scan_cell] \
        -location [lmap value [$driver_cell getLocation] { ord::dbu_to_microns $value }] \
        -buffer_name nx_${name}_branch -net_name nx_${name}_branch_net
      boundary_join $group [[[$branch getNet] getFirstOutput] getInst]
      incr scan
    }
  }
  set outputs [llength [boundary_ports OUTPUT]]
  utl::info FLW 978 "boundary outputs: $outputs rebuilt, $removed buffers removed, $scan side branches split off, registers moved up to [format %.1f $farthest] um"

  # inputs: the buffers right behind the port give way to the fixed driver
  set removed 0
  foreach bterm [boundary_ports INPUT] {
    set name [boundary_name $bterm]
    set port_net [$bterm getNet]
    set net $port_net
    set chain {}
    while 1 {
      set loads [boundary_loads $net]
      if {[llength $loads] != 1 || [boundary_kind [[lindex $loads 0] getInst]] ne "buffer"} break
      set inst [[lindex $loads 0] getInst]
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
    }
    set end_net $net
    if {![llength [boundary_loads $end_net]]} {
      utl::error FLW 979 "[$bterm getName] drives no cell"
    }
    if {$end_net eq $port_net} {
      set end_net [boundary_net nx_${name}_net]
      foreach iterm [boundary_loads $port_net] {
        $iterm disconnect
        $iterm connect $end_net
      }
    }
    foreach inst $chain {
      set inner [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$inner ne $end_net && ![llength [$inner getITerms]]} {
        odb::dbNet_destroy $inner
      }
      incr removed
    }
    set driver [odb::dbInst_create $block $driver_master nx_${name}_driver]
    [$driver findITerm A] connect $port_net
    [$driver findITerm Y] connect $end_net
    $driver setDoNotTouch 1
    $port_net setDoNotTouch 1
    boundary_join [boundary_group $bterm] $driver
    boundary_move $driver $bterm 0.5
  }
  utl::info FLW 980 "boundary inputs: [llength [boundary_ports INPUT]] given a fixed driver, $removed buffers removed"
  detailed_placement
}

proc boundary_driver {bterm} {
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne "nx_[boundary_name $bterm]_driver"} {
    utl::error FLW 981 "[$bterm getName] has no fixed driver; the placement stage did not rebuild it"
  }
  return [$driver getInst]
}

proc boundary_slack {name side} {
  set path [lindex [find_timing_paths -path_delay $side -to [get_ports $name]] 0]
  if {$path eq ""} {
    utl::error FLW 982 "$name has no timed $side path"
  }
  get_property $path slack
}

# Hold delay for every link output, ahead of its fixed driver, up to
# BOUNDARY_HOLD_MARGIN before each hold repair. The port net may not be
# touched, so no repair can put delay on it.
proc boundary_hold {} {
  set target $::env(BOUNDARY_HOLD_MARGIN)
  set added 0
  for {set round 0} {$round < $::boundary_hold_rounds} {incr round} {
    set short 0
    foreach bterm [boundary_ports OUTPUT] {
      set name [$bterm getName]
      set driver [boundary_driver $bterm]
      set slack [boundary_slack $name min]
      if {$slack >= $target} continue
      incr short
      set missing [expr {$target - $slack}]
      set cell [expr {$missing > 25 ? "HB4xp67_ASAP7_75t_R" : ($missing > 12 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R")}]
      set location [lmap value [$driver getLocation] { ord::dbu_to_microns $value }]
      # the fixed driver is freed only while its input is split
      $driver setDoNotTouch 0
      insert_buffer -load_pins [get_pins [$driver getName]/A] -buffer_cell [get_lib_cells */$cell] -location $location \
        -buffer_name nx_link_hold -net_name nx_link_hold_net
      $driver setDoNotTouch 1
      set delay [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
      $delay setDoNotTouch 1
      boundary_join [$driver getGroup] $delay
      incr added
    }
    if {!$short} break
  }
  set worst_hold {}
  set worst_setup {}
  foreach bterm [boundary_ports OUTPUT] {
    lappend worst_hold [boundary_slack [$bterm getName] min]
    lappend worst_setup [boundary_slack [$bterm getName] max]
  }
  set worst_hold [tcl::mathfunc::min {*}$worst_hold]
  set worst_setup [tcl::mathfunc::min {*}$worst_setup]
  utl::info FLW 983 "boundary hold: $added delay cells ahead of the output drivers, worst port hold [format %.1f $worst_hold] ps, setup [format %.1f $worst_setup] ps"
  if {$worst_hold < $target} {
    utl::warn FLW 984 "boundary hold: a link output stays under $target ps after $::boundary_hold_rounds rounds"
  }
}

# every hold repair of the cluster pads the boundary outputs first
if {[info procs boundary_stock_hold] eq ""} {
  rename repair_hold_with_delay_cells boundary_stock_hold
}
proc repair_hold_with_delay_cells {} {
  boundary_hold
  boundary_stock_hold
}
