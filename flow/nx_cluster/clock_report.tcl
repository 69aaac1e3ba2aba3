source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(NX_ROOT)/constraints/nx_cluster_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRACTION_RULES)]} {
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# internal clock latency of the tile, from its slow view
# Each is a table over the slew at the tile's clk pin.
proc liberty_tables {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set indices {}
  foreach {all name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set indices $name [split [string map {" " ""} $index] ,]
  }
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text where]} {
    error "no clk pin in $path"
  }
  set text [string range $text [lindex $where 0] end]
  set tables {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}]
    if {![regexp $pattern $text -> template values]} {
      error "no $kind on clk in $path"
    }
    dict set tables $kind [list [dict get $indices $template] [split [string map {" " ""} $values] ,]]
  }
  return $tables
}

proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set tables [liberty_tables $::env(TILE_LIB)]

# arrivals at every clk sink, the tile flops through their pin
# Pins are taken at their late rising arrival in the function mode, derates
# included. A tile's flops span its pin's arrival plus the shortest and the
# longest internal path of its view, which errs towards more skew.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $master] || $master eq "nx_tile"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set kind [expr {$master eq "fakeram_256x128" ? "sram" : "top"}]
  lappend sinks [list $kind [get_full_name $pin] $arrival $arrival]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == nx_tile" *] -filter "name == clk"] {
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set first [expr {$arrival + [table_value [dict get $tables min_clock_tree_path] $slew]}]
  set last [expr {$arrival + [table_value [dict get $tables max_clock_tree_path] $slew]}]
  lappend sinks [list tile [get_full_name $pin] $first $last $arrival]
}
if {[llength $sinks] == 0} {
  error "no clk sinks"
}

# summary by kind, then the cluster
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-6s %6s %10s %10s" kind sinks earliest_ps latest_ps]
set earliest {}
set latest {}
foreach kind {top sram tile} {
  set group [lsearch -all -inline -index 0 $sinks $kind]
  if {![llength $group]} continue
  set first [tcl::mathfunc::min {*}[lmap sink $group { lindex $sink 2 }]]
  set last [tcl::mathfunc::max {*}[lmap sink $group { lindex $sink 3 }]]
  lappend earliest $first
  lappend latest $last
  puts $report [format "%-6s %6d %10.1f %10.1f" $kind [llength $group] $first $last]
}
puts $report ""
foreach sink [lsearch -all -inline -index 0 $sinks tile] {
  lassign $sink kind name first last arrival
  puts $report [format "%-24s pin %6.1f  flops %6.1f to %6.1f ps" $name $arrival $first $last]
}

set insertion [tcl::mathfunc::max {*}$latest]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$earliest]}]
set verdict PASS
if {$insertion > $insertion_limit || $skew > $skew_limit} {
  set verdict FAIL
}
puts $report ""
puts $report [format "insertion %.1f ps (limit %s), skew %.1f ps (limit %s): %s" \
  $insertion $insertion_limit $skew $skew_limit $verdict]
close $report

if {$verdict ne "PASS"} {
  puts stderr [format "clock: insertion %.1f ps, skew %.1f ps over the limits" $insertion $skew]
  exit 1
}
