set level $::env(EXC_LEVEL)
set mode $::env(EXC_MODE)
set corner $::env(EXC_CORNER)
set report_path $::env(EXC_REPORT)
set endpoints_path $::env(EXC_ENDPOINTS)
set sdc_path $::env(EXC_SDC)

foreach path [list $::env(EXC_NETLIST) $::env(EXC_SPEF) $sdc_path {*}$::env(EXC_LIBERTY)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# results
set passed 0
set failed 0
proc verdict {ok name text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

# design of the corner
foreach library $::env(EXC_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(EXC_NETLIST)
link_design $level
read_spef $::env(EXC_SPEF)

# exception commands as the constraints run them
# Each is recorded with its file, line and the comment right above it, and
# then run unchanged. Input delays are recorded for the link check.
set recorded {}
set input_delays {}
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_clock_sense set_data_check}
namespace eval ::original {}
foreach command [concat $exception_commands set_input_delay] {
  rename ::$command ::original::$command
  proc ::$command {args} [format {
    record %1$s $args [where_called]
    uplevel 1 [list ::original::%1$s {*}$args]
  } $command]
}

# file and line of the constraint
proc where_called {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      return $frame
    }
  }
  return {}
}

proc reason_above {file line} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set text {}
  set index [expr {$line - 2}]
  # a command inside an if block takes the comment above the block
  while {$index >= 0 && [regexp {^\s*(if|else|elseif|\}).*\{\s*$} [lindex $lines $index]]} {
    incr index -1
  }
  while {$index >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> words]} {
    set text [linsert $text 0 [string trim $words]]
    incr index -1
  }
  return [join $text " "]
}

proc record {command arguments frame} {
  global recorded input_delays
  if {$command eq "set_input_delay"} {
    lappend input_delays $arguments
    return
  }
  set file [expr {[dict exists $frame file] ? [dict get $frame file] : "?"}]
  set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
  set reason [expr {$file ne "?" ? [reason_above $file $line] : ""}]
  lappend recorded [dict create command $command arguments $arguments \
    where "[file tail $file]:$line" reason $reason]
}

# The constraints are sourced, so that every command keeps its file and line.
set ::clock_tree_built 1
uplevel #0 [list source $sdc_path]
set_propagated_clock [all_clocks]

foreach command [concat $exception_commands set_input_delay] {
  rename ::$command {}
  rename ::original::$command ::$command
}

# register clocks
# A clock gate's enable latch counts as a register of the clock at its clock
# pin, since a held crossing may enable a gate as it may load a register.
set register_clocks {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend register_clocks [get_full_name $cell] [get_name $clock]
  }
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] {
    foreach clock [get_property $pin clocks] {
      dict lappend register_clocks [get_full_name $cell] [get_name $clock]
    }
  }
}

# kinds of endpoints
# A synchronizer's first stage is the register named meta in nx_sync. Held
# registers are those that the handshake keeps stable: the request data of
# nx_cross_send and the response data and outcome of nx_cross_recv.
set held_pattern {\.(req_data|ack_data|ack_refused)(\[\d+\])?(\$|$)}

# clocks of the input ports, from their input delays
proc port_clocks {} {
  global input_delays
  set clocks {}
  foreach arguments $input_delays {
    set index [lsearch -exact $arguments -clock]
    set clock [expr {$index >= 0 ? [lindex $arguments $index+1] : ""}]
    catch {set clock [get_name $clock]}
    foreach port [lindex $arguments end] {
      dict lappend clocks [get_full_name $port] $clock
    }
  }
  return $clocks
}

