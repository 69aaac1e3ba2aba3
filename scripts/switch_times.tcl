set started [clock milliseconds]
set steps {}
proc step_done {name} {
  set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
  lappend ::steps $name $seconds
  puts [format "switch times: %s done at %.1f s" $name $seconds]
}

# inputs
foreach name {SWITCH_LEVEL SWITCH_NETLIST SWITCH_SPEF SWITCH_SDC SWITCH_LIBERTY SWITCH_TABLE SWITCH_CHECKS SWITCH_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set level $::env(SWITCH_LEVEL)
set block_liberty [expr {[info exists ::env(SWITCH_BLOCK_LIBERTY)] ? $::env(SWITCH_BLOCK_LIBERTY) : ""}]
if {$level eq "nx_cluster" && [llength $block_liberty] == 0} {
  error "the cluster top needs the tile and SRAM views in SWITCH_BLOCK_LIBERTY"
}
set inputs [list $::env(SWITCH_NETLIST) $::env(SWITCH_SPEF) $::env(SWITCH_SDC) {*}$::env(SWITCH_LIBERTY) {*}$block_liberty]
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing input $path"
  }
}

# libraries, netlist and parasitics
# The cells come first, so that they set the time unit in ps.
foreach library [concat $::env(SWITCH_LIBERTY) $block_liberty] {
  read_liberty $library
}
read_verilog $::env(SWITCH_NETLIST)
link_design $level
read_spef $::env(SWITCH_SPEF)
step_done read

# mode constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SWITCH_SDC)
set_propagated_clock [all_clocks]
# The port budgets in the SDC ask for clock arrivals before the driving cells
# and loads are set, and the timer then keeps the nets' reduced models, so the
# parasitics are read again as the sign-off does.
read_spef $::env(SWITCH_SPEF)
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
step_done timing

set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}

# earliest and latest arrival of each clock at a pin, in ps
# Paths under set_max_delay -ignore_clock_latency carry no clock latency. They
# exist on the max side only, where the latest arrival is kept, so they never
# set a window. A tag without a clock is an arrival from an input without a
# delay, kept under the name "unclocked".
proc pin_window {pin transitions} {
  set window {}
  foreach vertex [$pin vertices] {
    foreach transition $transitions {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set time [sta::time_sta_ui [$path arrival]]
          if {abs($time) > 1e9} continue
          if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+)} [$path tag] -> clock] || $clock eq "crpr_pin"} {
            set clock unclocked
          }
          if {![dict exists $window $clock]} {
            dict set window $clock [list $time $time]
          }
          lassign [dict get $window $clock] first last
          if {$side eq "min"} {
            set first [expr {min($first, $time)}]
          } else {
            set last [expr {max($last, $time)}]
          }
          dict set window $clock [list $first $last]
        }
        $paths finish
      }
    }
  }
  return $window
}

proc merge_windows {windows} {
  set merged {}
  foreach window $windows {
    dict for {clock span} $window {
      if {[dict exists $merged $clock]} {
        lassign [dict get $merged $clock] first last
        set span [list [expr {min($first, [lindex $span 0])}] [expr {max($last, [lindex $span 1])}]]
      }
      dict set merged $clock $span
    }
  }
  return $merged
}

# the clock of the shortest period wins, and the others are listed
proc pick_clock {window} {
  set clocks [lsort [lmap clock [dict keys $window] { expr {$clock eq "unclocked" ? [continue] : $clock} }]]
  set ranked [lsort -real -index 1 [lmap clock $clocks { list $clock [dict get $::periods $clock] }]]
  return [lmap entry $ranked { lindex $entry 0 }]
}

proc ps {value} {
  format %.3f $value
}

