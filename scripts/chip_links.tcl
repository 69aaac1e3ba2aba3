set platform $::env(PLATFORM_DIR)
set mode $::env(LINKS_MODE)
set corner $::env(LINKS_CORNER)
set check $::env(LINKS_CHECK)
set work $::env(LINKS_WORK)

foreach path [list $::env(LINKS_NETLIST) $::env(LINKS_SPEF) $work/nx_chip_links.v $work/nx_chip_links.spef \
    $work/hops.tsv $::env(LINKS_TILE_LIBERTY) {*}$::env(LINKS_LIBERTY) \
    $::env(NX_ROOT)/constraints/nx_cluster_$mode.sdc $::env(NX_ROOT)/constraints/nx_cluster_common.sdc] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# libraries of the corner, cells first for the time unit
foreach library $::env(LINKS_LIBERTY) {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(LINKS_TILE_LIBERTY)

# internal clock latency of the tile, by clock pin and slew
# A register inside the tile is clocked between the pin's arrival plus the
# shortest and plus the longest tree path of the view.
set channel [open $::env(LINKS_TILE_LIBERTY)]
set liberty [read $channel]
close $channel
set templates {}
foreach {all name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $liberty] {
  dict set templates $name [split [string map {" " ""} $index] ,]
}
set tree_paths {}
foreach {where name} [regexp -all -indices -inline {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true\s*;} $liberty] {
  set pin [string range $liberty {*}$name]
  set start [lindex $where 1]
  set body [string range $liberty $start [string first "\n    \}" $liberty $start]]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}]
    if {![regexp $pattern $body -> template values]} {
      error "no ${kind}_clock_tree_path on $pin in $::env(LINKS_TILE_LIBERTY)"
    }
    dict set tree_paths $pin $kind [list [dict get $templates $template] [split [string map {" " ""} $values] ,]]
  }
}
unset liberty
if {![dict size $tree_paths]} {
  error "no clock pin with tree paths in $::env(LINKS_TILE_LIBERTY)"
}

proc tree_path {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# clock of a register or tile: {pin early late shortest longest}
# A register has no tree of its own, so its shortest and longest are 0.
proc clock_of {pin clock} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne "nx_tile"} {
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
      error "no single clock pin at [get_full_name $pin]"
    }
    return [list [get_full_name $clock_pin] [get_property $clock_pin arrival_min_rise] \
      [get_property $clock_pin arrival_max_rise] 0.0 0.0]
  }
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    if {$clock ni [lmap each [get_property $clock_pin clocks] { get_name $each }]} continue
    set tables [dict get $::tree_paths [get_property $clock_pin name]]
    return [list [get_full_name $clock_pin] [get_property $clock_pin arrival_min_rise] \
      [get_property $clock_pin arrival_max_rise] \
      [tree_path [dict get $tables min] [get_property $clock_pin slew_min_rise]] \
      [tree_path [dict get $tables max] [get_property $clock_pin slew_max_rise]]]
  }
  error "no $clock pin at [get_full_name $cell]"
}

# hops of the wrapper: {pair direction from output to input clock bits}
set channel [open $work/hops.tsv]
set hops {}
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  set fields [split $line \t]
  set bits [split [lindex $fields end] " "]
  lset fields end [expr {[llength $bits] ? $bits : [list ""]}]
  lappend hops $fields
}
close $channel
set instances [lsort -unique [concat {*}[lmap hop $hops { list [lindex $hop 2] [lindex $hop 4] }]]]

# four clusters in two abutted pairs
# The cluster parasitics are read into each copy. The nets that cross an
# abutment are then read whole from the wrapper's file, which joins both
# sides at the pins.
read_verilog $::env(LINKS_NETLIST)
read_verilog $work/nx_chip_links.v
link_design nx_chip_links
foreach instance $instances {
  read_spef -path $instance $::env(LINKS_SPEF)
}
read_spef $work/nx_chip_links.spef

# mode, margins and derates as the cluster's constraints give them
# Only clocks, case analysis, uncertainty and derates apply between clusters,
# so those lines are taken from the cluster's SDC and run here.
set settings {}
foreach file [list nx_cluster_$mode.sdc nx_cluster_common.sdc] {
  set channel [open $::env(NX_ROOT)/constraints/$file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^(set (core|ring)_period|create_clock|set_case_analysis|set_clock_uncertainty|set_timing_derate|set_driving_cell)\s} $line]} {
      lappend settings $line
    }
  }
  close $channel
}
foreach command {create_clock set_clock_uncertainty set_timing_derate set_driving_cell} {
  if {![llength [lsearch -all -glob $settings "$command *"]]} {
    error "no $command in the cluster's constraints"
  }
}
foreach line $settings {
  eval $line
}
set_propagated_clock [all_clocks]
set report_lines [list "mode $mode, corner $corner, $check" "settings from constraints/nx_cluster_$mode.sdc and nx_cluster_common.sdc:"]
foreach line $settings {
  lappend report_lines "  $line"
}

# output pins along a path, in the cluster's own names
proc output_pins {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set name [get_full_name $pin]
    lappend pins [string range $name [expr {[string first / $name] + 1}] end]
  }
  return $pins
}