# A crossing endpoint is a synchronizer's first stage, or a register whose
# starts in other clocks are all held registers. Only the starts that the
# exception names count, and one in the endpoint's own clock makes the
# endpoint an other. Pins held by case analysis have no timed fan-in and
# are judged by name alone.
proc kind_of {pin crossing starts} {
  global register_clocks held_pattern port_clocks
  set cell [get_full_name [get_property $pin instance]]
  set name [get_property $pin lib_pin_name]
  if {$name in {SE scan_en}} {
    return scan
  }
  if {!$crossing} {
    return [expr {[regexp {\.meta(\$|$)} $cell] && $name eq "D" ? "sync" : "other"}]
  }
  if {![dict exists $register_clocks $cell] || $name eq "SI"} {
    return other
  }

  set own [dict get $register_clocks $cell]
  set foreign {}
  set inside 0
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set label [get_full_name $start]
    if {[llength [get_ports -quiet $label]]} {
      set source $label
      set clocks [expr {[dict exists $port_clocks $label] ? [dict get $port_clocks $label] : {}}]
    } else {
      set source [get_full_name [get_property $start instance]]
      if {![dict exists $register_clocks $source]} continue
      set clocks [dict get $register_clocks $source]
    }
    if {[dict size $starts] && ![dict exists $starts $source]} continue
    set shared 0
    foreach clock $clocks {
      if {$clock in $own} {
        set shared 1
      }
    }
    if {$shared} {
      incr inside
    } else {
      lappend foreign $source
    }
  }

  if {![llength $foreign] || ($inside && [dict size $starts])} {
    return other
  }
  if {[regexp {\.meta(\$|$)} $cell]} {
    return sync
  }
  foreach source $foreign {
    if {![regexp $held_pattern $source]} {
      return other
    }
  }
  return held
}

# SRAM write data held through the write
# A hold exception on an SRAM's write-data pin stands only where every start
# is its fetch unit's staging register and the mode shows why the staged word
# cannot change at a write edge: in function mode the fetch unit's RTL holds
# the assertion that the testbenches run, and in shift mode scan_en holds
# the SRAM's write enable at 0 under the mode's own case analysis.
set staged_assertion write_data_held
proc staged_kind {pin sides} {
  global mode staged_assertion
  if {$sides ne "-hold"} {
    return other
  }
  set cell [get_property $pin instance]
  if {[get_property $cell ref_name] ne "fakeram_256x128" || ![string match wd_in* [get_property $pin lib_pin_name]]} {
    return other
  }
  if {![regexp {^u_sched_(r\d_c\d)\.} [get_full_name $cell] -> place]} {
    return other
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return other
  }
  foreach start $starts {
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      return other
    }
    if {![regexp "^u_fetch_${place}\\.ram_write_data" [get_full_name [get_property $start instance]]]} {
      return other
    }
  }
  if {$mode eq "shift"} {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == we_in"]
    return [expr {[sta::pin_sim_logic_value $enable] eq "0" ? "staged" : "other"}]
  }
  if {![info exists ::env(EXC_RTL)] || ![file readable $::env(EXC_RTL)]} {
    error "no fetch unit RTL to find the assertion $staged_assertion in"
  }
  set channel [open $::env(EXC_RTL)]
  set text [read $channel]
  close $channel
  # the assertion must read the SRAM's write enables and the staged word itself
  if {![regexp "(^|\n)\\s*${staged_assertion}\\s*:\\s*assert\\s+property\\s*\\((\[^;\]*)\\)\\s*;" $text -> start body]} {
    return other
  }
  foreach name {ram_enable ram_write ram_write_data} {
    if {![regexp "\\m${name}\\M" $body]} {
      return other
    }
  }
  return staged
}

# registers and ports that an exception's -from names, through its clocks too
proc named_starts {selection} {
  global register_clocks port_clocks
  set starts {}
  foreach {flag objects} $selection {
    if {$flag ni {-from -rise_from -fall_from}} continue
    foreach object $objects {
      if {![catch {get_property $object period}]} {
        set clock [get_name $object]
        foreach table [list $register_clocks $port_clocks] {
          dict for {source names} $table {
            if {$clock in $names} {
              dict set starts $source 1
            }
          }
        }
      } elseif {![catch {get_property $object instance} cell]} {
        dict set starts [get_full_name $cell] 1
      } else {
        dict set starts [get_full_name $object] 1
      }
    }
  }
  return $starts
}