# kind of every instance, and its window
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set rows {}
set row_of {}
set clock_logic {}
set no_output {}
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  set master [get_property $instance liberty_cell]
  set outputs {}
  set clock_inputs {}
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend outputs $pin
    } elseif {$direction eq "input" && [sta::is_clock $pin]} {
      lappend clock_inputs $pin
    }
  }
  set on_clock_network [expr {[llength $outputs] > 0 && [sta::is_clock [lindex $outputs 0]]}]

  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    set kind macro
  } elseif {[get_property $master is_clock_gate]} {
    set kind gate
  } elseif {[dict exists $register_cells $name]} {
    set kind register
  } elseif {$on_clock_network && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
    set kind clock
  } else {
    set kind logic
    if {$on_clock_network} {
      lappend clock_logic $name
    }
  }

  # window of the switching pins and of the clock pins
  set clock_window [merge_windows [lmap pin $clock_inputs { pin_window $pin rise }]]
  if {$kind eq "macro"} {
    set window $clock_window
  } elseif {$kind in {clock gate}} {
    set window [merge_windows [lmap pin $outputs { pin_window $pin rise }]]
  } else {
    set window [merge_windows [lmap pin $outputs { pin_window $pin {rise fall} }]]
  }

  set slew -
  foreach pin $outputs {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e9 && ($slew eq "-" || $value > $slew)} {
        set slew $value
      }
    }
  }
  if {$slew ne "-"} {
    set slew [ps $slew]
  }

  set held [lmap pin $outputs { expr {[sta::pin_sim_logic_value $pin] in {0 1} ? $pin : [continue]} }]
  set clocks [pick_clock $window]
  set clock -
  set first -
  set last -
  set pin_first -
  set pin_last -
  set others [lrange $clocks 1 end]
  if {[dict exists $window unclocked]} {
    lappend others unclocked
  }
  if {[llength $clocks]} {
    set state timed
    set clock [lindex $clocks 0]
    lassign [dict get $window $clock] first last
    set first [ps $first]
    set last [ps $last]
    if {$kind in {register gate macro} && [dict exists $clock_window $clock]} {
      lassign [dict get $clock_window $clock] pin_first pin_last
      set pin_first [ps $pin_first]
      set pin_last [ps $pin_last]
    }
  } elseif {[llength $outputs] && [llength $held] == [llength $outputs]} {
    set state constant
    set slew -
  } elseif {[dict exists $window unclocked]} {
    set state unclocked
    set others [lrange $others 0 end-1]
  } elseif {[llength $outputs] == 0 && $kind ne "macro"} {
    set state no_output
    lappend no_output $name
  } else {
    set state untimed
  }
  if {![llength $others]} {
    set others -
  }

  set row [list $name $cell $kind $clock $first $last $slew $pin_first $pin_last $state [join $others ,]]
  dict set row_of $name [llength $rows]
  lappend rows $row
}
step_done windows

set instance_count [sta::network_leaf_instance_count]
if {[llength $rows] != $instance_count} {
  error "[llength $rows] rows for $instance_count instances"
}

# spot checks against the timer's own paths
# Every point of a reported arrival path that is a tabulated pin must fall in
# its window. On a clock tree each pin has a single path from the source, so
# there a rising arrival must equal the window's edge on its side: the latest
# on a max path, the earliest on a min path.
set tolerance 0.002
set check_lines {}
set failures 0
set paths_file [open $::env(SWITCH_PATHS).part w]

proc compare_point {side launch pin edge time} {
  set instance [string range $pin 0 [string last / $pin]-1]
  if {$instance eq "" || ![dict exists $::row_of $instance]} {
    return {}
  }
  lassign [lindex $::rows [dict get $::row_of $instance]] name cell kind clock first last slew pin_first pin_last
  if {$clock ne $launch} {
    return {}
  }
  set is_output [expr {[get_property [get_pins $pin] direction] eq "output"}]
  set exact 0
  if {$is_output && $kind in {register logic}} {
    set low $first
    set high $last
  } elseif {$edge eq "^" && $is_output && $kind in {clock gate}} {
    set low $first
    set high $last
    set exact 1
  } elseif {$edge eq "^" && !$is_output && [sta::is_clock [get_pins $pin]] && $pin_first ne "-"} {
    set low $pin_first
    set high $pin_last
    set exact 1
  } else {
    return {}
  }
  set expected [expr {$side eq "max" ? $high : $low}]
  if {$exact} {
    set pass [expr {abs($time - $expected) <= $::tolerance}]
    set rule "equals $expected"
  } else {
    set pass [expr {$time >= $low - $::tolerance && $time <= $high + $::tolerance}]
    set rule "within $low..$high"
  }
  return [list $pass "$side $pin $edge $kind report $time $rule"]
}