# worst path through every bit
# A hop net joins exactly one output to its partner input, so a path through
# the output pin must end in the partner cluster.
set side [expr {$check eq "setup" ? "max" : "min"}]
set paths {}
foreach hop $hops {
  lassign $hop pair direction source output target input clock bits
  foreach bit $bits {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -through [get_pins $source/$output$bit]]
    set end [lindex $ends 0]
    if {$end eq "" || ![string match $target/* [get_full_name [get_property $end endpoint]]]
        || [get_full_name [get_property $end startpoint_clock]] ne $clock} {
      lappend paths [list $hop $bit]
      continue
    }
    lappend paths [list $hop $bit [get_property $end slack] \
      [clock_of [get_property $end startpoint] $clock] [clock_of [get_property $end endpoint] $clock] \
      [output_pins $end]]
  }
}

# clock arrivals at the link and ring registers
# Every register that launches or captures a hop counts, in all clusters. The
# earliest is an early arrival and the latest a late one.
set spread {}
foreach clock [lsort -unique [lmap hop $hops { lindex $hop 6 }]] {
  set early {}
  set late {}
  foreach path $paths {
    if {[llength $path] < 3 || [lindex $path 0 6] ne $clock} continue
    foreach end [lrange $path 3 4] {
      lassign $end pin pin_early pin_late shortest longest
      lappend early [expr {$pin_early + $shortest}]
      lappend late [expr {$pin_late + $longest}]
    }
  }
  if {![llength $early]} {
    error "no hop on $clock has a timed path"
  }
  dict set spread $clock [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# slack with the launching register at the latest arrival and the capturing
# one at the earliest (setup), or the other way round (hold)
# The timer's slack holds one arrival inside a tile, somewhere between its
# shortest and longest tree path. The bound takes the one that gives the
# least slack.
set worst {}
set untimed 0
set short_pins {}
foreach path $paths {
  lassign $path hop bit slack launch capture
  set key [lrange $hop 2 5]
  if {$slack eq ""} {
    incr untimed
    dict lappend worst $key [list untimed $bit]
    continue
  }
  lassign [dict get $spread [lindex $hop 6]] earliest latest
  lassign $launch launch_pin launch_early launch_late launch_shortest launch_longest
  lassign $capture capture_pin capture_early capture_late capture_shortest capture_longest
  if {$check eq "setup"} {
    set bound [expr {$slack - ($latest - $launch_late - $launch_shortest) - ($capture_early + $capture_longest - $earliest)}]
  } else {
    set bound [expr {$slack - ($launch_early + $launch_longest - $earliest) - ($latest - $capture_late - $capture_shortest)}]
  }
  dict lappend worst $key [list $bound $bit $slack $launch_pin $capture_pin]
  if {[info exists ::env(LINKS_PINS)] && $bound < $::env(LINKS_PINS_MARGIN)} {
    lappend short_pins {*}[lindex $path 5]
  }
}

# With LINKS_PINS set, the output pins of every hop path whose bound lies
# under LINKS_PINS_MARGIN (ps) are listed there, one a line, for the
# cluster's crosstalk cures.
if {[info exists ::env(LINKS_PINS)]} {
  set pin_file [open $::env(LINKS_PINS) w]
  foreach pin [lsort -unique $short_pins] {
    puts $pin_file $pin
  }
  close $pin_file
}

set report [open $::env(LINKS_REPORT) w]
puts $report [join $report_lines \n]
puts $report ""
puts $report [format "%-9s %12s %12s  %s" clock earliest_ps latest_ps "registers"]
dict for {clock range} $spread {
  puts $report [format "%-9s %12.1f %12.1f  every link and ring register that a hop starts or ends at" $clock {*}$range]
}
puts $report ""
puts $report [format "%-8s %-14s %-8s %-14s %4s %6s %10s %10s  %s" from port to port bits bit sta_ps bound_ps "launch / capture"]
set table [open $::env(LINKS_TABLE).part w]
puts $table [join {mode corner check pair direction from output to input clock bits untimed worst_bit sta_slack_ps bound_ps earliest_ps latest_ps} \t]
foreach hop $hops {
  lassign $hop pair direction source output target input clock
  set key [list $source $output $target $input]
  set entries [dict get $worst $key]
  set missing [lsearch -all -inline -index 0 $entries untimed]
  set timed [lsearch -all -inline -index 0 -not $entries untimed]
  lassign [dict get $spread $clock] earliest latest
  lassign {- - - - -} bound bit slack launch capture
  if {[llength $timed]} {
    lassign [lindex [lsort -real -index 0 $timed] 0] bound bit slack launch capture
    set slack [format %.1f $slack]
    set bound [format %.1f $bound]
  }
  puts $report [format "%-8s %-14s %-8s %-14s %4d %6s %10s %10s  %s / %s" {*}$key [llength $entries] $bit $slack $bound $launch $capture]
  foreach entry $missing {
    puts $report "  untimed: $source/$output[lindex $entry 1]"
  }
  puts $table [join [list $mode $corner $check $pair $direction {*}$key $clock [llength $entries] [llength $missing] $bit \
    $slack $bound [format %.1f $earliest] [format %.1f $latest]] \t]
}
close $table
puts $report ""
close $report

# worst hop as the timer reports it
set timed {}
dict for {key entries} $worst {
  foreach entry [lsearch -all -inline -index 0 -not $entries untimed] {
    lappend timed [list [lindex $entry 0] [lindex $key 0]/[lindex $key 1][lindex $entry 1]]
  }
}
if {[llength $timed]} {
  set pin [lindex [lsort -real -index 0 $timed] 0 1]
  report_checks -path_delay $side -through [get_pins $pin] -format full_clock_expanded -digits 1 >> $::env(LINKS_REPORT)
}

# The table appears only once complete, so that a session that stops
# early leaves none, and the summary fails on it.
file rename -force $::env(LINKS_TABLE).part $::env(LINKS_TABLE)

if {$untimed} {
  puts stderr "chip links $mode $corner: $untimed hop bits have no timed path"
  exit 1
}