# arguments of a path exception
proc path_selection {arguments} {
  set selection {}
  set sides {}
  set flags {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} {
      lappend selection $word [lindex $arguments [incr index]]
    } elseif {$word in {-setup -hold}} {
      lappend sides $word
    } elseif {$word eq "-comment"} {
      incr index
    }
  }
  return [list $selection $sides]
}

proc endpoint_names {ends} {
  lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]
}

proc worst {ends} {
  set slack {}
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set port_clocks [port_clocks]
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set many 1000000

# endpoints of each path exception
# The exception is taken back, the paths that it names are searched on the
# sides that it sets, and it is then set again as the constraints gave it.
set rows {}
set listing [open $endpoints_path w]
foreach entry $recorded {
  set command [dict get $entry command]
  set arguments [dict get $entry arguments]
  set where [dict get $entry where]
  set reason [dict get $entry reason]
  set counts [dict create sync 0 held 0 scan 0 staged 0 other 0]
  set slack ""

  if {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    lassign [path_selection $arguments] selection sides
    if {![llength $selection]} {
      verdict 0 "blanket $where" "$command names no start, point or end"
      continue
    }
    switch $command {
      set_max_delay { set searches {max} ; set lift {-setup} }
      set_min_delay { set searches {min} ; set lift {-hold} }
      default {
        set searches {}
        if {![llength $sides] || "-setup" in $sides} { lappend searches max }
        if {![llength $sides] || "-hold" in $sides} { lappend searches min }
        set lift $sides
      }
    }
    if {$command in {set_max_delay set_min_delay}} {
      set own [find_timing_paths -path_delay [lindex $searches 0] {*}$selection \
        -group_path_count $many -endpoint_path_count 1]
      set slack [worst $own]
    }
    set starts [named_starts $selection]
    unset_path_exceptions {*}$lift {*}$selection
    set covered {}
    foreach side $searches {
      set ends [find_timing_paths -path_delay $side -unconstrained {*}$selection \
        -group_path_count $many -endpoint_path_count 1]
      set covered [lsort -unique [concat $covered [endpoint_names $ends]]]
    }
    ::$command {*}$arguments
  } elseif {$command eq "set_case_analysis"} {
    set starts {}
    # pins of registers and clock gates that hold a value only through this setting
    set value [lindex $arguments 0]
    set objects [lindex $arguments 1]
    set pins [concat [all_registers -data_pins] \
      [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "direction == input"]]
    set held_before {}
    foreach pin $pins {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend held_before $pin
      }
    }
    unset_case_analysis $objects
    set covered {}
    foreach pin $held_before {
      if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend covered [get_full_name $pin]
      }
    }
    ::set_case_analysis $value $objects
  } else {
    verdict 0 "counted $where" "$command is not counted by this script"
    continue
  }

  foreach name $covered {
    set pin [get_pins -quiet $name]
    set kind [expr {[llength $pin] ? [kind_of $pin [expr {$command ne "set_case_analysis"}] $starts] : "other"}]
    if {$kind eq "other" && [llength $pin] && $command eq "set_multicycle_path"} {
      set kind [staged_kind $pin $sides]
    }
    dict incr counts $kind
    puts $listing "$where\t$kind\t$name"
  }
  set total [llength $covered]
  dict set entry total $total
  dict set entry counts $counts
  dict set entry slack $slack
  lappend rows $entry

  set words [llength [regexp -all -inline {[A-Za-z0-9_]+} $reason]]
  verdict [expr {$words >= 3}] "reason $where" "[expr {$words ? "\"$reason\"" : "no comment above"}]"
  verdict [expr {$total > 0}] "paths $where" "$total endpoints"
  if {$command ne "set_case_analysis"} {
    verdict [expr {[dict get $counts other] == 0}] "kinds $where" \
      "[dict get $counts sync] synchronizer first stages, [dict get $counts held] held-data registers,\
      [dict get $counts staged] staged SRAM write-data pins, [dict get $counts other] others"
  }
}
close $listing