proc spot_check {title side arguments} {
  with_output_to_variable text { report_checks -path_delay $side -format full_clock_expanded -digits 3 {*}$arguments }
  puts $::paths_file "# $title, $side"
  puts $::paths_file $text
  set compared 0
  foreach section [lrange [split [string map [list "\nStartpoint:" "\x01"] "\n$text"] \x01] 1 end] {
    # a path under -ignore_clock_latency starts at the clock pin, not at the source
    set launch ""
    foreach line [split $section \n] {
      if {[string match "*data arrival time*" $line]} break
      if {$launch eq "" && [regexp {clock (\S+) \((rise|fall) edge\)} $line -> clock]} {
        set launch $clock
      }
      if {$launch eq "" || ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\(} $line -> delay time edge pin]} continue
      set result [compare_point $side $launch $pin $edge $time]
      if {![llength $result]} continue
      incr compared
      lassign $result pass words
      lappend ::check_lines "check [expr {$pass ? "PASS" : "FAIL"}] $title: $words"
      if {!$pass} {
        incr ::failures
      }
    }
  }
  if {$compared == 0} {
    lappend ::check_lines "check FAIL $title: $side path compared no tabulated pin"
    incr ::failures
  }
}

# the earliest and latest timed row of each kind on the fastest clock, and the
# latest register on each other clock
set fastest [lindex [lsort -real -stride 2 -index 1 $periods] 0]
set spots {}
foreach kind {clock gate register logic macro} {
  set timed [lmap row $rows {
    expr {[lindex $row 2] eq $kind && [lindex $row 9] eq "timed" && [lindex $row 3] eq $fastest ? $row : [continue]}
  }]
  if {![llength $timed]} continue
  lappend spots [lindex [lsort -real -index 5 $timed] end] max
  lappend spots [lindex [lsort -real -index 4 $timed] 0] min
}
dict for {clock period} $periods {
  if {$clock eq $fastest} continue
  set timed [lmap row $rows {
    expr {[lindex $row 2] eq "register" && [lindex $row 9] eq "timed" && [lindex $row 3] eq $clock ? $row : [continue]}
  }]
  if {[llength $timed]} {
    lappend spots [lindex [lsort -real -index 5 $timed] end] max
  }
}

foreach {row side} $spots {
  lassign $row name cell kind
  set instance [get_cells $name]
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  set title "$kind $name"
  if {$kind eq "register" || $kind eq "logic"} {
    spot_check $title $side [list -through [lindex $outputs 0] -unconstrained]
  } elseif {$kind eq "macro"} {
    set clock_pin [lindex [lmap pin [get_pins -of_objects $instance -filter "direction == input"] {
      expr {[sta::is_clock $pin] ? $pin : [continue]}
    }] 0]
    spot_check $title $side [list -from $clock_pin -unconstrained]
  } else {
    # a clock tree pin is reached through the clock path of a register behind it
    set sinks [lmap pin [get_fanout -from [lindex $outputs 0] -flat -endpoints_only] {
      expr {[get_property $pin is_register_clock] ? $pin : [continue]}
    }]
    if {![llength $sinks]} {
      lappend check_lines "check FAIL $title: no register clock pin behind it"
      incr failures
      continue
    }
    set sink [lindex [lsort [lmap pin $sinks { get_full_name $pin }]] 0]
    spot_check $title $side [list -from [get_pins $sink] -unconstrained]
  }
}
close $paths_file
step_done checks

# session facts and checks, then the table
set facts [open $::env(SWITCH_CHECKS).part w]
puts $facts "level $level"
foreach path $inputs {
  puts $facts "input $path"
}
dict for {clock period} $periods {
  puts $facts "clock $clock [ps $period]"
}
puts $facts "worst_setup_slack [ps $setup_slack]"
puts $facts "worst_hold_slack [ps $hold_slack]"
puts $facts "instances $instance_count"
puts $facts "clock_network_logic [llength $clock_logic] [join $clock_logic { }]"
puts $facts "no_output [llength $no_output] [join $no_output { }]"
foreach line $check_lines {
  puts $facts $line
}
foreach {name seconds} $steps {
  puts $facts "step $name $seconds"
}
close $facts

set table [open $::env(SWITCH_TABLE).part w]
puts $table [join {instance cell kind clock t_first_ps t_last_ps slew_ps clock_pin_first_ps clock_pin_last_ps state other_clocks} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

# The table and facts appear only once the spot checks pass, so that a
# session that stops early or disagrees with the timer leaves none.
if {$failures} {
  error "$failures spot checks disagree with report_checks, see $::env(SWITCH_CHECKS).part"
}
file rename -force $::env(SWITCH_PATHS).part $::env(SWITCH_PATHS)
file rename -force $::env(SWITCH_CHECKS).part $::env(SWITCH_CHECKS)
file rename -force $::env(SWITCH_TABLE).part $::env(SWITCH_TABLE)
step_done written