# the session is as the constraints left it
set after_setup [worst_slack -max]
set after_hold [worst_slack -min]
verdict [expr {abs($after_setup - $before_setup) < 1e-6 && abs($after_hold - $before_hold) < 1e-6}] \
  restored "worst setup [format %.2f $after_setup] ps, hold [format %.2f $after_hold] ps, as before the count"

# paths between clocks that no exception bounds
set clocks [all_clocks]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set label "[get_name $launch]>[get_name $capture]"
    set timed {}
    foreach end [find_timing_paths -path_delay max -from $launch -to $capture \
        -group_path_count $many -endpoint_path_count 10] {
      if {![$end is_path_delay]} {
        lappend timed $end
      }
    }
    set hold [find_timing_paths -path_delay min -from $launch -to $capture \
      -group_path_count $many -endpoint_path_count 1]
    set text "[llength [endpoint_names $timed]] endpoints timed for setup, [llength [endpoint_names $hold]] for hold"
    if {[llength $timed]} {
      append text ", worst setup [format %.1f [worst $timed]] ps"
    }
    if {[llength $hold]} {
      append text ", worst hold [format %.1f [worst $hold]] ps"
    }
    verdict [expr {![llength $timed] && ![llength $hold]}] "crossing $label" $text
  }
}

# fastest link output against the link inputs' minimum delay
# A neighbour is the same tile, so its link outputs bound how early data can
# reach a link input. Both are measured from the mean clock arrival.
if {[info exists ::env(EXC_LINK_OUTPUTS)] && $corner eq "fast"} {
  set mean [mean_clock_arrival clk]
  set fastest ""
  foreach port [get_ports $::env(EXC_LINK_OUTPUTS)] {
    set end [find_timing_paths -path_delay min -to $port -group_path_count 1 -endpoint_path_count 1]
    set arrival [expr {[get_property $end arrival] - $mean}]
    if {$fastest eq "" || $arrival < [lindex $fastest 0]} {
      set fastest [list $arrival [get_full_name $port] [get_full_name [get_property $end startpoint]]]
    }
  }
  set inputs [lmap port [get_ports $::env(EXC_LINK_INPUTS)] { get_full_name $port }]
  set minimum ""
  foreach arguments $input_delays {
    if {"-min" ni $arguments} continue
    set links 0
    foreach port [lindex $arguments end] {
      if {[get_full_name $port] in $inputs} {
        incr links
      }
    }
    if {!$links} continue
    set delay [lindex $arguments end-1]
    if {$minimum eq "" || $delay < $minimum} {
      set minimum $delay
    }
  }
  if {$fastest eq "" || $minimum eq ""} {
    verdict 0 link_minimum "no link output arrival or link input minimum delay found"
  } else {
    lassign $fastest arrival port start
    verdict [expr {$arrival >= $minimum}] link_minimum [format \
      "fastest link output %s at %.2f ps after the mean clock arrival (%.2f ps), from %s; link inputs' minimum delay %s ps" \
      $port $arrival $mean $start $minimum]
  }
}

# one row an exception
set report [open $report_path w]
puts $report [join {level mode corner where command endpoints sync held scan staged other slack_ps reason} \t]
foreach entry $rows {
  set counts [dict get $entry counts]
  set slack [dict get $entry slack]
  puts $report [join [list $level $mode $corner [dict get $entry where] [dict get $entry command] \
    [dict get $entry total] [dict get $counts sync] [dict get $counts held] [dict get $counts scan] \
    [dict get $counts staged] [dict get $counts other] [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [dict get $entry reason]] \t]
}
close $report

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
